# Floorplan and scan targets of the placed yeppoon_chip, run by openroad
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set failures 0

proc result {ok what} {
  puts "[expr {$ok ? "pass" : "fail"}] $what"
  if {!$ok} {
    incr ::failures
  }
}

source scripts/listed_misses.tcl

proc run_checks {} {
  global settings flow_dir
  uplevel #0 [list source $settings]
  uplevel #0 [list source flow/procs.tcl]
  foreach name {target_utilization route_growth keepout_size pad_groups macro_plan signal_layers
                scan_chains scan_in_pins scan_out_pins scan_balance scan_data_pin scan_out_pin no_chain_end min_channel lockup_cell} {
    if {![info exists ::$name]} {
      error "$settings does not set $name"
    }
    upvar #0 $name $name
  }
  load_views
  read_db $flow_dir/3_place.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]

  # Utilization as sign-off computes it: cells without fill and decap, plus macros, over the whole core
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master isCore]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set utilization [expr {100.0 * ($cells + $macros) / $core_area}]
  set target [expr {100.0 * $target_utilization}]
  result [expr {abs($target - 52.0) < 1e-6}] "planned utilization [format %.1f $target]% is the specification's 52%"

  # The target is the routed design's, so the placed cells are grown by the
  # measured placement-to-route growth before the comparison.
  set routed [expr {100.0 * ($cells * $route_growth + $macros) / $core_area}]
  puts [format "placed utilization %.2f%%, expected after routing %.2f%% (cells times %.2f)" $utilization $routed $route_growth]
  listed_result [expr {abs($routed - 52.0) <= 1.0}] floorplan:routed_utilization \
    "expected routed utilization [format %.2f $routed]% within 1 point of 52%"

  # Keep-out: empty, blocked for placement and on every routing layer, and no grid inside
  lassign [keepout_box] kx0 ky0 kx1 ky1
  result [expr {$kx1 - $kx0 == round($keepout_size * $dbu) && $kx1 == [$core xMax] && $ky1 == [$core yMax]}] \
    "keep-out is $keepout_size um square at the north-east core corner"
  set inside {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < $kx1 && $kx0 < [$box xMax] && [$box yMin] < $ky1 && $ky0 < [$box yMax]} {
      lappend inside [$inst getName]
    }
  }
  result [expr {[llength $inside] == 0}] "no instance in the keep-out [lrange $inside 0 4]"
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
      set covered 1
    }
  }
  result $covered "a placement blockage covers the keep-out"
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  set open {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
      lappend open [$layer getName]
    }
  }
  result [expr {[llength $open] == 0}] "routing blockages on every layer over the keep-out, open: $open"
  set shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMin] < $kx1 && $kx0 < [$box xMax] && [$box yMin] < $ky1 && $ky0 < [$box yMax]} {
          incr shapes
        }
      }
    }
  }
  result [expr {$shapes == 0}] "power grid cut around the keep-out ($shapes shapes inside)"

  # Pads on their sides, in the planned order
  set planned {}
  foreach {side groups} $pad_groups {
    set along {}
    foreach {anchor names} $groups {
      foreach name $names {
        set inst [$block findInst u_pad_$name]
        if {$inst eq "NULL"} {
          result 0 "pad u_pad_$name exists"
          continue
        }
        lappend planned u_pad_$name
        set box [$inst getBBox]
        set distances [dict create \
          west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
          south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
        set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
        result [expr {$nearest eq $side}] "u_pad_$name on the $side side"
        lappend along [expr {$side in {west east} ? [$box yMin] : [$box xMin]}]
      }
    }
    result [expr {$along eq [lsort -integer $along]}] "pads of the $side side in the planned order"
  }
  set others {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [$inst getName] ni $planned} {
      lappend others [$inst getName]
    }
  }
  result [expr {[llength $others] == 0}] "every pad has a planned side [lrange $others 0 4]"

  # Macros: allowed orientations as planned, pins facing an open channel
  set macros [macro_instances]
  set boxes [lmap inst $macros { $inst getBBox }]
  foreach {pattern master orient place} $macro_plan {
    result [expr {$orient in {R0 MX MY R180}}] "planned orientation $orient of $pattern keeps the pins on a horizontal edge"
    set found [lmap inst $macros { if {![string match $pattern [$inst getName]]} continue; set inst }]
    if {[llength $found] != 1} {
      result 0 "$pattern matches one macro"
      continue
    }
    set inst [lindex $found 0]
    set name [$inst getName]
    result [expr {[$inst getOrient] eq $orient}] "$name is [$inst getOrient], planned $orient"
    set box [$inst getBBox]
    set sum 0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set pin [$iterm getBBox]
      incr sum [expr {([$pin yMin] + [$pin yMax]) / 2}]
      incr count
    }
    set pins_up [expr {$count && $sum / $count > ([$box yMin] + [$box yMax]) / 2}]
    set edge [expr {$pins_up ? [$box yMax] : [$box yMin]}]
    set room [expr {$pins_up ? [$core yMax] - $edge : $edge - [$core yMin]}]
    foreach other $boxes {
      if {[$other xMax] <= [$box xMin] || [$other xMin] >= [$box xMax]} continue
      if {$pins_up && [$other yMin] >= $edge} {
        set room [expr {min($room, [$other yMin] - $edge)}]
      } elseif {!$pins_up && [$other yMax] <= $edge} {
        set room [expr {min($room, $edge - [$other yMax])}]
      }
    }
    result [expr {$room >= $min_channel * $dbu}] \
      "$name pins face [expr {$pins_up ? "north" : "south"}] onto [format %.1f [expr {double($room) / $dbu}]] um of channel"
  }

  # Scan chains, traced from each scan-in pin to its kept scan-out buffer.
  # Repair may have put buffers into a chain, so each link is searched for
  # through buffers.
  proc next_link {net tail} {
    set front [list $net]
    for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          if {$iterm eq $tail} {
            return [list end $iterm]
          }
          set inst [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          set master [[$inst getMaster] getName]
          if {$pin eq $::scan_data_pin} {
            return [list register $iterm]
          }
          if {$pin eq "D" && $master eq $::lockup_cell} {
            return [list lockup $iterm]
          }
          if {[string match sg13g2_buf_* $master] && [$iterm isInputSignal]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
              lappend next $out
            }
          }
        }
      }
      set front $next
    }
    return {}
  }
  set lengths {}
  set chained 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [split [lindex $scan_in_pins $chain] /] inst_name pin_name
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    lassign [split [lindex $scan_out_pins $chain] /] tail_name tail_pin
    set tail [[$block findInst $tail_name] findITerm $tail_pin]
    set length 0
    set last ""
    set ended 0
    while {$net ne "NULL" && $length <= 100000} {
      lassign [next_link $net $tail] kind iterm
      if {$kind eq "end"} {
        set ended 1
        break
      }
      if {$kind eq ""} break
      set inst [$iterm getInst]
      if {$kind eq "register"} {
        incr length
        set last [$inst getName]
        set net [[$inst findITerm $scan_out_pin] getNet]
      } else {
        set net [[$inst findITerm Q] getNet]
      }
    }
    result $ended "chain $chain runs from [lindex $scan_in_pins $chain] to [lindex $scan_out_pins $chain] through $length registers"
    result [expr {$last ne "" && ![string match $no_chain_end $last]}] "chain $chain does not end on a synchroniser's first stage ($last)"
    lappend lengths $length
    incr chained $length
  }
  set scan_registers 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm $scan_data_pin] ne "NULL"} {
      incr scan_registers
    }
  }
  result [expr {$chained == $scan_registers}] "$chained of $scan_registers scan registers are on a chain"
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {$longest ? double($longest - [tcl::mathfunc::min {*}$lengths]) / $longest : 1.0}]
  result [expr {[llength $lengths] == 4 && $spread <= 0.05}] \
    "[llength $lengths] chains of $lengths registers, within [format %.2f [expr {100 * $spread}]]% of each other"

  # Signals stay on Metal1 to Metal5
  foreach layer $signal_layers {
    result [expr {$layer in {Metal1 Metal2 Metal3 Metal4 Metal5}}] "signal routing layer $layer is one of Metal1 to Metal5"
  }
}

if {[catch run_checks message]} {
  puts "fail the check could not run: $message"
  puts "FLOORPLAN FAIL"
  exit 1
}
if {$failures} {
  puts "FLOORPLAN FAIL: $failures checks failed"
  exit 1
}
puts "FLOORPLAN PASS"
