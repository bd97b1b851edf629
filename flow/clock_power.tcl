# Clock power of a stage's database at the typical corner
source flow/settings.tcl
source flow/procs.tcl
set out $::env(FLOW_DIR)
set stage $::env(POWER_STAGE)
set reports $out/reports
set_thread_count $threads

# Typical views
set typ_libs [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach master $macro_masters {
  lappend typ_libs $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
foreach lib $typ_libs {
  read_liberty $lib
}
read_db $out/$stage.odb
read_sdc constraints/yeppoon_func.sdc
set_propagated_clock [all_clocks]

# Placement parasitics at nominal RC
source $layer_rc_file
dict for {layer values} $layer_rc_nominal {
  lassign $values resistance capacitance
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
dict for {via resistance} $via_res_nominal {
  set_layer_rc -via $via -resistance $resistance
}
lassign $signal_rc_nominal resistance capacitance
set_wire_rc -signal -resistance $resistance -capacitance $capacitance
set_wire_rc -clock -resistance $resistance -capacitance $capacitance
estimate_parasitics -placement

# Only the clocks toggle, so the sequential group is the registers' own
# clock-pin power. A gated branch runs for the share of the workload in
# which its gate's enable is high (flow/gate_shares.tcl, from the RTL
# workload by make gate-shares); a gate without a share runs free.
set_power_activity -global -density 0 -duty 0.5
source flow/gate_shares.tcl
# The timer gives every pin of a clock network its clock's activity, even
# with a pin activity set, so the cells below each gate are collected here
# and their power is scaled by the share after the report.
set block [ord::get_db_block]
set gated_cells {}
dict for {gate share} $gate_shares {
  # The database keeps a generate block's brackets escaped
  set inst [$block findInst $gate]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $gate]]
  }
  if {$inst eq "NULL"} {
    error "no clock gate $gate in $stage"
  }
  dict set gated_cells [$inst getName] $share
  set nets [list [[$inst findITerm GCLK] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      dict set gated_cells [$load getName] $share
      if {[regexp {^sg13g2_(buf|inv)} [[$load getMaster] getName]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}

# Clock network: from each clock pad through buffers, inverters, delay
# cells, clock gates and clock muxes down to the register pins
set dbu [$block getDbUnitsPerMicron]
set clock_pads {u_pad_clk_core u_pad_ts0_clk u_pad_ts1_clk u_pad_ts2_clk u_pad_ts3_clk u_pad_spi_sck}
set nets {}
set levels {}
foreach pad $clock_pads {
  lappend nets [[[$block findInst $pad] findITerm p2c] getNet]
  lappend levels 0
}
set tree_cells {}
set seen {}
for {set index 0} {$index < [llength $nets]} {incr index} {
  set net [lindex $nets $index]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp|mux2)} $master]} continue
    if {[string match sg13g2_mux2* $master] && ![string match *clk_mux* [$inst getName]]} continue
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    set level [expr {[lindex $levels $index] + 1}]
    lappend tree_cells [list $inst $master $level]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
        lappend levels $level
      }
    }
  }
}

# Clock wire: routed length where the database has wires, else half the
# perimeter of each net's pins
set wire_um 0.0
set estimated 0
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set wire_um [expr {$wire_um + [$wire getLength] / double($dbu)}]
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] > 1} {
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wire_um [expr {$wire_um + $span / double($dbu)}]
    incr estimated
  }
}

# Power by master and level
set scene [sta::cmd_scene]
set rows {}
foreach cell $tree_cells {
  lassign $cell inst master level
  set key [list $master $level]
  set power [sta::instance_power [sta::find_instance [$inst getName]] $scene]
  if {![dict exists $rows $key]} {
    dict set rows $key {0 0.0 0.0}
  }
  lassign [dict get $rows $key] count internal switching
  dict set rows $key [list [incr count] [expr {$internal + [lindex $power 0]}] [expr {$switching + [lindex $power 1]}]]
}

set handle [open $reports/${stage}_clock_power.txt w]
puts $handle "Clock power of $stage at typ_1p20V_25C, placement parasitics, clocks only"
puts $handle "every gated branch free-running here; the last line scales [dict size $gate_shares] of them to their workload shares"
puts $handle ""
puts $handle [format "%-22s %5s %6s %10s %10s" master level cells internal_mw switching_mw]
set total_internal 0.0
set total_switching 0.0
foreach key [lsort -index 1 -integer [lsort -index 0 [dict keys $rows]]] {
  lassign [dict get $rows $key] count internal switching
  puts $handle [format "%-22s %5d %6d %10.3f %10.3f" {*}$key $count [expr {$internal * 1e3}] [expr {$switching * 1e3}]]
  set total_internal [expr {$total_internal + $internal}]
  set total_switching [expr {$total_switching + $switching}]
}
puts $handle [format "%-22s %5s %6d %10.3f %10.3f" total "" [llength $tree_cells] [expr {$total_internal * 1e3}] [expr {$total_switching * 1e3}]]
puts $handle ""
puts $handle [format "clock nets %d, wire %.0f um (%d nets by pin span)" [llength $nets] $wire_um $estimated]
puts $handle ""
close $handle
report_power >> $reports/${stage}_clock_power.txt

# Power saved by the gates at their shares: a gate's own output, and every
# buffer and register below it
set saved_clock 0.0
set saved_sequential 0.0
dict for {name share} $gated_cells {
  set power [sta::instance_power [sta::find_instance $name] $scene]
  set master [get_property [sta::find_instance $name] ref_name]
  if {[regexp {lgcp} $master]} {
    set saved_clock [expr {$saved_clock + (1.0 - $share) * [lindex $power 1]}]
  } elseif {[regexp {^sg13g2_(buf|inv)} $master]} {
    set saved_clock [expr {$saved_clock + (1.0 - $share) * ([lindex $power 0] + [lindex $power 1])}]
  } else {
    set saved_sequential [expr {$saved_sequential + (1.0 - $share) * ([lindex $power 0] + [lindex $power 1])}]
  }
}
set group_power {}
foreach line [split [read [open $reports/${stage}_clock_power.txt]] \n] {
  if {[regexp {^(Sequential|Clock)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
    dict set group_power $group $total
  }
}
if {[dict size $group_power] != 2} {
  error "report_power gave no Sequential or Clock line"
}
set handle [open $reports/${stage}_clock_power.txt a]
puts $handle ""
puts $handle [format "at the workload's gate shares (%d cells below %d gates): clock %.3f mW, sequential %.3f mW" \
  [expr {[dict size $gated_cells] - [dict size $gate_shares]}] [dict size $gate_shares] \
  [expr {([dict get $group_power Clock] - $saved_clock) * 1e3}] [expr {([dict get $group_power Sequential] - $saved_sequential) * 1e3}]]
close $handle
puts [read [open $reports/${stage}_clock_power.txt]]
