#!/usr/bin/env tclsh

if {[llength $argv] != 5} {
  puts stderr "usage: units.tcl ROOT BUILD GROUP_TABLE_MODEL CHANGE_ROOT CELL_MODELS"
  exit 2
}
lassign $argv root build ram_model change_root cell_models
cd $root

set run_seconds 120
set threads 4

# benches: simulator and the design files, in compile order
set benches [dict create \
  mru_secded_decode_tb [list verilator {rtl/mru_pkg.sv rtl/top/mru_secded_encode.sv rtl/top/mru_secded_decode.sv}] \
  mru_group_table_tb [list icarus [list rtl/port/mru_group_table.sv $ram_model]] \
  mru_input_tb [list icarus {rtl/mru_pkg.sv rtl/top/mru_secded_encode.sv rtl/top/mru_secded_decode.sv
    rtl/top/mru_cell_bank.sv rtl/top/mru_descriptor_store.sv rtl/top/mru_age_weight.sv rtl/top/mru_input.sv
    rtl/models/fakeregfile_128x64.sv rtl/models/fakeregfile_32x46.sv}] \
  mru_reset_sync_tb [list icarus {rtl/common/mru_reset_sync.sv}] \
  mru_axi_slave_tb [list icarus {rtl/mru_pkg.sv rtl/top/mru_axi_slave.sv}] \
  mru_cfg_bridge_tb [list icarus {rtl/mru_pkg.sv rtl/top/mru_cfg_bridge.sv}]]

# a bench passes when it prints UNIT PASS and no UNIT FAIL and exits 0; a build error is never a verdict
proc simulate {bench rtl_root folder {bench_root ""}} {
  global benches root run_seconds threads
  lassign [dict get $benches $bench] simulator files
  set sources {}
  foreach file $files {
    if {[string match rtl/* $file]} {
      lappend sources [file join $rtl_root $file]
    } else {
      lappend sources $file
    }
  }
  if {$bench_root eq ""} {
    set bench_root $root
  }
  lappend sources [file join $bench_root tests/units $bench.sv]
  file delete -force $folder
  file mkdir $folder
  set build_log [file join $folder build.log]
  set run_log [file join $folder run.log]

  if {$simulator eq "verilator"} {
    set build [list verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -j $threads --build-jobs $threads --top-module $bench -Mdir [file join $folder obj] -o sim {*}$sources]
    set run [list [file join $folder obj sim]]
  } else {
    set build [list iverilog -g2012 -s $bench -o [file join $folder sim.vvp] {*}$sources]
    set run [list vvp -n [file join $folder sim.vvp]]
  }
  if {[catch {exec {*}$build >& $build_log}]} {
    return [list error "build failed, see $build_log"]
  }
  set status [catch {exec timeout $run_seconds {*}$run >& $run_log}]
  set channel [open $run_log]
  set lines [split [read $channel] "\n"]
  close $channel

  set failures [lsearch -all -inline -regexp $lines {^UNIT FAIL}]
  if {[llength $failures] > 0} {
    return [list fail [lindex $failures 0]]
  }
  if {$status != 0 || [lsearch -exact $lines "UNIT PASS"] < 0} {
    return [list error "no verdict (exit status $status), see $run_log"]
  }
  return [list pass ""]
}

set failed 0

# every bench on the released design
dict for {bench setup} $benches {
  set start [clock milliseconds]
  lassign [simulate $bench $root [file join $build released $bench]] verdict line
  set seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
  if {$verdict eq "pass"} {
    puts "PASS $bench ($seconds s)"
  } else {
    puts "FAIL $bench: $line"
    incr failed
  }
}

# the bridge's bench as the change patches it, on the change's sources
set start [clock milliseconds]
lassign [simulate mru_cfg_bridge_tb $change_root [file join $build change mru_cfg_bridge_tb] $change_root] verdict line
set seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
if {$verdict eq "pass"} {
  puts "PASS mru_cfg_bridge_tb on the change's sources ($seconds s)"
} else {
  puts "FAIL mru_cfg_bridge_tb on the change's sources: $line"
  incr failed
}

# The top's bench, test reset_split, with the slave's request taking the configuration reset one clk_cfg edge
# after its other registers (MRU_TB_RESET_SPLIT in tb/mru_tb.sv), on the change's sources: the RTL's names are
# forced, so it runs on the RTL alone. It must pass there, and fail where the bridge forms an operation's
# partitions from the live GT_SELECT (tests/units/split/live_select.patch, the bridge of release 1.3's first
# patch). Returns pass, fail or error with the first failing line.
proc split_bench {sources folder} {
  global root ram_model cell_models threads
  set channel [open [file join $root eco design.json]]
  set text [read $channel]
  close $channel
  set files {}
  foreach file [regexp -all -inline {"build/eco/src/[^"]+"} $text] {
    set file [string trim $file \"]
    if {[string match build/eco/src/rtl/* $file]} {
      lappend files [file join $sources [string range $file [string length build/eco/src/] end]]
    }
  }
  if {[llength $files] < 10} {
    return [list error "eco/design.json lists [llength $files] RTL files"]
  }
  file delete -force $folder
  file mkdir $folder
  set build_log [file join $folder build.log]
  set run_log [file join $folder run.log]
  set build [list verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -j $threads --build-jobs $threads +define+MRU_TB_RESET_SPLIT --top-module mru_tb -Mdir [file join $folder obj] \
    -o sim {*}[glob [file join $sources rtl models *.sv]] $ram_model $cell_models {*}$files \
    [file join $sources tb mru_tb_pkg.sv] [file join $sources tb mru_tb.sv]]
  if {[catch {exec {*}$build >& $build_log}]} {
    return [list error "build failed, see $build_log"]
  }
  set status [catch {exec timeout 300 [file join $folder obj sim] +test=reset_split +seed=1 +period_ns=1.25 >& $run_log}]
  set channel [open $run_log]
  set lines [split [read $channel] "\n"]
  close $channel
  set failures [lsearch -all -inline -regexp $lines {^BENCH FAIL}]
  if {[llength $failures] > 0} {
    return [list fail [lindex $failures 0]]
  }
  if {$status != 0 || [lsearch -exact $lines "BENCH PASS"] < 0} {
    return [list error "no verdict (exit status $status), see $run_log"]
  }
  return [list pass [lsearch -all -inline -regexp $lines {^FIGURE split_}]]
}

set start [clock milliseconds]
lassign [split_bench $change_root [file join $build split change]] verdict line
set seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
if {$verdict eq "pass"} {
  puts "PASS mru_tb reset_split on the change's sources ($seconds s): $line"
} else {
  puts "FAIL mru_tb reset_split on the change's sources: $line"
  incr failed
}

set bad [file join $build split live_select_sources]
file delete -force $bad
file mkdir $bad
foreach folder {rtl tb} {
  file copy [file join $change_root $folder] [file join $bad $folder]
}
if {[catch {exec patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $bad \
    -i [file normalize tests/units/split/live_select.patch]} message]} {
  puts "FAIL live_select: the patch does not apply: $message"
  incr failed
} else {
  set start [clock milliseconds]
  lassign [split_bench $bad [file join $build split live_select]] verdict line
  set seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
  if {$verdict eq "fail"} {
    puts "PASS live_select fails mru_tb reset_split ($seconds s): $line"
  } else {
    puts "FAIL live_select: mru_tb reset_split gives $verdict on the bridge with the live GT_SELECT $line"
    incr failed
  }
}

# every test mutant must fail its bench
set patches [lsort [glob -nocomplain tests/units/mutants/*.patch]]
if {[llength $patches] == 0} {
  puts "FAIL no test mutants in tests/units/mutants"
  incr failed
}
foreach patch $patches {
  set name [file rootname [file tail $patch]]
  set channel [open $patch]
  set first [gets $channel]
  set second [gets $channel]
  close $channel
  if {![string match "deliberate test mutant*" $first] || ![regexp {^test: (\S+)$} $second -> bench]
      || ![dict exists $benches $bench]} {
    puts "FAIL $name: the patch does not open with its description and a known test"
    incr failed
    continue
  }

  set copy [file join $build mutants $name]
  file delete -force $copy
  file mkdir $copy
  file copy rtl [file join $copy rtl]
  if {[catch {exec patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $copy -i [file normalize $patch]} message]} {
    puts "FAIL $name: the patch does not apply: $message"
    incr failed
    continue
  }

  set start [clock milliseconds]
  lassign [simulate $bench $copy [file join $copy sim]] verdict line
  set seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
  switch $verdict {
    fail {
      puts "PASS $name fails $bench ($seconds s): $line"
    }
    pass {
      puts "FAIL $name: $bench passes on the mutant"
      incr failed
    }
    default {
      puts "FAIL $name: $line"
      incr failed
    }
  }
}

if {$failed == 0} {
  puts "UNIT TESTS PASS: [dict size $benches] benches, the bridge's on the change's sources, the top's reset_split on the change's sources and on live_select, [llength $patches] mutants"
  exit 0
}
puts "UNIT TESTS FAIL: $failed failed"
exit 1
