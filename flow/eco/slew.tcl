# The last electrical round of the ECO: the repair round (round.tcl) on the routed patch, with the buffer beside
# the driver of each net still over a limit and no repair_design. Every net now has wires, whose extracted
# parasitics show the slew that sign-off measures; repair_design in an ECO round sizes its buffering from wire
# load models (EST-0027), and on release 1.3's routed patch it stopped on RSZ-3006 at the base net _05258_,
# whose held load _40949_/A it could not buffer in front of (run full-1.3b).
rename repair_design repair_design_unused
proc repair_design {args} {
  utl::info FLW 1042 "repair_design is not run in the slew round; the nets over a limit get a buffer beside their driver"
}
# A buffer that the round puts in front of more than two loads of a slow driver moves halfway from the driver
# to the mean of those loads, before the round legalizes it: beside the driver, a BUFx16f on read_port[0] still
# left 9 of its 33 gates at 0.326 ns at FF (fourth layout with the copy of GT_SELECT), through the wire to the
# far loads. A buffer in front of one or two loads stays beside the driver, where those nets met the limit.
proc move_slow_driver_buffers {round} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match slow_driver_buffer_${round}_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count == 0} {
      error "slow-driver buffer [$inst getName] drives no load"
    }
    if {$count <= 2} {
      continue
    }
    lassign [$inst getLocation] driver_x driver_y
    $inst setLocation [expr {int(($driver_x + $sum_x / $count) / 2)}] [expr {int(($driver_y + $sum_y / $count) / 2)}]
    utl::info FLW 1044 [format "%s moved halfway to the mean of its %d loads" [$inst getName] $count]
  }
}

# The buffer in front of a slow driver's loads is a BUFx16f here, not the released rounds' BUFx4f: in release 1.3's layout
# with the copy of GT_SELECT, the round put a BUFx4f beside the base register read_port[0], whose net drives
# 33 patch gates over about 100 um, and sign-off measured 0.400 ns of slew at those gates, while the round,
# timing the buffer's new net without wires, had seen none. The released procedure is wrapped once
# flow/common/eco.tcl defines it, since that file also runs the round.
proc wrap_slow_driver_buffer {command code result op} {
  if {[lindex $command 1] ne "eco_buffer_slow_drivers"} {
    return
  }
  trace remove execution proc leave wrap_slow_driver_buffer
  rename eco_buffer_slow_drivers eco_buffer_slow_drivers_released
  proc eco_buffer_slow_drivers {buffer_master round} {
    set strong [string map {BUFx4f_ BUFx16f_} $buffer_master]
    utl::info FLW 1043 "slew round: $strong in front of each slow driver's loads, in place of $buffer_master"
    eco_buffer_slow_drivers_released $strong $round
    move_slow_driver_buffers $round
  }
}
trace add execution proc leave wrap_slow_driver_buffer
source [file join [file dirname [file normalize [info script]]] round.tcl]
