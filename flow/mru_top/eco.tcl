# The top's ECO round: the common round (flow/common/eco.tcl), with its detailed routing made to stand the
# router's DRT-1231. Patch routing on a routed database can stop with "Pin X does not have access point" on a
# pin whose net the round did not touch (run full-531c6c9: gen_input[6].u_input.in_beat[38]$_DFF_P_/SI in the
# func FF round, after 7 hold buffers). The nets of the pins that the router names lose their wires, keep
# their global route's guides, and the routing runs again, at most max_access_retries times; any other error,
# or DRT-1231 on a pin that no net of the design holds, stops the stage as before.

set max_access_retries 8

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
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route_once {*}$args} result options]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return $result
    }
    set pins [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {set pin}]
    if {[llength $pins] == 0 || $attempt >= $::max_access_retries} {
      return -options $options $result
    }
    foreach pin $pins {
      set net [access_pin_net $pin]
      if {$net eq "NULL"} {
        utl::warn FLW 991 "DRT-1231 names pin $pin, which no net of the design holds"
        return -options $options $result
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      utl::info FLW 990 "detailed routing stopped on pin $pin without access point (DRT-1231): wires of net\
        [$net getName] removed, routing again (retry [expr {$attempt + 1}] of $::max_access_retries)"
    }
  }
}

source [file join [file dirname [file normalize [info script]]] .. common eco.tcl]
