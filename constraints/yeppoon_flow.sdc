# Constraints that the flow repairs to: the functional mode with scan_en free
set core_period 8.696
source [file join [file dirname [info script]] yeppoon_clocks.sdc]

create_generated_clock -name out_clk -source [get_ports clk_core] -divide_by 2 [get_ports out_clk]
set_clock_uncertainty -setup 0.26 [get_clocks out_clk]
set_clock_uncertainty -hold 0.05 [get_clocks out_clk]

# Before the clock tree exists clk_core is ideal, and a generated clock on
# it gets no latency for its divider and pad, which the data still has. Until
# then out_clk takes the divider's 0.4 ns and the pad's 4.1 ns into 10 pF at
# the slow corner as ideal latency.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency 4.5 [get_clocks out_clk]
}

# test_mode stays low so that the clock muxes and test pin muxes take their
# functional inputs. scan_en is left free and timed to clk_core, so the
# shift paths through the scan flops get their hold repair too.
set_case_analysis 0 [get_ports test_mode]
set_input_delay -clock clk_core -min 2.0 [get_ports scan_en]
set_input_delay -clock clk_core -max 2.0 [get_ports scan_en]

# Shift runs every domain on clk_core at 40 ns, which the shift mode times.
# Here the stream and SPI registers run on their own clocks, so scan_en has
# no setup path into them.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks {ts0_clk ts1_clk ts2_clk ts3_clk spi_sck}]

source [file join [file dirname [info script]] yeppoon_ports.sdc]
source [file join [file dirname [info script]] yeppoon_async.sdc]

# Clock pins may see 150 ps of slew at the typical corner at sign-off, and
# the flow times the slow corner. On run closure_eco the worst clock pin, at
# the end of a long wire, read 283 ps at slow and 236 ps at typical, so the
# flow's limit is 1.2 times the typical one.
set_max_transition -clock_path 0.18 [all_clocks]
