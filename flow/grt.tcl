# Global route of yeppoon_chip with antenna and timing repair
source flow/settings.tcl
source flow/procs.tcl
set out $::env(FLOW_DIR)
set reports $out/reports
set_thread_count $threads

# Slow and fast corners, with the macros' views in both
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $macro_masters {
  lappend fast_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
define_corners slow fast
foreach lib [concat $cell_libs $pad_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $out/4_cts.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_layer_parasitics {slow fast}
set_dont_use [lsearch -all -inline -not -glob $dont_use sg13g2_dlygate*]

# Signal and clock layers end at Metal5. Metal2 and Metal3 carry most of the
# pin access, so they get the largest adjustments, which keeps the detailed
# router's work short.
set route_layers [join $signal_layers -]
set_routing_layers -signal $route_layers -clock $route_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Overflow is counted from the congestion report, so routing goes on past it
# and the stage fails at the end with the figures written.
proc congested_gcells {report} {
  if {![file exists $report]} {
    return 0
  }
  llength [regexp -all -inline -line {congestion} [read [open $report]]]
}

# Each signal port has two abutting pin shapes on its bond pad, which the
# router refuses (DRT-0302), so they are merged into one pin.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] < 2} continue
  set boxes {}
  set area 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set area [expr {$area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    }
  }
  set layers [lsort -unique [lmap box $boxes { lindex $box 0 }]]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 2 }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 4 }]]
  if {[llength $layers] != 1 || $area != double($x1 - $x0) * ($y1 - $y0)} {
    error "the pins of port [$bterm getName] do not form one rectangle"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [lindex $layers 0] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
}

set_placement_padding -global -left $cell_padding -right $cell_padding
pin_access
global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $reports/5_1_grt_congestion.rpt

# Electrical repair on route parasitics
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# Setup and hold repair at both corners
estimate_parasitics -global_routing
repair_timing -hold_margin 0.05
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports/5_1_grt_congestion_repair.rpt

# Antennas, by the technology LEF's rules
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $reports/5_1_grt_antennas.txt
global_connect
fail_on_floating_supply

# Reports
estimate_parasitics -global_routing
set congested [congested_gcells $reports/5_1_grt_congestion_repair.rpt]
set handle [open $reports/5_1_grt_summary.txt w]
puts $handle "congested_gcells $congested"
foreach corner {slow fast} {
  puts $handle [format "%-5s setup_wns_ns %7.3f setup_tns_ns %9.3f hold_wns_ns %7.3f hold_tns_ns %9.3f" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
close $handle
puts [read [open $reports/5_1_grt_summary.txt]]
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/5_1_grt_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/5_1_grt_hold_fast.txt
report_checks -path_delay min -scenes slow -group_path_count 10 -digits 3 > $reports/5_1_grt_hold_slow.txt
report_clock_skew -setup > $reports/5_1_grt_skew.txt
report_design_area

if {$congested > 0} {
  write_db $out/5_1_grt_congested.odb
  error "global route leaves $congested congested gcells, see $reports/5_1_grt_congestion_repair.rpt"
}
write_db $out/5_1_grt.odb
