# Clock trees of yeppoon_chip, then setup and hold repair at both corners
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
read_db $out/3_place.odb
read_flow_sdc
set_layer_parasitics {slow fast}

# Hold repair needs the delay cells that synthesis is kept from using
set_dont_use [lsearch -all -inline -not -glob $dont_use sg13g2_dlygate*]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Latest arrival of a rising edge at a pin, from its clock's edge, in ns
proc arrival_ns {pin clock corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> scene name mark]} continue
    if {$scene ne $corner || $name ne $clock} continue
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {([$path arrival] - [[sta::find_clock $name] time $edge]) * 1e9}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Clock pins of the registers of a clock, without macros and clock gates
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13_* $master] || [string match sg13g2_*lgcp_* $master]} continue
    lappend pins [get_full_name $pin]
  }
  return $pins
}

# Arrivals at the pins that the clock reaches at that corner
proc arrivals {pins clock corner} {
  sta::worst_slack -max
  set times {}
  foreach pin $pins {
    set time [arrival_ns $pin $clock $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return $times
}

proc pin_location {name} {
  lassign [split $name /] inst_name pin_name
  set iterm [[$::block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# Nets of the clock tree, from its root net down through the tree's own
# buffers. Branches hung on it here are no taps for later ones.
proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      if {[$inst getName] in $::branch_buffers} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc pin_iterms {pins} {
  lmap pin $pins {
    lassign [split $pin /] inst_name pin_name
    [$::block findInst $inst_name] findITerm $pin_name
  }
}

# Buffer in front of the pins, and the arrival that results
proc add_branch_buffer {name pins master location} {
  set net [[lindex [pin_iterms $pins] 0] getNet]
  # Pins one by one: a pin list of a gate in a generate block carries
  # escaped brackets, and get_pins then found nothing (run v1_2's first build)
  set loads [lmap pin $pins { sta::find_pin $pin }]
  if {"NULL" in $loads} {
    error "a pin of $pins is not in the timing graph"
  }
  insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins $loads \
    -location $location -buffer_name ${name}_clkbuf -net_name ${name}_clk
  set driver [driver_of [[lindex [pin_iterms $pins] 0] getNet]]
  lappend ::branch_buffers [[$driver getInst] getName]
  estimate_parasitics -placement
  mean [arrivals $pins clk_core slow]
}

# Hang pins that were kept off the tree on a tap of clk_core, through a new
# buffer, so that their clock arrives at the target time. The tap is the
# latest tree net near the pins that leaves time for the buffer, and delay
# buffers in series make up what is still missing. A branch that comes out
# late is taken down again and hung on an earlier tap.
set branch_buffers {}
set tap_tolerance 0.08
set tap_buffer sg13g2_buf_8
set delay_buffer sg13g2_buf_2
proc hang_on_tap {name pins target {late_tolerance ""}} {
  global core_root tap_tolerance tap_buffer delay_buffer
  if {$late_tolerance eq ""} {
    set late_tolerance $tap_tolerance
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_location $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set x [mean $xs]
  set y [mean $ys]

  sta::worst_slack -max
  set candidates {}
  foreach net [tree_nets $core_root] {
    if {[llength [$net getITerms]] > $::max_fanout} continue
    set driver [driver_of $net]
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set arrival [arrival_ns $driver_name clk_core slow]
    if {$arrival eq ""} continue
    lassign [pin_location $driver_name] dx dy
    lappend candidates [list $net $arrival [expr {abs($dx - $x) + abs($dy - $y)}] $dx $dy]
  }
  set candidates [lsort -real -decreasing -index 1 $candidates]

  # A buffer and a short wire take about 0.2 ns at the slow corner
  set latest [expr {$target - 0.2}]
  for {set attempt 0} {$attempt < 5} {incr attempt} {
    set tap ""
    foreach radius {250 500 1000 4000} {
      foreach candidate $candidates {
        lassign $candidate net arrival distance dx dy
        if {$distance <= $radius && $arrival <= $latest} {
          set tap $candidate
          break
        }
      }
      if {$tap ne ""} break
    }
    if {$tap eq ""} {
      error "no tap of clk_core is early enough for $name (target $target ns)"
    }
    lassign $tap net tap_arrival distance dx dy

    # The first buffer drives a long wire from the tap's end
    foreach iterm [pin_iterms $pins] {
      $iterm connect $net
    }
    estimate_parasitics -placement
    set first [expr {$distance > 300 ? [list $dx $dy] : [list $x $y]}]
    set built [llength $::branch_buffers]
    set arrival [add_branch_buffer $name $pins $tap_buffer $first]
    # A first buffer at the tap's end is followed by one beside the pins, so
    # that the long wire drives a buffer input and not the pins: in run
    # capture_anchor the u_q3 macro's clock pins hung at the end of 573 um
    # from a buffer at the tap, and detoured routing gave them 255 fF and a
    # 330 ps slew at the typical corner.
    set far [expr {$distance > 300}]
    for {set step 0} {($arrival < $target - $tap_tolerance || ($far && $step == 0)) && $step < 8} {incr step} {
      set arrival [add_branch_buffer $name $pins $delay_buffer [list $x $y]]
    }
    if {$arrival <= $target + $late_tolerance} {
      puts [format "%-16s tap %-36s %5.0f um  target %6.3f  arrival %6.3f ns" $name [$net getName] $distance $target $arrival]
      return $arrival
    }

    # Too late: take the branch down and look for a tap earlier by the excess
    foreach iterm [pin_iterms $pins] {
      $iterm disconnect
    }
    foreach inst_name [lrange $::branch_buffers $built end] {
      set inst [$::block findInst $inst_name]
      set output [[driver_of_inst $inst] getNet]
      odb::dbInst_destroy $inst
      if {[llength [$output getITerms]] == 0} {
        odb::dbNet_destroy $output
      }
    }
    set ::branch_buffers [lrange $::branch_buffers 0 [expr {$built - 1}]]
    estimate_parasitics -placement
    set latest [expr {$tap_arrival - ($arrival - $target) - 0.01}]
  }
  error "no tap found for $name within five attempts (target $target ns)"
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# Legalization moves the new buffers a little, so a branch that ends up
# early by more than the tolerance gets delay buffers in front of its pins.
proc delay_branch {name pins leaves target} {
  set added 0
  set arrival [mean [arrivals $leaves clk_core slow]]
  while {$arrival < $target - $::tap_tolerance && $added < 6} {
    add_branch_buffer $name $pins $::delay_buffer [pin_location [lindex $pins 0]]
    set arrival [mean [arrivals $leaves clk_core slow]]
    incr added
  }
  return $added
}

# Name of a gate's branch buffers, without the brackets of a generate block
proc gate_branch_name {gate} {
  string trim [regsub -all {[^A-Za-z0-9]+} [string map {u_core. ""} $gate] _] _
}

# Register clock pins below a clock gate, through the buffers of its tree
proc gated_leaves {gate} {
  set leaves {}
  foreach net [tree_nets [[driver_of_inst [$::block findInst $gate]] getNet]] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend leaves "[[$iterm getInst] getName]/CLK"
      }
    }
  }
  return $leaves
}

# Tree buffers that drive nothing once their loads have been moved
proc remove_unloaded_tree_buffers {} {
  set removed 0
  while 1 {
    set unloaded {}
    foreach inst [$::block getInsts] {
      if {![string match clkbuf_* [$inst getName]]} continue
      set net [[driver_of_inst $inst] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        lappend unloaded $inst
      }
    }
    if {![llength $unloaded]} {
      return $removed
    }
    foreach inst $unloaded {
      set net [[driver_of_inst $inst] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}

# Pins in groups of at most size, from cuts across the wider side of their
# spread, each cut on a multiple of size so that all groups but one are full.
# A point is a pin with its x and y.
proc location_groups {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set cut [expr {(([llength $points] + $size - 1) / $size / 2) * $size}]
  concat [location_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [location_groups [lrange $sorted $cut end] $size]
}

proc input_pins {driver} {
  get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"
}

proc sta_pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# Buffer tree under a driver pin, built from the loads up. Each group of
# loads gets a buffer at the member nearest its centre, and the buffers'
# inputs are grouped again until the driver is within the fanout limit. The
# masters are given from the leaves up, the last one serving every higher
# level. Pins are handled as timing objects, because the tree builder's
# names carry escaped brackets that no pattern finds again.
proc build_buffer_tree {driver masters name} {
  set added 0
  for {set level 0} {[llength [input_pins $driver]] > $::max_fanout} {incr level} {
    set master [lindex $masters [expr {min($level, [llength $masters] - 1)}]]
    set points [lmap pin [input_pins $driver] { concat [list $pin] [sta_pin_location $pin] }]
    foreach group [location_groups $points $::max_fanout] {
      set x [mean [lmap point $group { lindex $point 1 }]]
      set y [mean [lmap point $group { lindex $point 2 }]]
      set nearest [lindex [lsort -real -index 3 [lmap point $group {
        list {*}$point [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
      }]] 0]
      insert_buffer -buffer_cell $master -net [get_nets -of_objects $driver] \
        -load_pins [lmap point $group { lindex $point 0 }] -location [lrange $nearest 1 2] \
        -buffer_name ${name}_buf$level -net_name ${name}_$level
      incr added
    }
    if {[llength [input_pins $driver]] >= [llength $points]} {
      error "no buffer could be inserted under [get_full_name $driver]"
    }
  }
  return $added
}

# Macro clock pins and the test-mode clock inputs of the clock muxes are
# taken off clk_core before the tree is built. The tree builder would balance
# them with the registers, and it ignores set_clock_latency on pins, so they
# are hung on earlier taps once the tree stands.
set macro_names {}
foreach inst [macro_instances] {
  lappend macro_names [$inst getName]
  foreach pin_name {A_CLK A_BIST_CLK} {
    [$inst findITerm $pin_name] disconnect
  }
}
set mux_clocks {ts0 ts0_clk ts1 ts1_clk ts2 ts2_clk ts3 ts3_clk spi spi_sck}
foreach {name clock} $mux_clocks {
  [[$block findInst u_core.u_clocks.u_${name}_clk_mux.u_mux] findITerm A1] disconnect
}

# Trees for clk_core from its pad, and for the stream and SPI clocks from
# their muxes. The kit's fanout limit of 8 binds the clock nets too, so
# each leaf buffer takes a cluster of at most 8 sinks within 60 um.
#
# Left to itself the builder put sg13g2_buf_16 at every level and a buffer
# every 100 um, 15 to 16 deep, and the clock network took 30.11 mW of the
# chip's 76.21 mW (run v1_1). The root and trunk now get sg13g2_buf_8
# every 200 um, and the leaves sg13g2_buf_4, which drives 8 clock pins and
# 60 um of wire within the 0.18 ns slow-corner limit, where sg13g2_buf_2
# reached 0.173 ns before routing (run record power_tree). With the largest
# buffer as root the builder also put it at 216 branch points. Levels are
# balanced, and the tree's nets get no non-default rule, since timing
# repair after the tree can stop on one (ODB-0445).
set max_fanout 8
repair_clock_inverters
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_8 \
  -tree_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_4 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 \
  -balance_levels \
  -apply_ndr none
repair_clock_nets

# The tree builder can leave a root buffer over the fanout limit, as on the
# 104 registers of a stream clock (16 loads). Such a net gets one more level
# of the same buffer across all of its loads, so its branches stay balanced.
set split_nets 0
foreach cell [get_cells -quiet clkbuf_*] {
  set driver [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength [input_pins $driver]] <= $max_fanout} continue
  build_buffer_tree $driver [get_property $cell ref_name] clock_split$split_nets
  incr split_nets
}
puts "$split_nets clock nets split to the fanout limit"

# The tree builder leaves a register that no cluster takes on a branch net
# beside that net's buffers, a level short of its neighbours and as far as
# 515 um from the driver (u_adapt1.wr_data_reg[14], with 236 ps of slew at
# typical in run closure_signoff). Each such register gets a buffer of the
# branch's own master beside it, which puts it on the leaf level.
set branch_sinks {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clkbuf_leaf_* $name] || !([string match clkbuf_* $name] || [string match clock_split* $name])} continue
  set net [[driver_of_inst $inst] getNet]
  set master ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set load_master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $load_master]} {
      set master $load_master
    } elseif {![string match sg13g2_inv_* $load_master]} {
      lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$master ne ""} {
    foreach pin $sinks {
      lappend branch_sinks [list [$net getName] $master $pin]
    }
  }
}
set leveled 0
foreach sink $branch_sinks {
  lassign $sink net_name master pin
  insert_buffer -buffer_cell $master -net [sta::find_net $net_name] -load_pins [sta::find_pin $pin] \
    -location [pin_location $pin] -buffer_name clock_leaf${leveled}_buf -net_name clock_leaf$leveled
  incr leveled
}
puts "$leveled registers on branch nets given a leaf buffer"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_root [[[$block findInst u_pad_clk_core] findITerm p2c] getNet]

# The tree builder puts the clock gates on a short tree of their own and
# balances it coarsely, so their registers came out about 0.3 ns early. Each
# gate is moved to a tap where its registers meet the free-running ones, and
# the gates' own tree, left without loads, is removed.
set gates {}
set gated {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    lappend gates [$inst getName]
    lappend gated {*}[gated_leaves [$inst getName]]
  }
}
set core_pins [register_clock_pins clk_core]
set free_pins [lmap pin $core_pins { if {$pin in $gated} continue; set pin }]
set core_mean [mean [arrivals $free_pins clk_core slow]]
foreach gate $gates {
  set local [expr {[mean [arrivals [gated_leaves $gate] clk_core slow]] - [arrival_ns $gate/CLK clk_core slow]}]
  [[$block findInst $gate] findITerm CLK] disconnect
  hang_on_tap [gate_branch_name $gate] [list $gate/CLK] [expr {$core_mean - $local}]
}
puts "removed [remove_unloaded_tree_buffers] unloaded tree buffers"
estimate_parasitics -placement

# Each macro is clocked about 0.5 ns ahead of the registers that it
# exchanges data with, which gives its read path that time and covers its
# long input hold. The final checks allow 0.3 to 0.7 ns. From the branch
# built here to the final extraction the lead of u_q0 fell by 0.19 ns in
# run capture_anchor (0.437 to 0.247 ns, from a branch 0.063 ns late), and
# from this stage's report the u_q macros lost up to 0.11 ns in run
# closure_clean and 0.16 ns in capture_anchor, while the other macros
# gained up to 0.05 ns. The branch therefore aims at 0.55 ns and may come
# out 0.08 ns early but only 0.02 ns late, which leads 0.53 to 0.63 ns.
# The queue macros, whose branches run furthest, lost more in run v1_5: u_q1,
# u_q2 and u_q3 fell from 0.50 to 0.64 ns here to 0.19 to 0.24 ns on the
# route stage's extraction, below what the ECO's fastest cell can recover.
# Their branches aim 0.25 ns further ahead, at 0.80 ns, and the ECO's slower
# cells take back a lead that comes out long.
proc macro_lead {macro} {
  expr {[string match *.u_q?.* $macro] ? 0.80 : 0.55}
}
set macro_late_tolerance 0.02
foreach macro $macro_names {
  set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
  set outputs [get_pins -of_objects [get_cells $macro] -filter "direction == output"]
  set partners [lmap pin [get_fanin -to $inputs -startpoints_only -flat] { get_full_name $pin }]
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    lappend partners "[get_full_name [get_cells -of_objects $pin]]/CLK"
  }
  set partners [lsort -unique [lsearch -all -inline -glob $partners */CLK]]
  set macro_partners($macro) $partners
  set partner_mean [mean [arrivals $partners clk_core slow]]
  set short_name [string map {u_core. "" .u_macro ""} $macro]
  hang_on_tap $short_name [list $macro/A_CLK $macro/A_BIST_CLK] [expr {$partner_mean - [macro_lead $macro]}] \
    $macro_late_tolerance
}

# In shift and bist the muxes pass clk_core, and their domains must then
# meet the core registers. Each mux input is hung where the clock, after the
# mux and the domain's own tree, reaches its registers with the core's.
foreach {name clock} $mux_clocks {
  set mux u_core.u_clocks.u_${name}_clk_mux.u_mux
  set local [expr {[mean [arrivals [register_clock_pins $clock] $clock slow]] - [arrival_ns $mux/A0 $clock slow]}]
  hang_on_tap ${name}_clk_mux [list $mux/A1] [expr {$core_mean - $local}]
}

# Reset trees
# While test_mode and scan_en are both high the reset synchronisers are
# bypassed, so in shift scan_en reaches about 5,900 RESET_B pins through these
# nets and must meet recovery within its 10 ns input window. Placement repair
# built them as buf_1 chains with slews near 2.7 ns, which missed by a few ns.
# Those repeaters are removed and each net gets a tree of strong buffers. It
# is not balanced, because only the latest arrival counts for recovery.
set reset_nets {
  core u_core.core_rst_n
  ts0 {u_core.ts_rst_n\[0\]}
  ts1 {u_core.ts_rst_n\[1\]}
  ts2 {u_core.ts_rst_n\[2\]}
  ts3 {u_core.ts_rst_n\[3\]}
  spi u_core.spi_clr_n
}
set reset_masters {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
foreach {name net_name} $reset_nets {
  set driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
  set repeaters {}
  set nets [list [sta::sta_to_db_net [get_nets -of_objects $driver]]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      # Cells of the RTL keep their hierarchical names and stay
      if {[string match *.* [$inst getName]]} continue
      lappend repeaters [$inst getName]
      lappend nets [[driver_of_inst $inst] getNet]
    }
  }
  if {[llength $repeaters]} {
    remove_buffers {*}$repeaters
  }
  set loads [llength [input_pins $driver]]
  set added [build_buffer_tree $driver $reset_masters ${name}_reset]
  puts [format "%-5s reset tree: %5d loads, %4d repeaters removed, %4d buffers added" $name $loads [llength $repeaters] $added]
}
estimate_parasitics -placement

# Legal places for the new buffers, then the branches that came out early
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
estimate_parasitics -placement
set free_mean [mean [arrivals $free_pins clk_core slow]]
set trims 0
foreach gate $gates {
  incr trims [delay_branch [gate_branch_name $gate] [list $gate/CLK] [gated_leaves $gate] $free_mean]
}
foreach macro $macro_names {
  set target [expr {[mean [arrivals $macro_partners($macro) clk_core slow]] - [macro_lead $macro]}]
  incr trims [delay_branch [string map {u_core. "" .u_macro ""} $macro] [list $macro/A_CLK $macro/A_BIST_CLK] \
    [list $macro/A_CLK] $target]
}
puts "$trims delay buffers added after legalization"
detailed_placement
global_connect
estimate_parasitics -placement

# Clock tree reports: each clock's leaves, and each macro against its partners
set handle [open $reports/4_cts_clocks.txt w]
puts $handle [format "%-10s %-6s %7s %7s %7s %7s %6s %6s" clock corner min mean max skew leaves timed]
foreach clock {clk_core ts0_clk ts1_clk ts2_clk ts3_clk spi_sck} {
  set pins [register_clock_pins $clock]
  foreach corner {slow fast} {
    set times [arrivals $pins $clock $corner]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $handle [format "%-10s %-6s %7.3f %7.3f %7.3f %7.3f %6d %6d" $clock $corner $low [mean $times] $high \
      [expr {$high - $low}] [llength $pins] [llength $times]]
  }
}
puts $handle ""
puts $handle [format "%-24s %-6s %8s %9s %6s %9s" macro corner A_CLK partners lead partner_n]
foreach macro $macro_names {
  foreach corner {slow fast} {
    set clock_pin [arrival_ns $macro/A_CLK clk_core $corner]
    set partner_mean [mean [arrivals $macro_partners($macro) clk_core $corner]]
    puts $handle [format "%-24s %-6s %8.3f %9.3f %6.3f %9d" $macro $corner $clock_pin $partner_mean \
      [expr {$partner_mean - $clock_pin}] [llength $macro_partners($macro)]]
  }
}
puts $handle ""
puts $handle [format "%-36s %-6s %8s %9s %6s" gate corner leaves free_mean offset]
foreach gate $gates {
  foreach corner {slow fast} {
    set free_mean [mean [arrivals $free_pins clk_core $corner]]
    set leaf_mean [mean [arrivals [gated_leaves $gate] clk_core $corner]]
    puts $handle [format "%-36s %-6s %8.3f %9.3f %6.3f" $gate $corner $leaf_mean $free_mean [expr {$leaf_mean - $free_mean}]]
  }
}
close $handle
puts [read [open $reports/4_cts_clocks.txt]]
report_clock_skew -setup > $reports/4_cts_skew.txt

# Timing repair with the tree in place, the SDC read again for it
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc write_slack_summary {file} {
  set handle [open $file w]
  foreach corner {slow fast} {
    puts $handle [format "%-5s setup_wns_ns %7.3f setup_tns_ns %9.3f hold_wns_ns %7.3f hold_tns_ns %9.3f" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
  close $handle
  puts [read [open $file]]
}
write_slack_summary $reports/4_cts_before_repair.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -digits 3 > $reports/4_cts_before_repair_setup.txt

# With both corners in one session the forwarded out_clk takes a latency that
# mixes them, and its outputs show hold misses that do not exist at either
# corner alone. Their hold is left to sign-off, which loads one corner at a
# time, so hold repair does not delay the output bus.
set forwarded [get_ports {out_data* out_valid out_frame_start out_pipe_id* out_sig_strobe}]
set_false_path -hold -to $forwarded
repair_design
repair_timing -setup

# Setup repair can string dozens of rebuffer cells on a side path and then
# fail on it. Such chains are removed and the paths repaired again without
# new buffers, before hold repair.
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set driver [driver_of [[$inst findITerm A] getNet]]
  if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
    lappend chained [$inst getName] [[$driver getInst] getName]
  }
}
set chained [lsort -unique $chained]
puts "[llength $chained] rebuffer cells in chains"
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -skip_buffering
}
repair_timing -hold -hold_margin 0.08

detailed_placement
check_placement -verbose
global_connect
fail_on_floating_supply

# Slack at each corner, the output bus's hold aside
estimate_parasitics -placement
write_slack_summary $reports/4_cts_summary.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/4_cts_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports/4_cts_hold_fast.txt
report_checks -path_delay min -scenes slow -group_path_count 10 -digits 3 > $reports/4_cts_hold_slow.txt
write_clock_slew_report $reports/4_cts_clock_slew.txt
report_design_area

write_db $out/4_cts.odb
