#!/usr/bin/env tclsh
# Scan shift simulation of the yeppoon_chip scan netlist in Verilator
#
# Exit status 0 when every chain loads and unloads its pattern and the
# chains are whole and balanced, 1 when they are not, 2 when the check
# cannot run.

package require json

set script_dir [file dirname [file normalize [info script]]]

proc give_up {message} {
  puts "SCAN SHIFT ERROR: $message"
  exit 2
}

# Options
set design_file design.json
set odb build/flow/3_place.odb
set netlist ""
set out_dir build/checks/scan_shift
set time_limit 1800
set seed 1
set control_phase 25.0
foreach {option value} $argv {
  switch -- $option {
    -design { set design_file $value }
    -odb { set odb $value }
    -netlist { set netlist $value }
    -out { set out_dir $value }
    -time_limit { set time_limit $value }
    -seed { set seed $value }
    -control_phase { set control_phase $value }
    default { give_up "unknown option $option" }
  }
}
set chains 4
set balance_limit 0.05

foreach tool {openroad yosys verilator timeout} {
  if {[auto_execok $tool] eq ""} {
    give_up "$tool is not on the path"
  }
}
foreach name {PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
}
if {![file isfile $design_file]} {
  give_up "no design description $design_file"
}
if {[catch {json::json2dict [read [open $design_file]]} design]} {
  give_up "cannot parse $design_file: $design"
}
set macros [dict get $design macros]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out_dir

# Run one tool step with a time limit and its own log
proc run_step {name log args} {
  set status [catch {exec timeout $::time_limit {*}$args >& $log} result details]
  if {$status} {
    set code [lindex [dict get $details -errorcode] end]
    set errors {}
    foreach line [split [read [open $log]] \n] {
      if {[regexp {^%Error|ERROR|[Ee]rror:} $line]} {
        lappend errors $line
      }
    }
    puts [join [lrange $errors 0 19] \n]
    if {$code == 124} {
      give_up "$name ran past $::time_limit s, see $log"
    }
    give_up "$name failed with status $code, see $log"
  }
}

# Netlist from the database
if {$netlist eq ""} {
  if {![file isfile $odb]} {
    give_up "no database $odb"
  }
  set netlist $out_dir/yeppoon_chip_scan.v
  file delete -force $netlist
  set ::env(SCAN_ODB) $odb
  set ::env(SCAN_NETLIST) $netlist
  run_step "netlist writing" $out_dir/write_netlist.log \
    openroad -no_splash -exit $script_dir/write_netlist.tcl
}
if {![file isfile $netlist]} {
  give_up "no netlist $netlist"
}

# Chains as traced in the netlist
set trace $out_dir/trace.txt
file delete -force $trace
set ::env(SCAN_NETLIST) $netlist
set ::env(SCAN_TRACE) $trace
set ::env(SCAN_MACROS) $macros
run_step "chain tracing" $out_dir/trace.log \
  openroad -no_splash -exit $script_dir/trace_chains.tcl
if {![file isfile $trace]} {
  give_up "chain tracing wrote no report, see $out_dir/trace.log"
}
set trace_text [read [open $trace]]
if {![regexp -line {^TRACE END$} $trace_text]} {
  give_up "chain tracing report $trace is incomplete"
}
if {![regexp -line {^SCAN_FLOPS total=(\d+) chained=(\d+) plain_flops=(\d+)$} $trace_text -> scan_flops chained plain_flops]} {
  give_up "chain tracing report has no flip-flop count"
}
if {$scan_flops == 0} {
  give_up "the netlist holds no scan flip-flop"
}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![regexp -line "^CHAIN $chain flops=(\\d+) shift=(-?\\d+) falling=(\\d+) lockups=(\\d+) inversions=(\\d+) status=(\\S+) detail=(\\S+) first=(\\S+) last=(\\S+)\$" \
        $trace_text -> flops shift falling lockups inversions status detail first last]} {
    give_up "chain tracing report has no line for chain $chain"
  }
  dict set traced $chain [dict create flops $flops shift $shift falling $falling lockups $lockups \
    inversions $inversions status $status detail $detail last $last]
}

# Cell models from Liberty, less those that scan_cells.v writes by hand
set own_cells [regexp -all -inline -line {^module (\S+)} [read [open $script_dir/scan_cells.v]]]
set own_cells [lmap {match name} $own_cells { set name }]
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_models $out_dir/cells.v
set ::env(TMPDIR) /tmp
run_step "cell model writing" $out_dir/cells.log \
  yosys -q -p "read_liberty -ignore_miss_func $cell_lib; delete $own_cells; write_verilog -noattr $cell_models"

# Build
set sources [list $script_dir/scan_shift_tb.sv $netlist $cell_models $script_dir/scan_cells.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v]
foreach macro $macros {
  lappend sources $kit/sg13g2_sram/verilog/$macro.v
}
foreach file $sources {
  if {![file isfile $file]} {
    give_up "missing source $file"
  }
}
set build_dir $out_dir/obj
file delete -force $build_dir
run_step "Verilator build" $out_dir/build.log \
  verilator --binary --timing -j 2 -O1 -Wno-fatal -Wno-lint -Wno-style -Werror-MODDUP \
  --x-assign unique --x-initial unique --timescale 1ns/1ps -DFUNCTIONAL \
  --top-module scan_shift_tb -Mdir $build_dir -o scan_shift {*}$sources

# Simulate long enough to load and unload the longest possible chain
set cycles [expr {2 * $scan_flops + 64}]
set log $out_dir/scan_shift.log
run_step "simulation" $log \
  $build_dir/scan_shift +cycles=$cycles +seed=$seed +control_phase=$control_phase +verilator+rand+reset+2 +verilator+seed+$seed
set text [read [open $log]]
if {[regexp -line {^SCAN ERROR (.*)$} $text -> message]} {
  give_up "simulation: $message"
}
if {![regexp -line "^SCAN START cycles=$cycles " $text] || ![regexp -line {^SCAN END$} $text]} {
  give_up "simulation did not start and end as expected, see $log"
}

# Judge
set failures {}
if {![regexp -line {^SCAN PROTOCOL changes=(\d+) violations=(\d+)$} $text -> control_changes violations]} {
  give_up "simulation printed no shift protocol count, see $log"
}
if {$control_changes < 4} {
  lappend failures "the reset and capture sequence changed the control pins only $control_changes times, not 4 or more"
}
if {$violations > 0} {
  lappend failures "the shift protocol was broken $violations times (control pins changed outside the low phase of clk_core or later than 10 ns before its rising edge), see $log"
}
set table [list [format "%-5s %7s %7s %7s %8s %8s %9s %10s  %s" \
  chain flops falling lockups expected shifted compared mismatches trace]]
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![regexp -line "^SCAN CHAIN $chain length=(-?\\d+) inversions=(\\d+) compared=(\\d+) mismatches=(\\d+)\$" \
        $text -> length inversions compared mismatches]} {
    give_up "simulation printed no result for chain $chain, see $log"
  }
  set expected [dict get $traced $chain]
  set flops [dict get $expected flops]
  set status [dict get $expected status]
  set shift [dict get $expected shift]
  lappend table [format "%-5d %7d %7d %7d %8d %8d %9d %10d  %s" $chain $flops [dict get $expected falling] \
    [dict get $expected lockups] $shift $length $compared $mismatches $status]

  if {$status ne "ok"} {
    lappend failures "chain $chain is not whole in the netlist: $status at [dict get $expected detail] after $flops flip-flops (last [dict get $expected last])"
  }
  if {$length < 0} {
    lappend failures "chain $chain: the pattern never reached out_data\[$chain\] in $cycles cycles"
    continue
  }
  if {$mismatches > 0} {
    lappend failures "chain $chain: $mismatches of $compared unloaded bits differ from the loaded pattern"
  }
  if {$compared < $length} {
    lappend failures "chain $chain: only $compared bits were unloaded from $length flip-flops"
  }
  if {$status eq "ok" && $length != $shift} {
    lappend failures "chain $chain shifts in $length cycles, but its $flops traced flip-flops give $shift"
  }
  if {$status eq "ok" && $inversions != [dict get $expected inversions]} {
    lappend failures "chain $chain inverts [expr {$inversions ? "" : "not "}]in simulation, unlike its traced path"
  }
}

# Balance by flip-flop count, once every chain is whole
set summary "scan flip-flops $scan_flops, plain flip-flops $plain_flops"
set counts [lmap chain [dict keys $traced] { dict get $traced $chain flops }]
set whole [lmap chain [dict keys $traced] { expr {[dict get $traced $chain status] eq "ok"} }]
set traced_total [tcl::mathop::+ {*}$counts]
append summary ", on chains $traced_total"
if {$traced_total != $scan_flops} {
  lappend failures "the chains hold $traced_total flip-flops, but the netlist holds $scan_flops scan flip-flops"
}
if {[lsearch $whole 0] < 0} {
  set longest [tcl::mathfunc::max {*}$counts]
  set shortest [tcl::mathfunc::min {*}$counts]
  set spread [expr {double($longest - $shortest) / $longest}]
  append summary [format ", spread %.2f%%" [expr {100.0 * $spread}]]
  if {$spread > $balance_limit} {
    lappend failures [format "the chains are unbalanced: %d to %d flip-flops, a spread of %.2f%% against 5%%" \
      $shortest $longest [expr {100.0 * $spread}]]
  }
}

lappend table $summary
set handle [open $out_dir/scan_shift.txt w]
puts $handle [join $table \n]
if {[llength $failures]} {
  puts $handle [join $failures \n]
}
close $handle
puts [join $table \n]

if {[llength $failures]} {
  foreach failure $failures {
    puts "SCAN SHIFT FAIL: $failure"
  }
  exit 1
}
puts "SCAN SHIFT PASS: $chains chains load and unload $scan_flops scan flip-flops"
exit 0
