# Scan shift and capture of yeppoon_chip, every domain on clk_core at 25 MHz
set core_period 40.0
source [file join [file dirname [info script]] yeppoon_clocks.sdc]

# test_mode puts the stream and SPI domains on clk_core. scan_en is timed as
# an input because capture cycles run with it low.
set_case_analysis 1 [get_ports test_mode]

# Every other pin against clk_core: 10 and 30 ns in, 0 and 10 ns out
set timed_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk_core ts0_clk ts1_clk ts2_clk ts3_clk spi_sck test_mode}} {
    lappend timed_inputs $port
  }
}
set_input_delay -clock clk_core -min 10.0 $timed_inputs
set_input_delay -clock clk_core -max 30.0 $timed_inputs
set_output_delay -clock clk_core -min 0.0 [all_outputs]
set_output_delay -clock clk_core -max 10.0 [all_outputs]

# rst_n and spi_cs_n reach the falling-edge spi_miso register only through
# its clear. The shift protocol lets them change only while clk_core is low
# and at least 10 ns before it rises, so the clear is first met by the
# falling edge after that rising edge. Recovery is checked there and removal
# stays at the default edge. The scan shift simulation asserts the protocol.
set_multicycle_path -setup 2 -from [get_ports {rst_n spi_cs_n}] -fall_to [get_clocks clk_core]
set_multicycle_path -hold 1 -from [get_ports {rst_n spi_cs_n}] -fall_to [get_clocks clk_core]

# scan_en reaches the same register through the reset bypass (RESET_B) and
# through its scan mux (SCE). It follows the same protocol, so its setup and
# recovery move to the falling edge after the next rising edge too.
set_multicycle_path -setup 2 -from [get_ports scan_en] -fall_to [get_clocks clk_core]
set_multicycle_path -hold 1 -from [get_ports scan_en] -fall_to [get_clocks clk_core]
