# The top's ECO round: the common round (flow/common/eco.tcl), with its detailed routing made to stand the
# router's DRT-1231. Patch routing on a routed database can stop with "Pin X does not have access point" on a
# pin whose net the round did not touch (run full-531c6c9: gen_input[6].u_input.in_beat[38]$_DFF_P_/SI in the
# func FF round, after 7 hold buffers). The net on each pin that the router names is added to the file
# ECO_ACCESS_NETS and the session stops; flow/mru_top/eco_round.sh then runs the round again in a fresh session,
# which removes the listed nets' wires before routing (their global route's guides stay). Routing again in the
# same session after the error stalled at 1,154 violations for 64 passes (run full-531c6c9), where the fresh
# session with the same net unrouted converged (run top-eco75).

if {![info exists ::env(ECO_ACCESS_NETS)] || $::env(ECO_ACCESS_NETS) eq ""} {
  error "ECO_ACCESS_NETS is not set"
}
set access_nets_file $::env(ECO_ACCESS_NETS)

rename detailed_route detailed_route_once

# the design's net on a pin that the router names as INSTANCE/PIN, in the router's escaping or without it
proc access_pin_net {pin} {
  set block [ord::get_db_block]
  set slash [string last / $pin]
  if {$slash < 0} {
    return NULL
  }
  set inst_name [string range $pin 0 [expr {$slash - 1}]]
  set mterm_name [string range $pin [expr {$slash + 1}] end]
  foreach name [list $inst_name [string map {\\ {}} $inst_name]] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm $mterm_name]
      if {$iterm eq "NULL"} {
        return NULL
      }
      return [$iterm getNet]
    }
  }
  return NULL
}

proc detailed_route {args} {
  set block [ord::get_db_block]
  if {[file exists $::access_nets_file]} {
    set in [open $::access_nets_file]
    set names [split [string trim [read $in]] \n]
    close $in
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "net $name of $::access_nets_file is not in the design"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      utl::info FLW 990 "wires of net $name removed before routing: an earlier session stopped on its pin (DRT-1231)"
    }
  }
  utl::teeStringBegin
  set failed [catch {detailed_route_once {*}$args} result options]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return $result
  }
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
    set net [access_pin_net $pin]
    if {$net eq "NULL"} {
      utl::warn FLW 991 "DRT-1231 names pin $pin, which no net of the design holds"
      continue
    }
    set out [open $::access_nets_file a]
    puts $out [$net getName]
    close $out
    utl::info FLW 992 "pin $pin without access point (DRT-1231): net [$net getName] listed in $::access_nets_file"
  }
  return -options $options $result
}

source [file join [file dirname [file normalize [info script]]] .. common eco.tcl]
