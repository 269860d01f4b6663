# expectations per level
# utilization: cells, taps and macros over the core, where a hardened block's outline counts neither as used nor
# as core (the levels' sum is the utilization script's); width: die width range in um
# The top's bands follow its outline, drawn from the routed areas grown by the repair growth: the widest die that
# keeps the die-area goal of 49,500 um2 at 2.4:1 is 344.7 um, and the outline of growth 1.165 (341.712 um) holds
# 0.337 of its strip at placement, before the tree and the repairs add to it (run full-531c6c9)
# keepouts: corner, width and height in um of each placement and routing blockage over every layer
# south, north, west: port patterns on that edge; ordered: patterns whose bits run west to east in this order
# chains: scan chains of the level, from scan port first_chain on; chain_length: least and most flops a chain (the top's clk_cfg branch has one short chain)
# unscanned_modules: modules whose registers stay off the chains; divider_gates: their gate enables' register cone too
set expectations {
  mru_port {
    utilization {0.55 0.80}
    target_utilization {0.60 0.70}
    width {74.0 78.0}
    keepouts {}
    top_layer M6
    south {link0_* link1_* cell_phase}
    north {clk_core core_rst div_rst cell_rst_n cell_flush datapath_flush port_index* ing* egr* cfg_* evt_* scan_*}
    west {}
    east {}
    ordered {
      link0_rx_data link0_rx_valid link0_rx_credit link0_tx_data link0_tx_valid link0_tx_credit
      link1_rx_data link1_rx_valid link1_rx_credit link1_tx_data link1_tx_valid link1_tx_credit
    }
    chains 4
    first_chain 0
    chain_length {600 1200}
    unscanned_modules {mru_reset_sync mru_clock_divider}
  }
  mru_top {
    utilization {0.30 0.60}
    target_utilization {0.50 0.55}
    width {300.0 344.7}
    keepouts {{northeast 30.0 30.0}}
    top_layer M7
    south {link* cell_phase*}
    north {clk_core}
    west {s_axi_* div_rst_n core_rst_n cfg_rst_n cell_rst_n scan_* cfg_phase}
    east {}
    ordered {
      link0_rx_data link0_rx_valid link0_rx_credit link0_tx_data link0_tx_valid link0_tx_credit
      link1_rx_data link1_rx_valid link1_rx_credit link1_tx_data link1_tx_valid link1_tx_credit
      link2_rx_data link2_rx_valid link2_rx_credit link2_tx_data link2_tx_valid link2_tx_credit
      link3_rx_data link3_rx_valid link3_rx_credit link3_tx_data link3_tx_valid link3_tx_credit
      link4_rx_data link4_rx_valid link4_rx_credit link4_tx_data link4_tx_valid link4_tx_credit
      link5_rx_data link5_rx_valid link5_rx_credit link5_tx_data link5_tx_valid link5_tx_credit
      link6_rx_data link6_rx_valid link6_rx_credit link6_tx_data link6_tx_valid link6_tx_credit
      link7_rx_data link7_rx_valid link7_rx_credit link7_tx_data link7_tx_valid link7_tx_credit
    }
    chains 6
    first_chain 16
    chain_length {150 1200}
    unscanned_modules {mru_reset_sync mru_clock_divider mru_div_reset_pipeline mru_slot_phase}
  }
}

set failures {}
set passes 0

proc fail {check message} {
  lappend ::failures "$check: $message"
  puts "FAIL $check: $message"
}

proc pass {check message} {
  incr ::passes
  puts "PASS $check: $message"
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check_floorplan: $name is not set"
  }
  return $::env($name)
}

set level [need_env CHECK_LEVEL]
if {![dict exists $expectations $level]} {
  error "check_floorplan: no expectations for level $level"
}
set expect [dict get $expectations $level]
foreach file [list [need_env CHECK_DB] [need_env CHECK_SETTINGS] [need_env CHECK_RTLIL]] {
  if {![file readable $file]} {
    error "check_floorplan: cannot read $file"
  }
}
read_db $env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# flow settings, read into their own namespace
namespace eval settings {
  set kit_dir $::env(FLOW_HOME)/platforms/asap7
  source $::env(CHECK_SETTINGS)
}

# outline and settings
set width [um [$die dx]]
lassign [dict get $expect width] low high
if {$width < $low || $width > $high} {
  fail outline [format "die width %.3f um outside %.1f to %.1f" $width $low $high]
} else {
  pass outline [format "die %.3f x %.3f um" $width [um [$die dy]]]
}
lassign [dict get $expect target_utilization] low high
set target $settings::target_utilization
if {$target < $low || $target > $high} {
  fail settings "target_utilization $target outside $low to $high"
} else {
  pass settings "target_utilization $target"
}

# utilization
set area 0.0
set blocks 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock] && ![string match fake* [$master getName]]} {
    set blocks [expr {$blocks + $size}]
  } else {
    set area [expr {$area + $size}]
  }
}
set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]] - $blocks)}]
lassign [dict get $expect utilization] low high
if {$unplaced > 0} {
  fail utilization "$unplaced instances are not placed"
} elseif {$utilization < $low || $utilization > $high} {
  fail utilization [format "%.3f outside %.2f to %.2f" $utilization $low $high]
} else {
  pass utilization [format "%.3f of the core" $utilization]
}

# keep-outs
proc keepout_box {corner width height} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set w [expr {round($width * $dbu)}]
  set h [expr {round($height * $dbu)}]
  switch $corner {
    northeast {return [list [expr {[$die xMax] - $w}] [expr {[$die yMax] - $h}] [$die xMax] [$die yMax]]}
    northwest {return [list [$die xMin] [expr {[$die yMax] - $h}] [expr {[$die xMin] + $w}] [$die yMax]]}
    southeast {return [list [expr {[$die xMax] - $w}] [$die yMin] [$die xMax] [expr {[$die yMin] + $h}]]}
    southwest {return [list [$die xMin] [$die yMin] [expr {[$die xMin] + $w}] [expr {[$die yMin] + $h}]]}
  }
  error "unknown corner $corner"
}

proc covers {box rect} {
  lassign $rect x1 y1 x2 y2
  return [expr {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2}]
}

proc overlaps {box rect} {
  lassign $rect x1 y1 x2 y2
  return [expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}]
}

set expected_keepouts [dict get $expect keepouts]
set blockages [$block getBlockages]
set obstructions [$block getObstructions]
if {[llength $expected_keepouts] == 0} {
  if {[llength $blockages] + [llength $obstructions] > 0} {
    fail keepouts "[llength $blockages] placement and [llength $obstructions] routing blockages where none are planned"
  } else {
    pass keepouts "none, as planned"
  }
}
foreach keepout $expected_keepouts {
  set rect [keepout_box {*}$keepout]
  set placement_blocked 0
  foreach blockage $blockages {
    if {[covers [$blockage getBBox] $rect]} {
      set placement_blocked 1
    }
  }
  set blocked_layers {}
  foreach obstruction $obstructions {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [covers $box $rect]} {
      lappend blocked_layers [[$box getTechLayer] getName]
    }
  }
  set open_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [[$tech findLayer [dict get $expect top_layer]] getRoutingLevel]
        && [$layer getName] ni $blocked_layers} {
      lappend open_layers [$layer getName]
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $rect]} {
      incr intruders
    }
  }
  if {!$placement_blocked || [llength $open_layers] > 0 || $intruders > 0} {
    fail keepouts "$keepout: placement blocked $placement_blocked, layers open: $open_layers, $intruders cells inside"
  } else {
    pass keepouts "$keepout blocked for placement and every routing layer"
  }
}

# pin sides
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == [$die yMin]} {
        lappend edges south
      } elseif {[$box yMax] == [$die yMax]} {
        lappend edges north
      } elseif {[$box xMin] == [$die xMin]} {
        lappend edges west
      } elseif {[$box xMax] == [$die xMax]} {
        lappend edges east
      } else {
        lappend edges inside
      }
    }
  }
  return [lsort -unique $edges]
}

set misplaced {}
set unmatched {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach edge {south north west east} {
    foreach pattern [dict get $expect $edge] {
      if {[string match $pattern $name] && $wanted eq ""} {
        set wanted $edge
      }
    }
  }
  if {$wanted eq ""} {
    lappend unmatched $name
  } elseif {[pin_edge $bterm] ne $wanted} {
    lappend misplaced "$name on [pin_edge $bterm], not $wanted"
  }
}
if {[llength $unmatched] > 0} {
  fail pin_sides "[llength $unmatched] ports have no planned edge: [lrange $unmatched 0 4]"
}
if {[llength $misplaced] > 0} {
  fail pin_sides "[llength $misplaced] ports on the wrong edge: [lrange $misplaced 0 4]"
}
if {[llength $unmatched] + [llength $misplaced] == 0} {
  pass pin_sides "every port on its planned edge"
}

# bit order along the edge
proc pin_x {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set ordered_names {}
foreach base [dict get $expect ordered] {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${base}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> bus index]} {
      lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
    }
  }
  if {[llength $bits] == 0} {
    fail pin_order "$base matches no port"
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend ordered_names [lindex $bit 1]
  }
}
if {[llength $ordered_names] > 0} {
  set previous ""
  set previous_x -1
  set out_of_order {}
  foreach name $ordered_names {
    set x [pin_x [$block findBTerm $name]]
    if {$x <= $previous_x} {
      lappend out_of_order "$name ([format %.3f [um $x]]) not east of $previous ([format %.3f [um $previous_x]])"
    }
    set previous $name
    set previous_x $x
  }
  if {[llength $out_of_order] > 0} {
    fail pin_order "[llength $out_of_order] pins out of bit order, first: [lindex $out_of_order 0]"
  } else {
    pass pin_order "[llength $ordered_names] link pins west to east in bit order"
  }
}

# pins against the pin order file: edge, layer, and order west to east or north to south
source [file join [file dirname [file normalize [info script]]] .. flow common pins.tcl]
proc pin_center {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

set pin_file $settings::pin_order_file
if {[catch {read_pin_order $pin_file} pin_order]} {
  fail pin_file $pin_order
} elseif {[catch {require_pin_order_complete $pin_order} problem]} {
  fail pin_file "[file tail $pin_file]: $problem"
} else {
  set file_faults {}
  foreach entry $pin_order {
    lassign $entry name edge layer
    set bterm [$block findBTerm $name]
    if {[llength [$bterm getBPins]] == 0} {
      lappend file_faults "$name has no pin"
      continue
    }
    if {[pin_edge $bterm] ne $edge} {
      lappend file_faults "$name on [pin_edge $bterm], not $edge"
    }
    if {[pin_layers $bterm] ne $layer} {
      lappend file_faults "$name on [pin_layers $bterm], not $layer"
    }
  }
  foreach edge {south north west east} {
    set previous ""
    foreach name [pin_order_ports $pin_order $edge] {
      set bterm [$block findBTerm $name]
      if {[llength [$bterm getBPins]] == 0} {
        continue
      }
      lassign [pin_center $bterm] x y
      set position [expr {$edge in {south north} ? $x : -$y}]
      if {$previous ne "" && $position <= [lindex $previous 1]} {
        lappend file_faults [format "%s (%.3f, %.3f) does not follow %s along the %s edge" $name [um $x] [um $y] \
          [lindex $previous 0] $edge]
      }
      set previous [list $name $position]
    }
  }
  if {[llength $file_faults] > 0} {
    fail pin_file "[llength $file_faults] differences from [file tail $pin_file], first: [join [lrange $file_faults 0 2] {; }]"
  } else {
    pass pin_file "[llength $pin_order] pins on the edges and layers and in the order of [file tail $pin_file]"
  }
}

# macro orientation: the strip beyond a macro's pin edge lies in the core and under no other macro
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set sides [dict create west 0 east 0 south 0 north 0]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set distances [dict create west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
      south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    dict incr sides $nearest
  }
  set pin_side [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
  set depth [expr {round(2.0 * [$tech getDbUnitsPerMicron])}]
  switch $pin_side {
    west {set strip [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]}
    east {set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]}
    south {set strip [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]}
    north {set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]}
  }
  set blocked [expr {![covers $core $strip]}]
  foreach other $macros {
    if {$other ne $inst && [overlaps [$other getBBox] $strip]} {
      set blocked 1
    }
  }
  if {$blocked} {
    fail macro_orientation "[$inst getName] ([$inst getOrient]) has its pins on the $pin_side edge, which faces no logic"
  } else {
    pass macro_orientation "[$inst getName] ([$inst getOrient]) faces the logic with its $pin_side pin edge"
  }
}

# routing layers
set top_level [[$tech findLayer [dict get $expect top_layer]] getRoutingLevel]
set layer_faults {}
if {[[$tech findLayer $settings::max_routing_layer] getRoutingLevel] > $top_level} {
  lappend layer_faults "settings route up to $settings::max_routing_layer"
}
if {[$block getMaxRoutingLayer] > $top_level} {
  lappend layer_faults "the database routes up to level [$block getMaxRoutingLayer]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend layer_faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend layer_faults "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [odb::dbWire_getShapes $wire] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend layer_faults "net [$net getName] on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
if {[llength $layer_faults] > 0} {
  fail routing_layers "[llength $layer_faults] above [dict get $expect top_layer]: [lrange $layer_faults 0 4]"
} else {
  pass routing_layers "nothing above [dict get $expect top_layer]"
}

# scan
proc register_master {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc scan_master {master} {
  return [regexp {^SDF} [$master getName]]
}

# instance prefixes of the unscanned modules, from the module names that slang gives each body (module$top.path)
set prefixes {}
set rtlil [open $env(CHECK_RTLIL) r]
while {[gets $rtlil line] >= 0} {
  if {[regexp {^module \\([^$ ]+)\$[^.]+\.([^ ]+)$} $line -> module path]
      && $module in [dict get $expect unscanned_modules]} {
    lappend prefixes $path.
  }
}
close $rtlil

proc under_prefixes {name prefixes} {
  set name [string map {\\ ""} $name]
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

set scan_flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![register_master $master]} {
    continue
  }
  if {[scan_master $master]} {
    lappend scan_flops $inst
  } elseif {![under_prefixes [$inst getName] $prefixes]} {
    lappend plain [$inst getName]
  }
}
if {[llength $prefixes] == 0} {
  fail scan_flops "no instance of [dict get $expect unscanned_modules] in $env(CHECK_RTLIL)"
} elseif {[llength $plain] > 0} {
  fail scan_flops "[llength $plain] functional flops are not scan flops: [lrange $plain 0 4]"
} else {
  pass scan_flops "[llength $scan_flops] scan flops; only [dict get $expect unscanned_modules] keep plain flops"
}
set unenabled 0
foreach inst $scan_flops {
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} {
    incr unenabled
  }
}
if {$unenabled > 0} {
  fail scan_enable "$unenabled scan flops have no scan enable"
}

# chain hops reached from a net through buffers, inverters and scan-out gates: scan inputs, lockup latch inputs
# and ports
proc scan_hops {net} {
  set hops {}
  set ports {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDF} $master] && $pin eq "SI" || [regexp {^DLL} $master] && $pin eq "D"} {
        lappend hops $iterm
      } elseif {[regexp {^(BUF|INV|HB)} $master] || \
                ([regexp {^AND2} $master] && $pin eq "A" && [string match *scan_out_gate_* [$inst getName]])} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [list $hops $ports]
}

# chains, traced from each scan_in port through SI and QN to its scan_out port
set stitched 0
set chain_count [dict get $expect chains]
set first_chain [dict get $expect first_chain]
for {set i $first_chain} {$i < $first_chain + $chain_count} {incr i} {
  set input [$block findBTerm "scan_in\[$i\]"]
  if {$input ne "NULL" && [$input getNet] ne "NULL" && [llength [lindex [scan_hops [$input getNet]] 0]] > 0} {
    set stitched 1
  }
}
if {!$stitched} {
  pass scan_chains "not stitched yet; every functional flop but the listed exclusions is a scan flop"
} else {
  set seen [dict create]
  set lengths {}
  set chain_faults {}
  lassign [dict get $expect chain_length] shortest longest
  for {set i $first_chain} {$i < $first_chain + $chain_count} {incr i} {
    set input [$block findBTerm "scan_in\[$i\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      lappend chain_faults "scan_in\[$i\] drives nothing"
      continue
    }
    set net [$input getNet]
    set length 0
    while {1} {
      lassign [scan_hops $net] hops ports
      if {[llength $hops] == 0} {
        if {"scan_out\[$i\]" ni $ports} {
          lappend chain_faults "chain $i ends on [$net getName] without reaching scan_out\[$i\]"
        }
        break
      }
      if {[llength $hops] > 1} {
        lappend chain_faults "chain $i forks on [$net getName] into [llength $hops] scan inputs"
        break
      }
      set inst [[lindex $hops 0] getInst]
      if {[regexp {^DLL} [[$inst getMaster] getName]]} {
        set net [[$inst findITerm Q] getNet]
        continue
      }
      if {[dict exists $seen [$inst getName]]} {
        lappend chain_faults "[$inst getName] is on a chain twice"
        break
      }
      dict set seen [$inst getName] $i
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    lappend lengths $length
    if {$length < $shortest || $length > $longest} {
      lappend chain_faults "chain $i has $length flops, outside $shortest to $longest"
    }
  }
  set missing [expr {[llength $scan_flops] - [dict size $seen]}]
  if {$missing > 0} {
    lappend chain_faults "$missing scan flops are on no chain"
  }
  if {[llength $chain_faults] > 0} {
    fail scan_chains [join $chain_faults "; "]
  } else {
    pass scan_chains "$chain_count chains of $lengths flops hold every scan flop once"
  }
}

puts "check_floorplan $level: $passes passed, [llength $failures] failed"
if {[llength $failures] > 0} {
  error "check_floorplan $level failed: [join $failures {; }]"
}
