# Detailed route of yeppoon_chip
source flow/settings.tcl
source flow/procs.tcl
set out $::env(FLOW_DIR)
set reports $out/reports

# The router's result depends on its thread count, so it is pinned
set_thread_count 8

load_stage $out/5_1_grt.odb
set_propagated_clock [all_clocks]

# Decap cells go in before detailed routing, since placed after it they
# break M1.b beside the routed wires. The capacitances are counted in
# decap_4 cells, so the target is a budget of row space. Half the free space
# (90000) left the timing ECO's legaliser no room (DPL-0036), so the budget
# is a third. By the density of the full budget (GatPoly 16.5%) this should
# keep GatPoly above its 15% minimum, which the next full run must confirm.
analyze_power_grid -net VDD
insert_decap -target_cap 60000 -cells {sg13g2_decap_8 2 sg13g2_decap_4 1} -net VDD
global_connect

set route_layers [join $signal_layers -]
set_routing_layers -signal $route_layers -clock $route_layers
set route_args [list -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

# Antennas left after routing get diodes and the nets are routed again
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/5_2_route_antennas.txt
global_connect
fail_on_floating_supply

report_design_area
write_db $out/5_2_route.odb

# Markers left by the router are judged by sign-off's routing check, and
# the ECO stage may still mend them, so they stop nothing here.
set markers [llength [regexp -all -inline -line {violation type} [read [open $reports/5_2_route_drc.rpt]]]]

# Slow-corner setup on the flow's own extraction, with the slow corner's
# capacitance. Extraction drops the router's patches, so it comes after the
# database is written.
extract_corners $out/5_2_route
read_spef $out/5_2_route_slow.spef
set handle [open $reports/5_2_route_summary.txt w]
puts $handle "router_violations $markers"
puts $handle [format "slow setup_wns_ns %7.3f setup_tns_ns %9.3f hold_wns_ns %7.3f" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
close $handle
puts [read [open $reports/5_2_route_summary.txt]]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/5_2_route_setup.txt
