# A repair round of the ECO: the released round (flow/mru_top/eco.tcl) with its electrical and setup repair kept
# to the nets of the patch. Every other net and every cell of the base but the registers is dont_touch while the
# repair runs, so that it only adds cells or changes patch cells; registers keep their masters in any round.

proc patch_cell {inst} {
  return [regexp {^(eco_|u_axi\.gen_revision)} [$inst getName]]
}

# spare cells keep the dont_touch of their own stage
proc spare_name {name} {
  return [string match spare_* $name]
}

proc patch_nets {} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![patch_cell $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# A base cell that meets the patch's nets only at its inputs stays free: repair_design cannot buffer a net in
# front of a dont_touch load (RSZ-3006; release 1.3's patch gives the base net _15760_ 32 patch loads beside its
# 5 held ones), and it changes only the drivers of the nets that it repairs, so a cell whose output nets are all
# held keeps its master and place. The frozen group of sign-off counts any cell that is resized or moved.
proc meets_patch_at_inputs_only {inst nets} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $nets [$net getName]]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      return 0
    }
    set inputs 1
  }
  return $inputs
}

proc hold_base {hold} {
  set block [ord::get_db_block]
  set nets [patch_nets]
  set insts 0
  set loads 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[patch_cell $inst] || [spare_name [$inst getName]] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]] || [$master isBlock]} {
      continue
    }
    if {[meets_patch_at_inputs_only $inst $nets]} {
      incr loads
      continue
    }
    $inst setDoNotTouch $hold
    incr insts
  }
  set held 0
  foreach net [$block getNets] {
    if {![dict exists $nets [$net getName]] && ![spare_name [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch $hold
      incr held
    }
  }
  # A patch net with a held load is held too, since repair_design stops where it would buffer in front of that
  # load (RSZ-3006: the base register read_port[1] drives patch gates and the base gate _40974_, which the patch
  # also reads, in the second layout with the copy of GT_SELECT). eco_buffer_slow_drivers, after the repair,
  # puts a buffer beside such a net's driver if the net is still over a limit.
  set held_loads 0
  dict for {name net} $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch] && ![spare_name [[$iterm getInst] getName]]} {
        $net setDoNotTouch $hold
        incr held_loads
        break
      }
    }
    if {!$hold} {
      $net setDoNotTouch 0
    }
  }
  utl::info FLW 1040 "[expr {$hold ? "held" : "released"}]: $insts cells and $held nets of the base; [dict size $nets] patch nets, $held_loads of them with a held load; $loads base cells that meet them at inputs only left free"
}

foreach command {repair_design repair_timing} {
  rename $command ${command}_everywhere
  proc $command {args} [format {
    set hold [expr {"-hold" ni $args}]
    if {$hold} {
      hold_base 1
    }
    set failed [catch {%s_everywhere {*}$args} result options]
    if {$hold} {
      hold_base 0
    }
    return -options $options $result
  } $command]
}

# Legalization spreads what the round places: each cell that moves (the round's new and resized cells) and
# each patch cell (eco_*, whose nets carry no wires until the patch routing) gets one free site on each side.
# Packed at their first places, the patch's cells and the hold rounds' buffers held the patch routing at 85
# violations in two windows of 8 x 8 um (run eco-1.2b: 175 patch cells with 57% of the sites taken at 54 to
# 68, 86 to 106 um, and 39 hold buffers among the crossbar's cells at 182 to 198, 86 to 98 um).
rename detailed_placement detailed_placement_unpadded
proc detailed_placement {args} {
  set padded {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [string match eco_* [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dpl::set_padding_inst $inst 1 1
      lappend padded $inst
    }
  }
  utl::info FLW 1041 "[llength $padded] cells legalized with one free site on each side"
  set failed [catch {detailed_placement_unpadded {*}$args} result options]
  foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
  }
  return -options $options $result
}

source [file join [file dirname [file normalize [info script]]] .. mru_top eco.tcl]
