# Clock leaves, filler cells and final views of yeppoon_chip
source flow/settings.tcl
source flow/procs.tcl
set out $::env(FLOW_DIR)
set reports $out/reports
set_thread_count $threads

# Typical corner on the ECO's extraction, where sign-off holds clock pins
# to 150 ps
read_lef $tech_lef
read_lef $cell_lef
foreach lef [concat $pad_lefs $macro_lefs] {
  read_lef $lef
}
set typ_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach master $macro_masters {
  lappend typ_libs $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
foreach lib $typ_libs {
  read_liberty $lib
}
read_db $out/5_3_eco.odb
set_dont_use [get_lib_cells -quiet $dont_use]
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_layer_parasitics {}
read_spef $out/5_3_eco.spef

# Clock leaves
# A gated branch's leaf net can span registers of its gate that lie far
# apart. In run v1_6 the leaf of u_sched.done_clk ran from x = 474 um to
# 1,481 um, and sign-off read 153.6 ps at u_sched.alloc_cycles[2]/CLK, its
# far end. Register clock pins over 140 ps here get a buffer of their own
# placed at their centre, fed from the same leaf net. Only the new buffer
# may move at legalisation, decap cells beside it are removed first, and
# the two nets are routed again.
set leaf_slew_limit 0.140
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $reports/6_clock_leaves.txt w]
set over_pins {}
foreach clock {clk_core ts0_clk ts1_clk ts2_clk ts3_clk spi_sck} {
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $leaf_slew_limit} {
      lappend over_pins [sta::sta_to_db_pin $pin]
      puts $handle [format "clock pin %s: %.1f ps" [get_full_name $pin] [expr {$slew * 1000.0}]]
    }
  }
}
set over_nets {}
foreach iterm $over_pins {
  set net [$iterm getNet]
  lappend pins_of([$net getName]) $iterm
  if {[$net getName] ni $over_nets} {
    lappend over_nets [$net getName]
  }
}
puts $handle "leaf nets split: [llength $over_nets]"

# Drivers over their capacitance limit
# The fourth ECO round reroutes the nets that it touched and is judged on
# its own extraction afterwards, with no repair following. In run v1_8 that
# left a capture register's read net, which repair leaves alone, at
# 311.5 fF against 300 at the slow corner (u_q3's rdata[10]). A driver over
# its limit on the slow extraction (capacitance 1.12 times, as at sign-off)
# takes the next drive strength of its cell, as in the ECO rounds, and is
# placed and routed again with the clock leaves' buffers. The limits are
# those of the typical Liberty, which for the kit's cells equal the slow
# corner's.
read_spef $out/5_3_eco_slow.spef
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set cap_report [sta::redirect_string_end]
read_spef $out/5_3_eco.spef
set upsize_cells {}
foreach line [split $cap_report \n] {
  if {![string match *VIOLATED* $line]} continue
  set pin [lindex $line 0]
  if {[string match u_pad_*/pad $pin]} continue
  set pin_object [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
  if {[llength $pin_object] != 1} {
    error "finish: cannot find the pin $pin of the capacitance report"
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin_object]]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_)(\d+)$} $master -> stem strength]} {
    error "finish: $pin is over its capacitance limit and $master has no drive strength"
  }
  set stronger [[ord::get_db] findMaster $stem[expr {$strength * 2}]]
  if {$stronger eq "NULL"} {
    error "finish: $pin is over its capacitance limit and $master has no stronger variant"
  }
  lappend upsize_cells [list $inst $stronger]
  puts $handle [format "capacitance %s: %s, %s -> %s" $pin [lindex $line 2] $master [$stronger getName]]
}
puts $handle "drivers upsized: [llength $upsize_cells]"

if {[llength $over_nets] || [llength $upsize_cells]} {
  set route_layers [join $signal_layers -]
  set_routing_layers -signal $route_layers -clock $route_layers
  global_route -start_incremental
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  set new_cells {}
  set index 0
  foreach name $over_nets {
    set net [$block findNet $name]
    set sum_x 0
    set sum_y 0
    foreach iterm $pins_of($name) {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $pins_of($name)]
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set buffer [odb::dbInst_create $block $buffer_master clock_leaf_buf_$index]
    set leaf [odb::dbNet_create $block clock_leaf_net_$index]
    $leaf setSigType CLOCK
    foreach iterm $pins_of($name) {
      $iterm disconnect
      $iterm connect $leaf
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    lappend touched $net $leaf
    puts $handle [format "%s: %d pins to %s at (%.1f, %.1f) um" $name $count [$buffer getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

    # Decap cells within 10 um and two rows of the buffer
    set reach [expr {10 * $dbu}]
    foreach inst [$block getInsts] {
      if {![string match sg13g2_decap* [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] dx dy
      if {abs($dx - $x) <= $reach && abs($dy - $y) <= 2 * $reach} {
        odb::dbInst_destroy $inst
      }
    }
    incr index
  }
  foreach pair $upsize_cells {
    lassign $pair inst stronger
    $inst swapMaster $stronger
    lappend new_cells $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched $net
      }
    }
    lassign [$inst getLocation] x y
    set reach [expr {10 * $dbu}]
    foreach decap [$block getInsts] {
      if {![string match sg13g2_decap* [[$decap getMaster] getName]]} continue
      lassign [$decap getLocation] dx dy
      if {abs($dx - $x) <= 2 * $reach && abs($dy - $y) <= 2 * $reach} {
        odb::dbInst_destroy $decap
      }
    }
  }
  global_connect

  set locked {}
  foreach inst [$block getInsts] {
    if {$inst in $new_cells || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  # Padding for the new buffer only. Nine cells of the ECO rounds (diodes,
  # hold and fanout buffers) in run v1_6 stand closer than that, and the
  # placement check below would fail on them.
  set_placement_padding -global -left $cell_padding -right $cell_padding
  detailed_placement -max_displacement {60 20}
  set_placement_padding -global -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts $handle [format "%s placed at (%.1f, %.1f) um" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }

  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set route_args [list -output_drc $reports/6_finish_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route {*}$route_args
  }
  global_connect
}
close $handle
puts [read [open $reports/6_clock_leaves.txt]]

# Plain filler cells only: the kit's decap cells break M1.b beside routed wires
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
check_placement -verbose
global_connect
fail_on_floating_supply

# The keep-out in um, for the fill of the GDS
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set handle [open $out/6_final.keepout w]
puts $handle [lmap value [keepout_box] { expr {double($value) / $dbu} }]
close $handle

report_design_area
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells $fillers $out/6_final.v

# The final extraction, for the clock reports, the final checks and the views
extract_corners $out/6_final
