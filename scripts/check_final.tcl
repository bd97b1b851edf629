# Keep-out, utilization and clock figures of the final yeppoon_chip, run by openroad
set failures 0

proc result {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} {
    incr ::failures
  }
}

source scripts/listed_misses.tcl

proc um {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

proc box_um {x0 y0 x1 y1} {
  join [lmap value [list $x0 $y0 $x1 $y1] { um $value }]
}

# Shares area with the keep-out; a shape that only touches its edge does not
proc in_keepout {x0 y0 x1 y1} {
  lassign $::keepout kx0 ky0 kx1 ky1
  expr {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1}
}

proc report_offenders {offenders} {
  foreach line [lrange $offenders 0 4] {
    puts "  $line"
  }
  if {[llength $offenders] > 5} {
    puts "  and [expr {[llength $offenders] - 5}] more"
  }
}

# Segments, patches and vias of one routed net, decoded from its wire. A
# segment reaches half its width past each end point unless the point
# gives its own extension.
set wire_opcodes [dict create]
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set wire_opcodes [set odb::dbWireDecoder_$name] $name
}

set wire_decoder [odb::dbWireDecoder]

proc wire_shapes {wire} {
  set decoder $::wire_decoder
  $decoder begin $wire
  set shapes {}
  set points [dict create]
  set previous {}
  while {[set opcode [dict get $::wire_opcodes [$decoder next]]] ne "END_DECODE"} {
    switch -- $opcode {
      PATH - SHORT - VWIRE {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set previous {}
      }
      JUNCTION {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        lassign [dict get $points [$decoder getJunctionValue]] x y
        set previous [list $x $y [expr {$width / 2}]]
      }
      RULE {
        set width [[$decoder getRule] getWidth]
      }
      POINT - POINT_EXT {
        if {$opcode eq "POINT"} {
          lassign [$decoder getPoint] x y
          set extension [expr {$width / 2}]
        } else {
          lassign [$decoder getPoint_ext] x y extension
        }
        set half [expr {$width / 2}]
        if {[llength $previous]} {
          lassign $previous px py pext
          if {$px == $x} {
            set low [expr {min($py - $pext, $y - $extension)}]
            set high [expr {max($py + $pext, $y + $extension)}]
            lappend shapes [$layer getName] [expr {$x - $half}] $low [expr {$x + $half}] $high
          } elseif {$py == $y} {
            set low [expr {min($px - $pext, $x - $extension)}]
            set high [expr {max($px + $pext, $x + $extension)}]
            lappend shapes [$layer getName] $low [expr {$y - $half}] $high [expr {$y + $half}]
          } else {
            error "net [[$wire getNet] getName] has a diagonal segment on [$layer getName]"
          }
        }
        set previous [list $x $y $extension]
        dict set points [$decoder getJunctionId] $previous
      }
      VIA - TECH_VIA {
        set via [expr {$opcode eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
        set box [$via getBBox]
        lassign $previous x y
        lappend shapes [$via getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set previous [list $x $y [expr {$width / 2}]]
        dict set points [$decoder getJunctionId] $previous
      }
      RECT {
        # The decoder's getRect cannot hand its offsets to Tcl, so they are
        # read from the wire's data: the rect's own entry (opcode 14) and the
        # three operands after it.
        set index [$decoder getJunctionId]
        if {([$wire getOpcode $index] & 31) != 14} {
          error "net [[$wire getNet] getName]: no rect opcode at $index"
        }
        lassign [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }] dx0 dy0 dx1 dy1
        lassign $previous x y
        lappend shapes [$layer getName] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]
      }
    }
  }
  return $shapes
}

proc read_views {libs} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef [concat $::pad_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib $libs {
    read_liberty $lib
  }
}

proc layout_checks {} {
  global block dbu keepout checks
  read_views {}
  read_db $::env(FINAL_ODB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set keepout [keepout_box]

  # Keep-out and die for the GDS check
  set handle [open $checks/keepout.txt w]
  puts $handle "keepout [box_um {*}$keepout]"
  puts $handle "die [box_um [$die xMin] [$die yMin] [$die xMax] [$die yMax]]"
  close $handle
  puts "note: keep-out [box_um {*}$keepout] um, core [box_um [$core xMin] [$core yMin] [$core xMax] [$core yMax]] um"
  result [expr {$::keepout_size == 250.0}] "keep-out size $::keepout_size um is the specification's 250 um"

  # Instances of every master, fill and decap included
  set offenders {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      lappend offenders "instance [$inst getName] [[$inst getMaster] getName] at [box_um [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
    }
  }
  result [expr {![llength $offenders]}] "keep-out instances: [llength $offenders] inside, of [llength [$block getInsts]]"
  report_offenders $offenders

  # Routed nets
  set offenders {}
  set count 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach {layer x0 y0 x1 y1} [wire_shapes $wire] {
      incr count
      if {[in_keepout $x0 $y0 $x1 $y1]} {
        lappend offenders "net [$net getName] $layer [box_um $x0 $y0 $x1 $y1]"
      }
    }
  }
  result [expr {$count > 0 && ![llength $offenders]}] "keep-out signal wires: [llength $offenders] segments and vias inside, of $count"
  report_offenders $offenders

  # Supply rings, straps, rails and their vias
  set offenders {}
  set count 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr count
        if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          set layer [expr {[$box isVia] ? [[$box getTechVia] getName] : [[$box getTechLayer] getName]}]
          lappend offenders "net [$net getName] $layer [box_um [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
        }
      }
    }
  }
  result [expr {$count > 0 && ![llength $offenders]}] "keep-out supply wires: [llength $offenders] shapes inside, of $count"
  report_offenders $offenders

  # Block pins and database fill
  set offenders {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          lappend offenders "pin [$bterm getName] [[$box getTechLayer] getName] [box_um [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
        }
      }
    }
  }
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    if {[in_keepout [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]} {
      lappend offenders "fill [[$fill getTechLayer] getName] [box_um [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]"
    }
  }
  result [expr {![llength $offenders]}] "keep-out pins and fill: [llength $offenders] shapes inside"
  report_offenders $offenders

  # Utilization as sign-off computes it: cells without fill and decap, plus macros, over the whole core
  set cells 0.0
  set macros 0.0
  set others [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master isCore]} {
      if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} continue
      set cells [expr {$cells + $area}]
    } else {
      dict incr others [$master getType]
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {100.0 * ($cells + $macros) / $core_area}]
  lassign $::utilization_window low high
  listed_result [expr {$utilization >= $low && $utilization <= $high}] final:utilization \
    [format "utilization %.2f%% within %.1f to %.1f%%: cells %.2f um2, macros %.2f um2, core %s um (%.2f um2), die %s um" \
      $utilization $low $high $cells $macros [box_um [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $core_area \
      [box_um [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
  puts "note: not counted, as neither core cells nor macros: [join [lmap {type count} $others { string cat "$count $type" }] {, }]"

  # Antennas at the macros' inputs, with each macro's own metal
  source flow/macro_antennas.tcl
  set misses [macro_antenna_misses $checks/antennas_scratch.txt 0.9]
  result [expr {![llength $misses]}] "macro input antennas with the macro's own metal: [llength $misses] over 90% of the limit"
  report_offenders $misses
}

# Extraction of the final database, when the flow's own is not given
proc extraction {} {
  read_views {}
  read_db $::env(FINAL_ODB)
  extract_corners $::env(FINAL_SPEF)
  foreach corner {slow fast} {
    result [file exists $::env(FINAL_SPEF)_$corner.spef] "extraction written to $::env(FINAL_SPEF)_$corner.spef"
  }
}

# Latest rising arrival at a clock pin from an edge of the clock at its
# source, in ns, or nothing when the clock does not reach the pin
proc insertion_ns {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark] || $name ne $clock} continue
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

# Insertion of every pin in a dict of cell names and clock pins
proc insertions {pins clock} {
  set times {}
  dict for {cell pin} $pins {
    set time [insertion_ns $pin $clock]
    if {$time ne ""} {
      dict set times $cell $time
    }
  }
  return $times
}

proc spread {times} {
  set values [dict values $times]
  if {![llength $values]} {
    return [list 0 - - - -]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list [llength $values] [format %.3f $low] [format %.3f [mean $values]] [format %.3f $high] [format %.3f [expr {$high - $low}]]
}

proc clock_checks {corner} {
  set fast_libs [list \
    $::platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $::platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
  foreach master $::macro_masters {
    lappend fast_libs $::sram_dir/lib/${master}_fast_1p32V_m55C.lib
  }
  set libs [dict create slow [concat $::cell_libs $::pad_libs $::macro_libs] fast $fast_libs]
  read_views [dict get $libs $corner]
  read_db $::env(FINAL_ODB)
  set ::flow_sdc constraints/yeppoon_func.sdc
  read_flow_sdc
  source $::rc_script
  set_propagated_clock [all_clocks]
  set spef $::env(FINAL_SPEF)_$corner.spef
  if {![file exists $spef]} {
    error "no extraction $spef"
  }
  read_spef $spef
  sta::worst_slack -max

  # Register clock pins of each clock, without macros and clock gates
  set clock_names [lmap clock [all_clocks] { get_name $clock }]
  foreach name {clk_core ts0_clk ts1_clk ts2_clk ts3_clk spi_sck} {
    result [expr {$name in $clock_names}] "$corner clock $name is defined in func"
  }
  foreach name $clock_names {
    set registers($name) [dict create]
    foreach pin [all_registers -clock [get_clocks $name] -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[string match RM_IHPSG13_* [get_property $cell ref_name]] || [string match sg13g2_*lgcp_* [get_property $cell ref_name]]} continue
      dict set registers($name) [get_full_name $cell] $pin
    }
  }

  # Registers on port paths: those that a path from a timed input reaches
  # and those that launch a path to a timed output
  set port_cells {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[get_property $path_end startpoint_clock] eq "NULL"} continue
    set cell [get_cells -quiet -of_objects [get_property $path_end endpoint]]
    if {[llength $cell]} {
      lappend port_cells [get_full_name $cell]
    }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[get_property $path_end endpoint_clock] eq "NULL"} continue
    lappend port_cells [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]]
  }
  set port_cells [lsort -unique $port_cells]

  # A register behind a test-mode clock mux is listed under clk_core as
  # well as its own clock, but in func only its own clock reaches it
  set unclocked [lsort -unique [concat {*}[lmap name $clock_names { dict keys $registers($name) }]]]
  foreach name $clock_names {
    set times($name) [insertions $registers($name) $name]
    set unclocked [lmap cell $unclocked { if {[dict exists $times($name) $cell]} continue; set cell }]
  }
  result [expr {![llength $unclocked]}] "$corner every register clock pin has a clock arrival: [llength $unclocked] have none"
  report_offenders $unclocked

  set table [open $::checks/clocks_$corner.txt w]
  puts $table [format "%-10s %9s %7s %7s %7s %7s %9s %7s %7s %7s" \
    clock registers min mean max spread port_regs min max spread]
  foreach name $clock_names {
    set clock [get_clocks $name]
    set sources [lmap source [get_property $clock sources] { get_full_name $source }]
    lassign [spread $times($name)] count low average high width
    if {$count == 0 && [get_property $clock is_generated] && [llength [get_ports -quiet $sources]]
        && [get_property [get_ports $sources] direction] eq "output"} {
      puts $table [format "%-10s %9d   forwarded on port %s" $name 0 $sources]
      puts "note: $corner $name is forwarded on port $sources and clocks no register"
      continue
    }
    result [expr {$count > 0}] "$corner $name reaches $count register clock pins"
    set elsewhere [expr {[dict size $registers($name)] - $count}]
    if {$elsewhere} {
      puts "note: $corner $elsewhere more registers are listed under $name but timed on another clock"
    }
    set port_times [dict filter $times($name) script {cell time} { expr {$cell in $port_cells} }]
    lassign [spread $port_times] port_count port_low - port_high port_width
    puts $table [format "%-10s %9d %7s %7s %7s %7s %9d %7s %7s %7s" \
      $name $count $low $average $high $width $port_count $port_low $port_high $port_width]
    set largest($name) $high
  }

  # Bounds on the largest insertion
  foreach name {ts0_clk ts1_clk ts2_clk ts3_clk} {
    if {![info exists largest($name)] || $largest($name) eq "-"} continue
    result [expr {$largest($name) < $::stream_insertion_max}] \
      [format "%s %s insertion below %.2f ns: largest %s ns" $corner $name $::stream_insertion_max $largest($name)]
  }
  if {$corner eq "slow" && [info exists largest(spi_sck)] && $largest(spi_sck) ne "-"} {
    result [expr {$largest(spi_sck) < $::spi_insertion_max}] \
      [format "%s spi_sck insertion below %.2f ns: largest %s ns" $corner $::spi_insertion_max $largest(spi_sck)]
  }

  # Each macro against the registers that its pins exchange data with
  puts $table ""
  puts $table [format "%-24s %7s %9s %7s %9s" macro A_CLK partners lead partner_n]
  lassign $::macro_lead_window low high
  set core_registers $registers(clk_core)
  set macros [macro_instances]
  set planned [expr {[llength $::macro_plan] / 4}]
  result [expr {[llength $macros] == $planned}] "$corner [llength $macros] macros found, $planned planned"
  foreach inst $macros {
    set macro [$inst getName]
    set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
    set outputs [get_pins -of_objects [get_cells $macro] -filter "direction == output"]
    set partners [dict create]
    foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]] {
      if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $core_registers $cell]} {
        dict set partners $cell [dict get $core_registers $cell]
      }
    }
    set clock_pin [insertion_ns [get_pins $macro/A_CLK] clk_core]
    set partner_times [dict values [dict filter $times(clk_core) script {cell time} { dict exists $partners $cell }]]
    if {$clock_pin eq "" || ![llength $partner_times]} {
      result 0 "$corner macro $macro has a clk_core arrival and timed partners"
      continue
    }
    set lead [expr {[mean $partner_times] - $clock_pin}]
    puts $table [format "%-24s %7.3f %9.3f %7.3f %9d" $macro $clock_pin [mean $partner_times] $lead [llength $partner_times]]
    if {$corner eq "slow"} {
      set ok [expr {$lead >= $low && $lead <= $high}]
      result $ok [format "%s macro lead %s %.2f to %.2f ns: %s %.3f ns" $corner [expr {$ok ? "within" : "outside"}] $low $high $macro $lead]
    }
  }
  close $table
  set handle [open $::checks/clocks_$corner.txt]
  puts [read $handle]
  close $handle
}

# Bounds, which a test's settings file may change
set utilization_window {51.0 53.0}
set macro_lead_window {0.3 0.7}
set stream_insertion_max 1.9
set spi_insertion_max 5.0

set step [expr {[info exists ::env(FINAL_STEP)] ? $::env(FINAL_STEP) : ""}]
set status [catch {
  foreach name {FINAL_STEP FINAL_ODB FINAL_CHECKS} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  if {![file exists $::env(FINAL_ODB)]} {
    error "no database $::env(FINAL_ODB)"
  }
  set checks $::env(FINAL_CHECKS)
  source [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
  source flow/procs.tcl
  set_thread_count 2
  switch -- $step {
    layout { layout_checks }
    extract { extraction }
    slow - fast { clock_checks $step }
    default { error "unknown step '$step'" }
  }
} message]
if {$status} {
  puts "FAIL $step check could not run: $message"
  exit 1
}
if {$failures} {
  puts "FINAL $step FAIL: $failures checks failed"
  exit 1
}
puts "FINAL $step PASS"
