# Flow settings of yeppoon_chip, by stage

set design_top yeppoon_chip
set threads 8

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set pad_lefs [list $platform_dir/lef/sg13g2_io.lef $platform_dir/lef/bondpad_70x70.lef]
set macro_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
}
set macro_lefs [lmap master $macro_masters { string cat $sram_dir/lef/$master.lef }]

# The flow times the slow corner only until hold is repaired after the tree.
set corner slow_1p08V_125C
set cell_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set pad_libs [list $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set macro_libs [lmap master $macro_masters { string cat $sram_dir/lib/${master}_slow_1p08V_125C.lib }]
set rc_script $platform_dir/setRC.tcl
set layer_rc_file flow/layer_rc.tcl

set flow_sdc constraints/yeppoon_flow.sdc

# Synthesis
set clock_period_ps 8696
set abc_script flow/abc_delay.script
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set pass_buffer {sg13g2_buf_1 A X}
set dont_use {
  sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
}
set kept_cells {sg13g2_IOPad* RM_IHPSG13_*}
set kept_instances {scan_port/u_tail}

# Floorplan
# The routed design must sit at 52%. With the sized clock tree and the clock
# gates, run v1_4 routed 1.186 times the synthesized cell area and 1.103
# times the placed, so the core is sized for 19% growth and the placed
# design is held to the routed target with 10%. The die of run record
# freeze is fixed, the core height follows from the pad rows, and the core
# width from the cell area. ring_margin is the least ring depth.
set target_utilization 0.52
set area_growth 1.19
set route_growth 1.10
set core_height 1550.0
set die_width 2824.80
set ring_margin 360.0
set site CoreSite
set site_width 0.48
set row_height 3.78
set track_pitch_x 0.48
set track_pitch_y 0.42
set macro_halo 10.0
set macro_gap 3.78
set channel_shares {a 140 s 260 b 140}
set min_channel 100.0
set fmap_gap 20.0
set keepout_size 250.0
set keepout_row_margin 1.0

# Pad ring
set io_length 180.0
set io_width 80.0
set bondpad bondpad_70x70
set bondpad_size 70.0
set sealring_offset 70.0
set pad_pitch 85.0
set io_fillers {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# Pad groups along each side, listed west to east or south to north, each
# centred on an anchor that the floorplan computes from the core box.
set pad_groups {
  west {
    channel_a {ts0_clk ts0_data ts0_valid ts0_sync ts1_clk ts1_data ts1_valid ts1_sync}
    upper_half {iovss_w iovdd_w vss_w vdd_w}
  }
  north {
    west_half {vdd_n vss_n}
    q3_east_end {ts2_clk ts2_data ts2_valid ts2_sync ts3_clk ts3_data ts3_valid ts3_sync}
    east_of_streams {pps frame_tick irq bist_done bist_fail}
    keepout {iovdd_n iovss_n}
  }
  east {
    middle_below_keepout {
      out_ready out_pipe_id1 out_pipe_id0 out_data0 out_data1 out_data2 out_data3
      out_clk out_data4 out_data5 out_data6 out_data7 out_valid out_frame_start out_sig_strobe
    }
    keepout {vss_e vdd_e iovss_e iovdd_e}
  }
  south {
    west_quarter {iovdd_s iovss_s spi_sck spi_cs_n spi_mosi spi_miso}
    middle {vdd_s clk_core vss_s}
    east_quarter {rst_n test_mode scan_en}
  }
}

# Macros by instance pattern: master, orientation and the place it takes
set macro_plan {
  u_core.u_q0.*u_macro    RM_IHPSG13_1P_512x64_c2_bm_bist MX west_bottom
  u_core.u_q1.*u_macro    RM_IHPSG13_1P_512x64_c2_bm_bist R0 above_channel_a
  u_core.u_hist.*u_macro  RM_IHPSG13_1P_256x64_c2_bm_bist MX back_of_q1
  u_core.u_desc.*u_macro  RM_IHPSG13_1P_256x48_c2_bm_bist R0 above_channel_s
  u_core.u_q2.*u_macro    RM_IHPSG13_1P_512x64_c2_bm_bist MX back_of_desc
  u_core.u_q3.*u_macro    RM_IHPSG13_1P_512x64_c2_bm_bist R0 west_top
  u_core.u_fmap1.*u_macro RM_IHPSG13_1P_512x32_c2_bm_bist MX east_bottom
  u_core.u_fmap0.*u_macro RM_IHPSG13_1P_512x32_c2_bm_bist MX west_of_fmap1
}

# Power grid
set supply_pin_patterns {
  VDD {^VDD$ ^VDD!$ ^VDDARRAY!$ ^vdd$}
  VSS {^VSS$ ^VSS!$ ^vss$}
  IOVDD {^iovdd$}
  IOVSS {^iovss$}
}
# The two ring halves are wider than 5 um and run far beside each other, so
# they stand at the kit's 5 um space for such TopMetal2 lines (rule TM2.bR),
# not at the 2 um of narrow lines.
set ring_width 10.0
set ring_spacing 5.0
set ring_offset 4.5
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set rail_width 0.44
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# Placement and routing layers
set signal_layers {Metal2 Metal5}
set place_density 0.55
set cell_padding 1

# Scan
set scan_chains 4
set scan_in_pins {u_pad_ts0_data/p2c u_pad_ts1_data/p2c u_pad_ts2_data/p2c u_pad_ts3_data/p2c}
set scan_out_pins {u_core.u_scan0.u_tail/A u_core.u_scan1.u_tail/A u_core.u_scan2.u_tail/A u_core.u_scan3.u_tail/A}
set scan_enable_pin u_pad_scan_en/p2c
set scan_data_pin SCD
set scan_enable_pin_name SCE
set scan_out_pin Q
set scan_balance 0.05
set scan_strip 60.0

# Output stage: cells in front of the east bus pads are placed this far
# inside the core edge, level with their pad
set output_stage_pads u_pad_out_*
set output_stage_registers u_core.u_format.*
set output_stage_inset 15.0
set pad_driver_cell sg13g2_buf_8
set lockup_cell sg13g2_dllrq_1
set no_chain_end *stage1_reg*

# Placed setup target: within 5% of the 8.696 ns period
set setup_target_ns -0.43
