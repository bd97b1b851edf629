# Placement of yeppoon_chip with its scan chains
source flow/settings.tcl
source flow/procs.tcl
set out $::env(FLOW_DIR)
set reports $out/reports
set_thread_count $threads

load_stage $out/2_3_pdn.odb
set_routing_layers -signal [join $signal_layers -]

# Capture registers at their macro's data pins
# Requirement 6 wants every A_DOUT bit on its capture register's D pin with
# nothing between. Left to the placer, 43 of the 432 capture registers of run
# closure_clean went 240 to 530 um from their pins, after the logic that they
# feed, and repair put long-wire repeaters on those nets. Each capture
# register is therefore put in front of its A_DOUT pin, in the first two rows
# outside the macro's halo (even bits in the nearer row, odd bits in the
# next, since the pins stand 12 um apart and a scan register is 17 um wide),
# and held there through global placement. The detailed placer may then
# shift it to a free site. Its D net is kept out of every repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set site_dbu [expr {round($site_width * $dbu)}]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set row_orient($row_y) [$row getOrient]
  if {![info exists row_start($row_y)] || $row_x < $row_start($row_y)} {
    set row_start($row_y) $row_x
  }
}
set row_ys [lsort -integer [array names row_orient]]
set row_dbu [expr {round($row_height * $dbu)}]
proc capture_rows {macro} {
  set box [$macro getBBox]
  set candidates {}
  if {[$macro getOrient] in {R0 MY}} {
    # Pins on the bottom edge: the two rows just below the halo
    foreach y [lreverse $::row_ys] {
      if {$y + $::row_dbu <= [$box yMin] - $::halo} { lappend candidates $y }
    }
  } else {
    foreach y $::row_ys {
      if {$y >= [$box yMax] + $::halo} { lappend candidates $y }
    }
  }
  if {[llength $candidates] < 2} {
    error "placement: no two rows in front of [$macro getName]"
  }
  lrange $candidates 0 1
}
set anchored {}
set read_nets {}
foreach inst [$block getInsts] {
  if {![string match *.u_port.rdata* [$inst getName]]} continue
  set net [[$inst findITerm D] getNet]
  set pin "NULL"
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [string match A_DOUT* [[$iterm getMTerm] getName]]} {
      set pin $iterm
    }
  }
  if {$pin eq "NULL" || [llength [$net getITerms]] != 2} {
    error "placement: [$inst getName] does not take one A_DOUT pin alone on its D net [$net getName]"
  }
  regexp {\[(\d+)\]} [[$pin getMTerm] getName] -> bit
  set macro [$pin getInst]
  set y [lindex [capture_rows $macro] [expr {$bit % 2}]]
  set pin_box [$pin getBBox]
  set width [[$inst getMaster] getWidth]
  set x [expr {([$pin_box xMin] + [$pin_box xMax] - $width) / 2}]
  set x [expr {$row_start($y) + ($x - $row_start($y)) / $site_dbu * $site_dbu}]
  $inst setOrient $row_orient($y)
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend anchored $inst
  lappend read_nets $net
}
set read_pins 0
foreach macro [macro_instances] {
  foreach iterm [$macro getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      incr read_pins
    }
  }
}
if {[llength $anchored] != $read_pins} {
  error "placement: [llength $anchored] capture registers for $read_pins connected A_DOUT pins"
}
puts "capture registers: [llength $anchored] placed at their A_DOUT pins"

# Global placement
set_placement_padding -global -left $cell_padding -right $cell_padding
global_placement -density $place_density
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}
foreach net $read_nets {
  $net setDoNotTouch 1
}

# Scan chains by location, then their supplies
source flow/scan_chains.tcl
global_connect

# Output stage beside its pads
# The output bus pads drive 10 pF, and a pad's delay grows by about 1 ns when
# its input slews at 1.3 ns instead of 0.1 ns. The cells in front of each
# pad (the test-mode pin mux and the output register, or the out_clk divider)
# are moved next to it before repair, so the data pads get the same sharp
# edges as the out_clk pad and their delays track it.
set core [$block getCoreArea]
set stage_x [expr {[$core xMax] - round($output_stage_inset * $dbu)}]
set macro_boxes [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getBBox
}]
# A buffer between a pad's input and the net that drove it
proc add_pad_driver {pad x y} {
  set block [ord::get_db_block]
  set c2p [$pad findITerm c2p]
  set net [$c2p getNet]
  set driver_name [string map {u_pad_ pad_driver_} [$pad getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::pad_driver_cell] $driver_name]
  set driven [odb::dbNet_create $block ${driver_name}_x]
  $c2p disconnect
  $c2p connect $driven
  [$buffer findITerm X] connect $driven
  [$buffer findITerm A] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $driver_name
}

# The input of an output-stage cell that leads back to the output register:
# one that the register drives directly or through an inverter, or else one
# whose only load is this cell and whose gate the register drives. The pin
# mux in front of a data pad can be two gates (nor2 and a21oi), and the
# first of them, left in the core, drove some 500 um of wire to the second
# at 0.9 ns of slew (run v1_7's first build at global route). In front of
# out_pipe_id the register drives an inverter into an o21ai.
proc register_net {net} {
  set source [driver_of $net]
  if {$source eq "NULL"} { return 0 }
  set inst [$source getInst]
  if {[string match $::output_stage_registers [$inst getName]]} { return 1 }
  if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} { return 0 }
  set source [driver_of [[$inst findITerm A] getNet]]
  expr {$source ne "NULL" && [string match $::output_stage_registers [[$source getInst] getName]]}
}
proc single_load {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  expr {$loads == 1 && [llength [$net getBTerms]] == 0}
}
proc driven_by_register {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [register_net [$iterm getNet]]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc stage_input {inst} {
  set net [driven_by_register $inst]
  if {$net ne "NULL"} { return $net }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![single_load [$iterm getNet]]} continue
    set source [driver_of [$iterm getNet]]
    if {$source eq "NULL" || [[$source getInst] findITerm $::scan_data_pin] ne "NULL"} continue
    if {[driven_by_register [$source getInst]] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

set moved 0
set pad_drivers {}
foreach pad [$block getInsts] {
  if {![string match $output_stage_pads [$pad getName]] || [$pad findITerm c2p] eq "NULL"} continue
  set box [$pad getBBox]
  set stage_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach macro $macro_boxes {
    set margin [expr {round($macro_halo * $dbu)}]
    if {$stage_x >= [$macro xMin] - $margin && $stage_y >= [$macro yMin] - $margin && $stage_y <= [$macro yMax] + $margin} {
      set stage_y [expr {[$macro yMax] + 2 * $margin}]
    }
  }

  # A strong driver right at the pad input, since the pin mux cells in front
  # of the pads are single-drive gates
  set net [[$pad findITerm c2p] getNet]
  lappend pad_drivers [add_pad_driver $pad $stage_x $stage_y]

  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    $inst setLocation $stage_x $stage_y
    $inst setPlacementStatus PLACED
    incr moved
    if {[$inst findITerm $scan_data_pin] ne "NULL"} break
    set net [stage_input $inst]
  }
}

# The other output pads (spi_miso, irq and the BIST flags) get the same
# strong driver just inside the core, out of any macro's halo
set margin [expr {round($macro_halo * $dbu)}]
set inset [expr {round($output_stage_inset * $dbu)}]
foreach pad [$block getInsts] {
  if {[string match $output_stage_pads [$pad getName]] || ![string match sg13g2_IOPadOut* [[$pad getMaster] getName]]} continue
  set box [$pad getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y < [$core yMin]} {
    set side south
    set y [expr {[$core yMin] + $inset}]
  } elseif {$y > [$core yMax]} {
    set side north
    set y [expr {[$core yMax] - $inset}]
  } elseif {$x < [$core xMin]} {
    set side west
    set x [expr {[$core xMin] + $inset}]
  } else {
    set side east
    set x [expr {[$core xMax] - $inset}]
  }
  foreach macro $macro_boxes {
    if {$x < [$macro xMin] - $margin || $x > [$macro xMax] + $margin || $y < [$macro yMin] - $margin || $y > [$macro yMax] + $margin} continue
    switch $side {
      south { set y [expr {[$macro yMax] + 2 * $margin}] }
      north { set y [expr {[$macro yMin] - 2 * $margin}] }
      west { set x [expr {[$macro xMax] + 2 * $margin}] }
      east { set x [expr {[$macro xMin] - 2 * $margin}] }
    }
  }
  lappend pad_drivers [add_pad_driver $pad $x $y]
}
puts "output stage: $moved cells moved beside their pads, [llength $pad_drivers] pad drivers"

# A pad driver's input can also feed logic deep in the core: the out_clk
# register drives the formatter's slot logic some 470 um away. Repair then
# tried to buffer in front of every load of that net, the dont-touch pad
# driver included, and stopped (RSZ-3006, run v1_7's first start). Those
# loads get a buffer of their own beside the register, so that the
# register's net holds only the two buffers and the long net holds no
# dont-touch pin.
set pad_branch_cell sg13g2_buf_4
set branches 0
foreach driver_name $pad_drivers {
  set driver [$block findInst $driver_name]
  set net [[$driver findITerm A] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $driver && [$iterm isInputSignal]} {
      lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {![llength $loads]} continue
  if {"NULL" in $loads} {
    error "a load of [$net getName] is not in the timing graph"
  }
  lassign [[driver_of $net] getAvgXY] found x y
  set name [string map {pad_driver_ pad_branch_} $driver_name]
  insert_buffer -buffer_cell $pad_branch_cell -net [sta::find_net [$net getName]] -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
  puts "output stage: [$net getName] buffered by $name for [llength $loads] core loads"
  incr branches
}
puts "output stage: $branches pad nets with core loads"
global_connect
set_dont_touch [get_cells $pad_drivers]

# Slew, capacitance and fanout. repair_design leaves a net under case
# analysis alone, and test_mode fans out to every clock mux, clock gate and
# test pin mux, so its case analysis is lifted while the nets are repaired.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

# Legal placement
detailed_placement
estimate_parasitics -placement

# Setup repair can string long chains of rebuffer cells onto a side path and
# then fail on it. Those chains are taken out again and their paths repaired
# by sizing alone. remove_buffers strips every buffer when given no names.
repair_timing -setup -skip_last_gasp
set chained {}
foreach inst [get_cells -quiet rebuffer*] {
  set input_net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
  set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $input_net -filter "direction == output"]]
  if {$driver ne "" && [string match rebuffer* [get_name $driver]]} {
    lappend chained [get_name $inst]
  }
}
puts "rebuffer cells in chains: [llength $chained]"
if {[llength $chained]} {
  remove_buffers {*}$chained
  repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap"
}

# Legal placement of the repaired netlist
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# The placed design must be whole and constrained before anything is timed
fail_on_floating_supply
fail_on_broken_grid
fail_on_illegal_macros
fail_unless_constrained $reports/3_place_check_setup.txt

estimate_parasitics -placement
write_timing_reports $reports/3_place
report_design_area
puts [read [open $reports/3_place_summary.txt]]

write_db $out/3_place.odb

# Picture: instance boxes by kind, the keep-out and the top-metal straps
set handle [open $out/3_place_boxes.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  switch -glob $master {
    RM_* { set kind macro }
    sg13g2_IOPad* - sg13g2_Corner - bondpad* { set kind pad }
    sg13g2_Filler* { continue }
    sg13g2_sdf* - sg13g2_dll* { set kind scan }
    default { set kind cell }
  }
  set box [$inst getBBox]
  puts $handle "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
puts $handle "keepout [keepout_box]"
foreach name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || ![string match TopMetal* [[$box getTechLayer] getName]]} continue
      puts $handle "strap [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $handle
exec klayout -zz -r flow/layout_image.py -rd boxes=$out/3_place_boxes.txt -rd png=$out/3_place.png 2>@1
