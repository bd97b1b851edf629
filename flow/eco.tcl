# One round of the electrical and timing ECO on the routed yeppoon_chip, on
# its own extraction. ECO_IN names the routed database and its extraction
# (ECO_IN.odb, ECO_IN_slow.spef, ECO_IN_fast.spef), ECO_OUT the result, which
# is extracted again at the end for the next round.
source flow/settings.tcl
source flow/procs.tcl
source flow/macro_antennas.tcl
set out $::env(FLOW_DIR)
set reports $out/reports
set eco_in $out/$::env(ECO_IN)
set eco_out $out/$::env(ECO_OUT)
set tag $::env(ECO_OUT)

# ECO_MODE shift times the round by the shift mode's own constraints, where
# scan_en reaches every RESET_B through the reset bypass and spi_miso's pad
# has 10 ns, paths that the flow's constraints never see
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
if {$eco_mode eq "shift"} {
  set flow_sdc constraints/yeppoon_shift.sdc
}
set_thread_count 8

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
read_db $eco_in.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_layer_parasitics {slow fast}
set_dont_use [lsearch -all -inline -not -glob $dont_use sg13g2_dlygate*]
set route_layers [join $signal_layers -]
set_routing_layers -signal $route_layers -clock $route_layers

# Nets that the repair creates or changes have no extracted parasitics, and
# without an estimate they count as bare pins, so a new buffer can be left
# driving several hundred fF of routed wire. Placement estimates are made
# first for those nets to fall back on, and the extraction then replaces
# them on every routed net.
estimate_parasitics -placement
read_corner_spefs $eco_in

# In shift and bist the stream and SPI domains run on clk_core, so their
# crossings into the core domain become paths with hold checks that func
# never sees (the u_rx1 FIFO's Gray pointer missed by 0.049 ns at the fast
# corner in run trial_signoff). They are timed with test_mode held high.
proc test_hold_slack {} {
  if {$::eco_mode eq "shift"} {
    return [sta::worst_slack -min -scene fast]
  }
  set_case_analysis 1 [get_ports test_mode]
  set slack [sta::worst_slack -min -scene fast]
  set_case_analysis 0 [get_ports test_mode]
  return $slack
}

proc slack_line {} {
  set fields {}
  foreach corner {slow fast} {
    lappend fields [format "%s setup %.3f hold %.3f" $corner [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
  lappend fields [format "test-mode fast hold %.3f" [test_hold_slack]]
  join $fields ", "
}

# Pins over the kit's slew, capacitance and fanout limits. The output pads
# drive the 10 pF board load, beyond their Liberty limits but inside their
# delay tables, so their own pins are not counted.
proc electrical_line {} {
  set fields {}
  foreach check {max_slew max_capacitance max_fanout} {
    sta::redirect_string_begin
    report_check_types -$check -violators
    set count 0
    foreach line [split [sta::redirect_string_end] \n] {
      if {[string match *VIOLATED* $line] && ![string match u_pad_*/pad [lindex $line 0]]} {
        incr count
      }
    }
    lappend fields "$check $count"
  }
  join $fields ", "
}

proc has_violations {} {
  foreach corner {slow fast} {
    if {[sta::worst_slack -max -scene $corner] < 0 || [sta::worst_slack -min -scene $corner] < 0} {
      return 1
    }
  }
  if {[test_hold_slack] < 0} {
    return 1
  }
  expr {[regexp -all { [1-9]} [electrical_line]] > 0}
}

# The forwarded out_clk mixes the corners' latencies in one session, so the
# output bus's hold is left to sign-off, which loads one corner at a time.
set_false_path -hold -to [get_ports {out_data* out_valid out_frame_start out_pipe_id* out_sig_strobe}]

# The pins of a report_check_types check's violators, less the pads' own
proc violating_pins {check} {
  sta::redirect_string_begin
  report_check_types -$check -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    set pin [lindex $line 0]
    if {[string match u_pad_*/pad $pin]} continue
    set pin_object [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    if {[llength $pin_object] != 1} {
      error "ECO: cannot find the pin $pin of the $check report"
    }
    lappend pins $pin_object
  }
  return $pins
}

# repair_design judges a net on the extraction but buffers it on its own
# estimate, which put the capture registers' long read nets under the
# limit, and 11 of them stayed at 318 fF against 300 after two rounds in
# run closure_eco. A driver still over its capacitance limit takes the next
# drive strength of its cell, whose limit in the kit's Liberty is twice as
# high (0.3 pF for sg13g2_sdfrbpq_1, 0.6 pF for sg13g2_sdfrbpq_2). Run
# capture_anchor went without this step and kept nine misses after its
# second round: seven capture registers at 0.30 to 0.31 pF and two buffers
# at 0.62 and 0.63 pF against 0.60.
proc upsize_overloaded_drivers {} {
  set upsized 0
  foreach pin_object [violating_pins max_capacitance] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin_object]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)(\d+)$} $master -> stem strength]} continue
    set stronger [[ord::get_db] findMaster $stem[expr {$strength * 2}]]
    if {$stronger eq "NULL"} continue
    $inst swapMaster $stronger
    incr upsized
  }
  puts "ECO: $upsized drivers over their capacitance limit upsized"
}

# A driver over its slew or capacitance limit whose cell has no stronger
# variant in the kit gets a buffer beside it that takes all its loads. In
# run v1_0 three such nets (two sg13g2_a22oi_1 and an sg13g2_o21ai_1) were
# routed around u_q3 to reach logic inside the channel between u_q2 and
# u_q3, 2.1 mm of wire for 350 um between the pins, and kept 330 to 466 fF
# against 300 and slews up to 5.98 ns against 2.51 through every round:
# repair_design judges them on the extraction but buffers by its estimate
# of the straight route, which needs no buffer, and the upsizing finds no
# larger cell. The buffer's limit (1.2 pF for sg13g2_buf_4) covers such a
# detour. Nets held out of repair (the capture registers' read nets),
# clock nets and nets driven by a macro or a pad are left alone.
set overload_buffer sg13g2_buf_4
# The kit's fanout limit
set max_fanout 8
#
# A macro input over its slew limit gets the same buffer whatever its
# driver. In run v1_8 u_q0's A_MEN stayed at 0.60 to 0.62 ns against 0.595
# from the second round on, and u_desc's at 0.63 in run v1_7: the driver,
# an sg13g2_nor2_1 beside the macro with 13 fF and 0.2 kOhm of wire, passes
# on the edges of its own inputs (1.87 ns from a placement fanout buffer),
# which the next drive strength would not take out, while a buffer gives
# the pin an edge of its own.
proc buffer_overloaded_drivers {} {
  set nets {}
  set macro_slew_nets {}
  foreach check {max_slew max_capacitance} {
    foreach pin_object [violating_pins $check] {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin_object]]
      if {$net eq "NULL"} continue
      if {$check eq "max_slew" && [get_property $pin_object direction] eq "input"
          && [[[sta::sta_to_db_inst [get_cells -of_objects $pin_object]] getMaster] isBlock]} {
        lappend macro_slew_nets $net
      }
      if {[lsearch -exact $nets $net] >= 0} continue
      lappend nets $net
    }
  }
  set buffered 0
  foreach net $nets {
    if {[$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [string match *clkbuf* [$inst getName]]} continue
    if {[lsearch -exact $macro_slew_nets $net] < 0 && [regexp {^(.*_)(\d+)$} [$master getName] -> stem strength] &&
        [[ord::get_db] findMaster $stem[expr {$strength * 2}]] ne "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver && [$iterm isInputSignal]} {
        lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {![llength $loads]} continue
    lassign [$driver getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set name eco_overload_[$inst getName]
    insert_buffer -buffer_cell $::overload_buffer -net [sta::find_net [$net getName]] -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${name}_buf -net_name ${name}_net
    puts "ECO: [$net getName] driven by [$inst getName] ([$master getName]) buffered by $::overload_buffer for [llength $loads] loads"
    incr buffered
  }
  puts "ECO: $buffered drivers without a stronger variant or of a macro input over its slew limit buffered"
}

# A driver over the fanout limit that repair leaves alone (in run v1_2 a
# placement buffer on 13 of u_q2's A_BIST_DIN pins, in every round) has its
# loads split into groups of at most the limit, by position, each behind a
# buffer at the group's centre.
proc split_fanout_misses {} {
  set split 0
  foreach pin_object [violating_pins max_fanout] {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin_object]]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isPad]} continue
    set points {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend points [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
    }
    set points [lsort -integer -index 1 $points]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    for {set first 0} {$first < [llength $points]} {incr first $::max_fanout} {
      set group [lrange $points $first [expr {$first + $::max_fanout - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group]) / $dbu}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / double([llength $group]) / $dbu}]
      set name eco_fanout_[[$driver getInst] getName]_[expr {$first / $::max_fanout}]
      insert_buffer -buffer_cell $::overload_buffer -net [sta::find_net [$net getName]] \
        -load_pins [lmap point $group { sta::find_pin [lindex $point 0] }] \
        -location [list $x $y] -buffer_name ${name}_buf -net_name ${name}_net
      incr split
    }
    puts "ECO: [$net getName] with [llength $points] loads split behind [expr {([llength $points] + $::max_fanout - 1) / $::max_fanout}] buffers"
  }
  puts "ECO: $split fanout buffers added"
}

# In shift scan_en reaches every RESET_B through the reset bypass and the
# reset trees, which the tree stage builds of strong buffers. Fanout repair
# can put the smallest buffers into them, and in run v1_2 two sg13g2_buf_1
# took 2.8 ns of a recovery path that missed by 0.77 ns at sign-off while
# the round's estimate showed it met. Every sg13g2_buf_1 and sg13g2_buf_2
# between a register's RESET_B and the first cell that is no buffer is
# swapped for the overload buffer, right after repair_design like the lead
# cells, since a swap before it stops it (EST-0104 in run v1_3's first try).
proc upsize_reset_repeaters {} {
  set swapped 0
  set seen {}
  set stronger [[ord::get_db] findMaster $::overload_buffer]
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    while 1 {
      set driver [driver_of $net]
      if {$driver eq "NULL"} break
      set buffer [$driver getInst]
      set master [[$buffer getMaster] getName]
      if {![string match sg13g2_buf_* $master] || [dict exists $seen [$buffer getName]]} break
      dict set seen [$buffer getName] 1
      if {$master in {sg13g2_buf_1 sg13g2_buf_2}} {
        $buffer swapMaster $stronger
        incr swapped
      }
      set net [[$buffer findITerm A] getNet]
    }
  }
  puts "ECO: $swapped reset tree repeaters swapped for $::overload_buffer"
}

# The result is extracted again after the database is written, since
# extraction drops the router's patches from the session
proc finish_round {handle} {
  write_db $::eco_out.odb
  extract_corners $::eco_out
  read_corner_spefs $::eco_out
  puts $handle "after, extracted: [slack_line]"
  puts $handle "after, extracted: [electrical_line]"
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${::tag}_electrical_after.txt
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 -scenes slow > $::reports/${::tag}_setup.txt
  report_checks -path_delay min -group_path_count 10 -digits 3 -scenes fast > $::reports/${::tag}_hold.txt
  close $handle
  puts [read [open $::reports/${::tag}_summary.txt]]
}

# Macro clock leads on the extraction
# The tree stage clocks each macro about 0.5 ns ahead of the registers that
# it exchanges data with, and the final checks allow 0.3 to 0.7 ns. From
# the tree stage's estimate to the final extraction the leads moved by up
# to 0.19 ns either way (u_q0 0.437 to 0.247 ns in run capture_anchor,
# u_fmap1 0.628 to 0.704 ns in run release_trial). In each round by the
# flow's constraints a macro whose lead on the extraction lies outside 0.4
# to 0.6 ns has the buffer that drives its clock pins swapped for the one
# of a ladder of buffers and delay cells that brings the lead nearest to
# 0.5 ns; the legaliser and the router then take it like any resized cell.
set lead_ladder {
  sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
}
proc eco_arrival {pin} {
  sta::worst_slack -max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> scene name mark]} continue
    if {$scene ne "slow" || $name ne "clk_core"} continue
    set time [expr {([$path arrival] - [[sta::find_clock $name] time [expr {$mark eq "^" ? "rise" : "fall"}]]) * 1e9}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}
proc measure_macro_leads {} {
  set lines {}
  foreach inst [macro_instances] {
    set macro [$inst getName]
    set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
    set outputs [get_pins -of_objects [get_cells $macro] -filter "direction == output"]
    set partners {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
      if {[get_property $pin direction] eq "input" && [llength [get_ports -quiet [get_full_name $pin]]] == 0} {
        lappend partners [get_full_name $pin]
      }
    }
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
      lappend partners "[get_full_name [get_cells -of_objects $pin]]/CLK"
    }
    set times {}
    foreach pin [lsort -unique [lsearch -all -inline -glob $partners */CLK]] {
      if {[llength [get_pins -quiet $pin]] != 1} continue
      set time [eco_arrival $pin]
      if {$time ne ""} {
        lappend times $time
      }
    }
    set clock_pin [eco_arrival $macro/A_CLK]
    if {![llength $times] || $clock_pin eq ""} {
      error "ECO: no clock arrival for $macro or its partners"
    }
    set partner_mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    set lead [expr {$partner_mean - $clock_pin}]
    if {$lead >= 0.4 && $lead <= 0.6} continue
    set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $macro/A_CLK]] -filter "direction == output"] 0]
    set buffer [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set before [[$buffer getMaster] getName]
    set best ""
    foreach master $::lead_ladder {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      set trial [expr {$partner_mean - [eco_arrival $macro/A_CLK]}]
      if {$best eq "" || abs($trial - 0.5) < abs([lindex $best 1] - 0.5)} {
        set best [list $master $trial]
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $before]
    set ::lead_choice([$buffer getName]) [lindex $best 0]
    lappend lines [format "macro lead %s: %.3f ns, %s %s -> %s, %.3f ns" $macro $lead [$buffer getName] $before {*}$best]
  }
  return $lines
}
# Here the leads are measured and each cell chosen; the swaps come with the
# repair below. The trial swaps leave the parasitics in a state that the
# timer refuses (EST-0104), so the estimates and the extraction are read
# again.
if {$eco_mode ne "shift"} {
  set lead_lines [measure_macro_leads]
  estimate_parasitics -placement
  read_corner_spefs $eco_in
} else {
  set lead_lines {}
}
foreach line $lead_lines {
  puts "ECO: $line"
}

# A macro input over 80% of the antenna limit with the macro's own metal
# gets a diode, the margin of the router's own repair at global route
set antenna_misses [macro_antenna_misses $reports/${tag}_antennas_before.txt 0.8]

set before [slack_line]
set handle [open $reports/${tag}_summary.txt w]
puts $handle "before: $before"
puts $handle "before: [electrical_line]"
puts $handle "before: [llength $antenna_misses] macro inputs over 80% of the antenna limit with the macro's own metal"
foreach miss $antenna_misses {
  puts $handle "  $miss"
}
foreach line $lead_lines {
  puts $handle $line
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${tag}_electrical_before.txt
if {![has_violations] && ![llength $lead_lines] && ![llength $antenna_misses]} {
  puts $handle "nothing to repair"
  puts "ECO: nothing to repair ($before)"
  finish_round $handle
  exit
}

# Pins and places of every net, to find the nets that the repair touches
set block [ord::get_db_block]
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
  }
  lsort $pins
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set signature([$net getName]) [net_signature $net]
}
# Decap cells by bins of 10 x 4 um, for clearance at legalisation
set decap_bin_x [expr {10.0 * [$block getDbUnitsPerMicron]}]
set decap_bin_y [expr {4.0 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set master_before([$inst getName]) $master
  if {[string match sg13g2_decap* $master]} {
    lassign [$inst getLocation] x y
    lappend decap_bin([expr {int($x / $decap_bin_x)}],[expr {int($y / $decap_bin_y)}]) [$inst getName]
  }
}

# The extraction read here has the slow and fast corners' capacitance, as at
# sign-off. Nets that the repair reroutes are timed on placement estimates
# until the next round's extraction, so the limits are kept 20% short of the
# kit's and setup and hold get margins.
global_route -start_incremental
# repair_design leaves a net under case analysis alone, and test_mode fans
# out to every clock mux, clock gate and test pin mux, so its case analysis
# is lifted while the nets are repaired (after the first round of run
# closure_eco that net kept 20 slew misses).
#
# repair_timing may take buffers out again, which joins their loads on one
# driver: in run release_trial each round ended with one driver over the
# fanout limit of 8 (14, 16 and 9 loads), so repair_design runs again after
# it.
#
# repair_design buffers a net along its global route when the parasitics
# come from routing. In the fourth round of runs v1_5 and v1_6 it stopped
# after timing repair on a net whose route reached only one of its two
# loads (RSZ-0074). Bringing the global routes up to date left the same
# net, and keeping each such net out of the repair met a hundred more, so
# the routes of the nets that timing repair rebuilt are not to be trusted.
# On that error the repair runs again on placement estimates, which buffer
# along Steiner trees. The round's extraction and sign-off then judge the
# result, and the round summary records the fallback.
set repair_fallbacks {}
proc repair_design_routed {} {
  utl::redirectStringBegin
  set failed [catch {repair_design -slew_margin 20 -cap_margin 20} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {!$failed} {
    return
  }
  if {$message ne "RSZ-0074"} {
    error "ECO: repair_design stopped: $message"
  }
  set line $message
  regexp {\[ERROR RSZ-0074\][^\n]*} $text line
  puts "ECO: repair_design runs again on placement estimates after: $line"
  lappend ::repair_fallbacks $line
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 20
}
# Timing repair builds its trees from the same global routes. In the fourth
# round of run v1_8 it stopped before its first move on a net from
# placement's fanout repair whose route reached one of its four loads
# (RSZ-0074), also with that net dont_touch and with the buffering moves
# left out. On that error the repair runs again on placement estimates,
# which give Steiner trees, and the rest of the round stays on them, as
# after the same error in repair_design. The round's extraction and
# sign-off judge the result, and the round summary records the fallback.
set timing_fallbacks {}
proc repair_timing_routed {args} {
  utl::redirectStringBegin
  set failed [catch {repair_timing {*}$args} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {!$failed} {
    return
  }
  if {$message ne "RSZ-0074"} {
    error "ECO: repair_timing stopped: $message"
  }
  set line $message
  regexp {\[ERROR RSZ-0074\][^\n]*} $text line
  puts "ECO: repair_timing runs again on placement estimates after: $line"
  lappend ::timing_fallbacks "repair_timing $args: $line"
  estimate_parasitics -placement
  repair_timing {*}$args
}
proc repair_electrical {} {
  if {$::eco_mode eq "shift"} {
    repair_design_routed
  } else {
    unset_case_analysis [get_ports test_mode]
    repair_design_routed
    set_case_analysis 0 [get_ports test_mode]
  }
}
# The chosen lead cells go in where the driver upsizing swaps masters too:
# right after repair_design, which refuses a swap made before it (EST-0104)
proc swap_lead_cells {} {
  foreach name [array names ::lead_choice] {
    [$::block findInst $name] swapMaster [[ord::get_db] findMaster $::lead_choice($name)]
  }
}
if {$eco_mode eq "shift"} {
  repair_electrical
  upsize_reset_repeaters
  upsize_overloaded_drivers
  repair_timing_routed -setup -setup_margin 0.15
  repair_electrical
} else {
  repair_electrical
  upsize_reset_repeaters
  swap_lead_cells
  upsize_overloaded_drivers
  repair_timing_routed -setup_margin 0.15 -hold_margin 0.05
  set_case_analysis 1 [get_ports test_mode]
  repair_timing_routed -hold -hold_margin 0.05
  set_case_analysis 0 [get_ports test_mode]
  repair_electrical
}
# Last, so that no timing repair takes the buffers out again
buffer_overloaded_drivers
split_fanout_misses
set diodes [add_macro_diodes $antenna_misses macro_antenna_$tag]

# Only new and resized cells may move: every other cell, decap included, is
# locked while the legaliser runs. In the first try of run closure_eco it
# moved cells by up to 220 um when it failed and tried again, and the
# rerouted nets came out at several hundred fF. The decap cells abut
# without the placement padding, so left free they are moved too.
#
# The decap cells fill a third of the free row space, so those in the bins
# around each new or resized cell are removed first (reach 1: 10 to 20 um
# either side and about a row above and below), and further out (reach 2
# and 3) should the legaliser still fail. The first two tries move no cell
# more than 60 um, and the last has the legaliser's own limit, since beside
# the macros' data pins the rows are full of locked capture registers.
# Decap cells carry no signal and nothing is routed to them.
set grown {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set kept [expr {[info exists master_before($name)] && $master_before($name) eq $master}]
  if {[string match sg13g2_decap* $master] || [string match sg13g2_fill* $master] || $kept} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $name
    }
    continue
  }
  lappend grown $inst
  set grown_at($name) [$inst getLocation]
}
proc clear_decaps {block grown reach} {
  set removed 0
  foreach inst $grown {
    lassign [$inst getLocation] x y
    set bx [expr {int($x / $::decap_bin_x)}]
    set by [expr {int($y / $::decap_bin_y)}]
    for {set dx -$reach} {$dx <= $reach} {incr dx} {
      for {set dy -$reach} {$dy <= $reach} {incr dy} {
        set key [expr {$bx + $dx}],[expr {$by + $dy}]
        if {![info exists ::decap_bin($key)]} continue
        foreach name $::decap_bin($key) {
          set victim [$block findInst $name]
          if {$victim ne "NULL"} {
            odb::dbInst_destroy $victim
            incr removed
          }
        }
        unset ::decap_bin($key)
      }
    }
  }
  return $removed
}
# Repair buffers a long net along its route, and the route of a net between
# the macros runs over them on Metal5, so repair puts some cells on a macro
# or in its halo, where there is no row. Of the 33 cells that found no site
# within 60 um and five rows in the first round of run capture_anchor, 14
# lay in a halo, ten of them 8 to 73 um inside u_q1 or u_q2. Such a cell
# goes first to the nearest point outside the halo, in the core and clear
# of every other macro's halo and the keep-out, and the legaliser starts
# from there.
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set core [$block getCoreArea]
set blocked {}
foreach macro [macro_instances] {
  set box [$macro getBBox]
  lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
lappend blocked [keepout_box]
proc in_blocked {x y w h} {
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $w > $x0 && $y < $y1 && $y + $h > $y0} {
      return $box
    }
  }
  return ""
}
set moved_off 0
set moved_off_max 0.0
foreach inst $grown {
  set name [$inst getName]
  lassign $grown_at($name) x y
  set w [[$inst getMaster] getWidth]
  set h [[$inst getMaster] getHeight]
  set box [in_blocked $x $y $w $h]
  if {$box eq ""} continue
  lassign $box x0 y0 x1 y1
  set best ""
  foreach candidate [list [list $x [expr {$y0 - $h}]] [list $x $y1] [list [expr {$x0 - $w}] $y] [list $x1 $y]] {
    lassign $candidate cx cy
    if {$cx < [$core xMin] || $cy < [$core yMin] || $cx + $w > [$core xMax] || $cy + $h > [$core yMax]} continue
    if {[in_blocked $cx $cy $w $h] ne ""} continue
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $cx $cy]
    }
  }
  if {$best eq ""} {
    error "ECO: no place outside the macros and the keep-out near $name"
  }
  lassign $best distance cx cy
  set grown_at($name) [list $cx $cy]
  incr moved_off
  set moved_off_max [expr {max($moved_off_max, $distance / double($dbu))}]
}
set moved_off_line [format "cells put off the macros' halos and the keep-out before legalisation: %d, largest move %.1f um" \
  $moved_off $moved_off_max]
puts "ECO: $moved_off_line"

# With every other cell locked, a new cell needs a free gap of its own
# width and padding in one row. In run capture_anchor the channel between
# u_q0 and u_q1 had 38% of its row space free and no decap, yet 33 cells
# found no such gap within 60 um and five rows, since the free space lay in
# gaps narrower than a buf_8. Unchanged logic cells within 15 um of a new or
# resized cell are therefore left free to shift, within the same limits,
# and the nets of those that move are routed again with the others.
set near_bin [expr {round(15.0 * $dbu)}]
foreach inst $grown {
  lassign $grown_at([$inst getName]) x y
  set grown_bin([expr {$x / $near_bin}],[expr {$y / $near_bin}]) 1
}
set freed {}
foreach name $locked {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_decap* $master] || [string match sg13g2_fill* $master]} continue
  # Clock tree cells stay, so that the clock arrivals do not move
  if {[string match *clkbuf* $name] || [string match clkload* $name] || [string match sg13g2_*lgcp* $master]} continue
  lassign [$inst getLocation] x y
  set bx [expr {$x / $near_bin}]
  set by [expr {$y / $near_bin}]
  set near 0
  for {set dx -1} {$dx <= 1 && !$near} {incr dx} {
    for {set dy -1} {$dy <= 1} {incr dy} {
      if {[info exists grown_bin([expr {$bx + $dx}],[expr {$by + $dy}])]} {
        set near 1
        break
      }
    }
  }
  if {$near} {
    lappend freed $inst
    set freed_at($name) [list $x $y]
  }
}
puts "ECO: [llength $freed] unchanged cells beside new or resized cells free to shift"

set_placement_padding -global -left $cell_padding -right $cell_padding
set decap_removed 0
foreach {reach limit} {1 {-max_displacement {60 20}} 2 {-max_displacement {60 20}} 3 {}} {
  foreach inst $grown {
    $inst setLocation {*}$grown_at([$inst getName])
    $inst setPlacementStatus PLACED
  }
  foreach inst $freed {
    $inst setLocation {*}$freed_at([$inst getName])
    $inst setPlacementStatus PLACED
  }
  incr decap_removed [clear_decaps $block $grown $reach]
  if {![catch {detailed_placement {*}$limit} message]} {
    set legal_reach $reach
    break
  }
  puts "ECO: legalisation failed at reach $reach with $decap_removed decap cells removed: $message"
  if {$reach == 3} {
    error "ECO: no legal placement after clearing decap cells"
  }
}
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
puts "ECO: [llength $grown] new or resized cells, $decap_removed decap cells removed beside them"

# How far the legaliser moved the new and resized cells from where repair
# put them
set max_move 0.0
set far 0
foreach inst $grown {
  lassign $grown_at([$inst getName]) x0 y0
  lassign [$inst getLocation] x1 y1
  set move [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron])}]
  set max_move [expr {max($max_move, $move)}]
  if {$move > 20.0} {
    incr far
  }
}
set shifted 0
set shift_max 0.0
foreach inst $freed {
  lassign $freed_at([$inst getName]) x0 y0
  lassign [$inst getLocation] x1 y1
  if {$x0 == $x1 && $y0 == $y1} continue
  incr shifted
  set shift_max [expr {max($shift_max, (abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron]))}]
}
set legalisation [format "legalisation at decap reach %d: %d cells, largest move %.1f um, %d moved over 20 um; %d of %d neighbours shifted, largest %.1f um" \
  $legal_reach [llength $grown] $max_move $far $shifted [llength $freed] $shift_max]
puts "ECO: $legalisation"

# Wires of nets whose pins changed or moved are removed and routed again
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[info exists signature($name)] && $signature($name) eq [net_signature $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
global_route -end_incremental
set route_args [list -output_drc $reports/${tag}_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rules again
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/${tag}_antennas.txt
set antenna_left [macro_antenna_misses $reports/${tag}_antennas_macro.txt 0.9]
global_connect
fail_on_floating_supply

puts $handle "diodes added at macro inputs: $diodes"
puts $handle "repair_design runs on placement estimates after RSZ-0074: [llength $repair_fallbacks]"
foreach line $repair_fallbacks {
  puts $handle "  $line"
}
puts $handle "repair_timing runs on placement estimates after RSZ-0074: [llength $timing_fallbacks]"
foreach line $timing_fallbacks {
  puts $handle "  $line"
}
puts $handle "after: [llength $antenna_left] macro inputs over 90% of the antenna limit with the macro's own metal"
foreach miss $antenna_left {
  puts $handle "  $miss"
}

puts $handle "decap cells removed beside new or resized cells: $decap_removed"
puts $handle $moved_off_line
puts $handle $legalisation
puts $handle "touched nets: $touched"
puts $handle "after, on estimates for the touched nets: [slack_line]"
puts $handle "after, on estimates for the touched nets: [electrical_line]"
finish_round $handle
