# The last electrical round of the ECO: the repair round (round.tcl) on the routed patch, with the buffer beside
# the driver of each net still over a limit and no repair_design. Every net now has wires, whose extracted
# parasitics show the slew that sign-off measures; repair_design in an ECO round sizes its buffering from wire
# load models (EST-0027), and on release 1.3's routed patch it stopped on RSZ-3006 at the base net _05258_,
# whose held load _40949_/A it could not buffer in front of (run full-1.3b).
rename repair_design repair_design_unused
proc repair_design {args} {
  utl::info FLW 1042 "repair_design is not run in the slew round; the nets over a limit get a buffer beside their driver"
}
source [file join [file dirname [file normalize [info script]]] round.tcl]
