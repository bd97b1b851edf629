# Floorplan of yeppoon_chip: outline, pad ring, macros and keep-out
source flow/settings.tcl
source flow/procs.tcl
set out $::env(FLOW_DIR)
set reports $out/reports
set_thread_count $threads

load_views
read_verilog $out/1_synth.v
link_design $design_top
set_dont_use [get_lib_cells -quiet $dont_use]
read_flow_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc snap {value step {rounding round}} { expr {[tcl::mathfunc::$rounding [expr {double($value) / $step}]] * $step} }

# Synthesized cells by unit. ABC's buffers and the ties are left out of the
# logic, and each flip-flop counts at the area of the scan flip-flop that
# will replace it.
proc area_of {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}
set db [ord::get_db]
set macro_area 0.0
set totals [dict create cells 0 logic 0 buffers 0 flops 0 area 0.0 logic_area 0.0 sizing_area 0.0]
set units [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
    continue
  }
  if {![$master isCore]} continue
  set area [area_of $master]
  set unit [join [lrange [split [$inst getName] .] 0 1] .]
  if {![string match u_* $unit]} {
    set unit "(gates that flat synthesis left unnamed)"
  }
  if {![dict exists $units $unit]} {
    dict set units $unit {cells 0 logic 0 buffers 0 flops 0 area 0.0 logic_area 0.0 sizing_area 0.0}
  }
  set kind [expr {[string match sg13g2_buf_* $name] ? "buffers" : [string match sg13g2_tie* $name] ? "ties" : "logic"}]
  set sizing $area
  if {[dict exists $scan_twin $name]} {
    set sizing [area_of [$db findMaster [dict get $scan_twin $name]]]
  }
  foreach key [list totals units] {
    set counts [expr {$key eq "totals" ? $totals : [dict get $units $unit]}]
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + $area}]
    if {$kind eq "buffers"} {
      dict incr counts buffers
    } elseif {$kind eq "logic"} {
      dict incr counts logic
      dict set counts logic_area [expr {[dict get $counts logic_area] + $area}]
      dict set counts sizing_area [expr {[dict get $counts sizing_area] + $sizing}]
      if {[string match sg13g2_*df* $name]} {
        dict incr counts flops
      }
    }
    if {$key eq "totals"} { set totals $counts } else { dict set units $unit $counts }
  }
}
set cell_area [dict get $totals sizing_area]

set handle [open $reports/2_1_synth_units.txt w]
set format "%-42s %7s %7s %7s %6s %11s %11s"
puts $handle [format $format unit cells logic buffers flops area_um2 logic_um2]
foreach unit [lsort [dict keys $units]] {
  set counts [dict get $units $unit]
  puts $handle [format $format $unit [dict get $counts cells] [dict get $counts logic] [dict get $counts buffers] \
    [dict get $counts flops] [format %.1f [dict get $counts area]] [format %.1f [dict get $counts logic_area]]]
}
puts $handle [format $format total [dict get $totals cells] [dict get $totals logic] [dict get $totals buffers] \
  [dict get $totals flops] [format %.1f [dict get $totals area]] [format %.1f [dict get $totals logic_area]]]
puts $handle [format "\nlogic area with scan flip-flops %.1f um2, macros %.1f um2" $cell_area $macro_area]
close $handle

# ABC's buffers go, and repair puts back what the placed nets need. The
# kept scan tail buffers stay.
set scan_tails [get_cells {u_core.u_scan*.u_tail}]
set_dont_touch $scan_tails
remove_buffers
unset_dont_touch $scan_tails

# Outline
# The die was frozen with the RTL. The core keeps its height and takes the
# width that the synthesized area needs, centred in the die, so that
# utilization follows the cells while the outline stays.
set core_area [expr {($cell_area * $area_growth + $macro_area) / $target_utilization}]
set core_h [snap $core_height $row_height floor]
set die_sites [expr {round($die_width / $site_width)}]
set core_sites [expr {round($core_area / $core_h / $site_width)}]
set margin_sites [expr {($die_sites - $core_sites) / 2}]
set core_w [expr {($die_sites - 2 * $margin_sites) * $site_width}]
set core_x0 [expr {$margin_sites * $site_width}]
if {$core_x0 < $ring_margin} {
  error "a core of $core_w um leaves [format %.2f $core_x0] um for the ring, less than $ring_margin um"
}
set core_y0 [snap $ring_margin $row_height ceil]
set core_x1 [expr {$core_x0 + $core_w}]
set core_y1 [expr {$core_y0 + $core_h}]
set die_w [expr {$core_x1 + $core_x0}]
set die_h [expr {$core_y1 + $core_y0}]
initialize_floorplan -die_area "0 0 $die_w $die_h" -core_area "$core_x0 $core_y0 $core_x1 $core_y1" -site $site

# Tracks on the cells' own pitches
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros
proc macro_named {pattern master} {
  set found [lmap inst [macro_instances] { if {![string match $pattern [$inst getName]]} continue; set inst }]
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  set inst [lindex $found 0]
  if {[[$inst getMaster] getName] ne $master} {
    error "[$inst getName] is a [[$inst getMaster] getName], planned as $master"
  }
  return $inst
}
foreach {pattern master orient place} $macro_plan {
  set inst [macro_named $pattern $master]
  dict set macro $place [list $inst $orient [um [[$inst getMaster] getWidth]] [um [[$inst getMaster] getHeight]]]
}
proc height_of {place} { lindex [dict get $::macro $place] 3 }
proc width_of {place} { lindex [dict get $::macro $place] 2 }

# West column: the three channels share what the six macros leave, in the
# architecture's proportion, and each must stay wide enough for its logic.
set stacked 0.0
foreach place {west_bottom above_channel_a back_of_q1 above_channel_s back_of_desc west_top} {
  set stacked [expr {$stacked + [height_of $place]}]
}
set free [expr {$core_h - $stacked - 2 * $macro_gap}]
set share_total [tcl::mathop::+ {*}[dict values $channel_shares]]
foreach {name share} $channel_shares {
  set planned($name) [expr {$free * $share / $share_total}]
}

set column_x $core_x0
set y(west_bottom) $core_y0
set y(above_channel_a) [expr {$core_y0 + [snap [expr {[height_of west_bottom] + $planned(a)}] $row_height]}]
set y(back_of_q1) [expr {$core_y0 + [snap [expr {$y(above_channel_a) - $core_y0 + [height_of above_channel_a] + $macro_gap}] $row_height ceil]}]
set y(above_channel_s) [expr {$core_y0 + [snap [expr {$y(back_of_q1) - $core_y0 + [height_of back_of_q1] + $planned(s)}] $row_height]}]
set y(back_of_desc) [expr {$core_y0 + [snap [expr {$y(above_channel_s) - $core_y0 + [height_of above_channel_s] + $macro_gap}] $row_height ceil]}]
set y(west_top) [expr {$core_y0 + [snap [expr {$core_h - [height_of west_top]}] $row_height floor]}]

set channel(a) [expr {$y(above_channel_a) - $y(west_bottom) - [height_of west_bottom]}]
set channel(s) [expr {$y(above_channel_s) - $y(back_of_q1) - [height_of back_of_q1]}]
set channel(b) [expr {$y(west_top) - $y(back_of_desc) - [height_of back_of_desc]}]
foreach name {a s b} {
  if {$channel($name) < $min_channel} {
    error "channel [string toupper $name] is [format %.1f $channel($name)] um, below $min_channel"
  }
}

set placed {}
foreach {pattern master orient place} $macro_plan {
  lassign [dict get $macro $place] inst orient width height
  switch $place {
    east_bottom {
      set location [list [snap [expr {$core_x1 - $width}] $site_width floor] $core_y0]
      set fmap_x [lindex $location 0]
    }
    west_of_fmap1 {
      set location [list [snap [expr {$fmap_x - $fmap_gap - $width}] $site_width floor] $core_y0]
    }
    default {
      set location [list $column_x $y($place)]
    }
  }
  place_macro -macro_name [$inst getName] -location $location -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend placed [format "%-28s %-3s %9.2f %9.2f" [$inst getName] $orient {*}$location]
}

# Keep-out at the north-east core corner
set keepout [list [expr {$core_x1 - $keepout_size}] [expr {$core_y1 - $keepout_size}] $core_x1 $core_y1]
set keepout_dbu [lmap value $keepout { expr {round($value * $dbu)} }]
odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer {*}$keepout_dbu
}

# One tie cell for each tied pin, placed beside it, in place of the single
# tie that synthesis leaves for the whole chip
foreach {cell pin} [concat $tie_low $tie_high] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$pin
}

# Rows stop at the macro halos and 1 um short of the keep-out, because the
# cells' NWell reaches 0.16 um past their outline
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set row_stop_x [expr {[lindex $keepout_dbu 0] - round($keepout_row_margin * $dbu)}]
set row_stop_y [expr {[lindex $keepout_dbu 1] - round($keepout_row_margin * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_stop_y || [$box xMax] <= $row_stop_x} continue
  set site_dbu [[$row getSite] getWidth]
  set sites [expr {($row_stop_x - [$box xMin]) / $site_dbu}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set site_ref [$row getSite]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site_ref {*}$origin $orient HORIZONTAL $sites $site_dbu
  }
}

# Supplies
foreach {net patterns} $supply_pin_patterns {
  set kind [expr {[string match *SS $net] ? "-ground" : "-power"}]
  foreach pattern $patterns {
    add_global_connection -net $net -pin_pattern $pattern $kind
  }
}

# Pad ring
set io_offset [expr {$bondpad_size + $sealring_offset}]
make_fake_io_site -name IOLibSite -width 1 -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

set row_start [expr {$io_offset + $io_length}]
set row_end(west) [expr {$die_h - $row_start}]
set row_end(east) $row_end(west)
set row_end(north) [expr {$die_w - $row_start}]
set row_end(south) $row_end(north)
set anchor(west,channel_a) [expr {$y(west_bottom) + [height_of west_bottom] + $channel(a) / 2}]
set anchor(west,upper_half) [expr {$core_y0 + 0.75 * $core_h}]
set anchor(north,west_half) [expr {$core_x0 + 0.15 * $core_w}]
set anchor(north,q3_east_end) [expr {$column_x + [width_of west_top]}]
set anchor(north,keepout) [expr {[lindex $keepout 0] + $keepout_size / 2}]
set anchor(east,keepout) [expr {[lindex $keepout 1] + $keepout_size / 2}]
set anchor(east,middle_below_keepout) [expr {($row_start + [lindex $keepout 1]) / 2}]
set anchor(south,west_quarter) [expr {$core_x0 + 0.25 * $core_w}]
set anchor(south,middle) [expr {$die_w / 2}]
set anchor(south,east_quarter) [expr {$core_x0 + 0.75 * $core_w}]

# Each group is centred on its anchor, then pushed along the row only as far
# as it must be to clear its neighbours and the row ends.
set rows {west IO_WEST north IO_NORTH east IO_EAST south IO_SOUTH}
set gap [expr {$pad_pitch - $io_width}]
set pad_report {}
foreach {side groups} $pad_groups {
  set starts {}
  set lengths {}
  set next $row_start
  foreach {anchor_name names} $groups {
    set length [expr {([llength $names] - 1) * $pad_pitch + $io_width}]
    set start [expr {[info exists anchor($side,$anchor_name)] ? round($anchor($side,$anchor_name) - $length / 2) : $next}]
    set start [expr {max($start, $next)}]
    lappend starts $start
    lappend lengths $length
    set next [expr {$start + $length + $gap}]
  }
  set limit [expr {floor($row_end($side))}]
  for {set index [expr {[llength $starts] - 1}]} {$index >= 0} {incr index -1} {
    set start [expr {min([lindex $starts $index], $limit - [lindex $lengths $index])}]
    if {$start < $row_start} {
      error "the pads of the $side side do not fit in its row"
    }
    lset starts $index $start
    set limit [expr {$start - $gap}]
  }
  foreach {anchor_name names} $groups start $starts {
    foreach name $names {
      set centre [expr {$start + $io_width / 2}]
      place_pad -row [dict get $rows $side] -location $start u_pad_$name
      lappend pad_report [format "%-6s %-22s %8.1f" $side u_pad_$name $centre]
      set start [expr {$start + $pad_pitch}]
    }
  }
}
set unplaced [lmap inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]] || [$inst isPlaced]} continue
  $inst getName
}]
if {[llength $unplaced]} {
  error "pads without a place in the ring: $unplaced"
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond $bondpad u_pad_* -offset [list 5.0 [expr {-$bondpad_size}]]

# Port pins
# Each port's pin is its pad pin's strip on Metal5, the same 70 x 3 um
# rectangle on every metal, so no signal net reaches above Metal5. The bond
# pad joins the pad inside the pad cell.
set port_layer [[ord::get_db_tech] findLayer [lindex $signal_layers end]]
foreach inst [$block getInsts] {
  set iterm [$inst findITerm pad]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set bterms [[$iterm getNet] getBTerms]
  if {[llength $bterms] != 1} {
    error "pad [$inst getName] does not reach exactly one port"
  }
  set bterm [lindex $bterms 0]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set box [$iterm getBBox]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $port_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $bpin setPlacementStatus FIRM
}
remove_io_rows

global_connect
fail_on_floating_supply
fail_on_illegal_macros

# Reports
set handle [open $reports/2_1_floorplan.txt w]
puts $handle [format "logic area with scan   %12.1f um2" $cell_area]
puts $handle [format "macro area             %12.1f um2" $macro_area]
puts $handle [format "planned core area      %12.1f um2 at %.2f, cells times %.2f" $core_area $target_utilization $area_growth]
puts $handle [format "core                   %8.2f x %8.2f um at (%.2f, %.2f)" $core_w $core_h $core_x0 $core_y0]
puts $handle [format "die                    %8.2f x %8.2f um" $die_w $die_h]
puts $handle [format "channels A S B         %8.2f %8.2f %8.2f um" $channel(a) $channel(s) $channel(b)]
puts $handle [format "keep-out               %.2f %.2f %.2f %.2f" {*}$keepout]
puts $handle "\nmacros (lower-left)"
puts $handle [join $placed \n]
puts $handle "\npads (centre along the side)"
puts $handle [join $pad_report \n]
close $handle
puts [read [open $reports/2_1_floorplan.txt]]

write_db $out/2_1_floorplan.odb
