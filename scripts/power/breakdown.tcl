# Clock and register power of yeppoon_chip at the typical corner, by clock and by unit
# From the project root: POWER_ODB=<routed .odb> POWER_SIGNOFF=<folder of signoff --only power --out> POWER_OUT=<folder>
#   openroad -no_init -exit -threads 4 scripts/power/breakdown.tcl   (without POWER_SIGNOFF: placement RC, clocks only)
source flow/settings.tcl
source flow/procs.tcl

proc required_file {path what} {
  if {![file isfile $path]} {
    error "$what not found: $path"
  }
  return $path
}

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

proc heading {text} {
  puts "\n== $text"
}

set odb [required_file $::env(POWER_ODB) "database"]
set out $::env(POWER_OUT)
file mkdir $out
set signoff [expr {[info exists ::env(POWER_SIGNOFF)] ? $::env(POWER_SIGNOFF) : ""}]
set mode_sdc constraints/yeppoon_func.sdc

# Typical views
# With a sign-off folder we take the Liberty files and the parasitics that
# its power session read, so that every instance draws what sign-off
# counted for it. Its macro views have their clocked arcs made combinational.
if {$signoff eq ""} {
  set libs [concat [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib] \
    [lmap master $macro_masters { string cat $sram_dir/lib/${master}_typ_1p20V_25C.lib }]]
} else {
  set session [read [open [required_file $signoff/power/power.tcl "sign-off power session"]]]
  if {![regexp {set ::so::libs (\[list [^\n]*\])} $session -> libs] || ![regexp {set ::so::spef "([^"]+)"} $session -> spef]} {
    error "$signoff/power/power.tcl names no Liberty files or no SPEF"
  }
  set libs [subst $libs]
}
foreach lib $libs {
  read_liberty [required_file $lib "Liberty"]
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

# Parasitics and activity
# Sign-off's power session defines no clock, because the timer would run
# every clock at its SDC rate over the simulated activity. The mode's SDC is
# therefore read only after the power has been taken.
if {$signoff eq ""} {
  source $layer_rc_file
  dict for {layer values} $layer_rc_nominal {
    set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
  }
  dict for {via resistance} $via_res_nominal {
    set_layer_rc -via $via -resistance $resistance
  }
  set_wire_rc -signal -resistance [lindex $signal_rc_nominal 0] -capacitance [lindex $signal_rc_nominal 1]
  set_wire_rc -clock -resistance [lindex $signal_rc_nominal 0] -capacitance [lindex $signal_rc_nominal 1]
  estimate_parasitics -placement
  read_sdc $mode_sdc
  set_power_activity -global -density 0 -duty 0.5
  set activity_source "SDC clocks only, data activity 0, placement parasitics"
} else {
  required_file $spef "typical SPEF"
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  source [required_file $signoff/power/ports.sdc "port loads of the power session"]
  namespace eval ::so {}
  source [required_file $signoff/activity/activity.tcl "workload activity"]
  set activity_source "workload activity of $signoff/activity/activity.tcl, parasitics of $spef"
}
puts "database $odb"
puts "activity $activity_source"

heading "report_power, $activity_source"
report_power -digits 4
report_activity_annotation

# Power of every instance
set instances [sta::network_leaf_instances]
foreach inst $instances {
  set power([plain $inst]) [sta::instance_power $inst $scene]
}

# Clock nets, traced up from every Liberty clock pin through the tree's
# buffers, delay cells, muxes and clock gates to the pads
set queue {}
foreach inst $instances {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[$pin liberty_port] ne "NULL" && [$pin net] ne "NULL" && [get_property $pin is_clock]} {
      lappend queue [sta::sta_to_db_net [$pin net]]
    }
  }
}
set traced [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set name [$net getName]
  if {[dict exists $traced $name]} continue
  dict set traced $name 1
  set driver [driver_of $net]
  if {$driver eq "NULL" || [string match PAD* [[[$driver getInst] getMaster] getType]]} continue
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A A0 A1 CLK} && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}

# Second pass: data activity 0, the clock nets as simulated. The duties are
# read before any is set, because each change makes the timer propagate
# the activity again at the next read.
set data_pins {}
foreach inst $instances {
  foreach pin [get_pins -of_objects $inst] {
    set net [$pin net]
    if {$net eq "NULL" || [dict exists $traced [[sta::sta_to_db_net $net] getName]]} continue
    lappend data_pins $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $data_pins {
  sta::set_power_pin_activity $pin 0 $duty
}
heading "report_power, clock nets only"
report_power -digits 4
foreach inst [all_registers -cells] {
  set clock_pin_power([plain $inst]) [lindex [sta::instance_power $inst $scene] 0]
}

# Groups as sign-off forms them: registers, cells that drive a clock, macros and pads
if {$signoff ne ""} {
  read_sdc $mode_sdc
}
set group [dict create]
foreach inst [all_registers -cells] {
  dict set group [plain $inst] sequential
}
set clock_cells {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {![llength $clocks]} continue
  set inst [plain [$pin instance]]
  dict set group $inst clock
  dict set clock_of $inst [lsort $clocks]
  lappend clock_cells $inst
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set type [[$inst getMaster] getType]
  if {[string match PAD* $type]} {
    dict set group $name pad
  } elseif {[$inst isBlock]} {
    dict set group $name macro
  }
}

proc unit_of {name} {
  set levels [split $name .]
  expr {[llength $levels] > 2 ? [join [lrange $levels 0 1] .] : "top"}
}

# Empty for the dummy loads that the tree builder leaves unconnected
proc output_net {inst_name} {
  set pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"]
  set net [$pin net]
  expr {$net eq "NULL" ? "" : $net}
}

# Tree of each clock: parent, level, branch and the units below each cell
set clock_cells [lsort -unique [lmap inst $clock_cells { if {[dict get $group $inst] ne "clock"} continue; set inst }]]
foreach inst $clock_cells {
  set parent_of($inst) ""
  foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == input"] {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {![llength $clocks] || [lindex $clocks 0] ni [dict get $clock_of $inst]} continue
    foreach driver [get_pins -quiet -of_objects [$pin net] -filter "direction == output"] {
      set parent_of($inst) [plain [$driver instance]]
    }
  }
  if {$parent_of($inst) eq ""} {
    error "clock cell $inst has no driver on its clock input"
  }
}
foreach inst $clock_cells {
  set net [output_net $inst]
  if {$net ne "" && ![dict exists $traced [[sta::sta_to_db_net $net] getName]]} {
    error "the clock net [get_full_name $net] was not traced, so the second pass did not keep its activity"
  }
}

proc level_of {inst} {
  set parent $::parent_of($inst)
  expr {[info exists ::parent_of($parent)] ? [level_of $parent] + 1 : 1}
}
proc branch_of {inst} {
  set master [get_property [get_cells $inst] ref_name]
  if {[string match *lgcp* $master]} {
    return "[lindex [dict get $::clock_of $inst] 0] via [join [lrange [split $inst .] 2 end-1] .]"
  }
  set parent $::parent_of($inst)
  if {[info exists ::parent_of($parent)]} {
    return [branch_of $parent]
  }
  join [dict get $::clock_of $inst] +
}

# Loads of each clock cell, and the units that its registers and macros are in
foreach inst $clock_cells {
  set net [output_net $inst]
  set children($inst) {}
  set sinks($inst) {}
  if {$net eq ""} continue
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set load [plain [$pin instance]]
    if {[info exists parent_of($load)] && $parent_of($load) eq $inst} {
      if {[output_net $load] ne ""} {
        lappend children($inst) $load
      }
    } elseif {[dict exists $group $load]} {
      lappend sinks($inst) $load
    }
  }
}
proc units_below {inst} {
  if {[info exists ::units_memo($inst)]} {
    return $::units_memo($inst)
  }
  set units [lmap sink $::sinks($inst) { unit_of $sink }]
  if {![llength $::sinks($inst)] && ![llength $::children($inst)]} {
    set units [units_below $::parent_of($inst)]
  }
  foreach child $::children($inst) {
    lappend units {*}[units_below $child]
  }
  set ::units_memo($inst) [lsort -unique $units]
}
proc only_macros_below {inst} {
  if {![llength $::sinks($inst)] && ![llength $::children($inst)]} {
    return 0
  }
  foreach sink $::sinks($inst) {
    if {[dict get $::group $sink] ne "macro"} {
      return 0
    }
  }
  foreach child $::children($inst) {
    if {![only_macros_below $child]} {
      return 0
    }
  }
  return 1
}

# Routed length of a net, summed over the segments of its wire. The wire's
# own getLength returns a pointer to Tcl.
set wire_decoder [odb::dbWireDecoder]
proc routed_length {net} {
  set wire [[sta::sta_to_db_net $net] getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set decoder $::wire_decoder
  $decoder begin $wire
  set points [dict create]
  set previous {}
  set length 0
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$opcode == $::odb::dbWireDecoder_JUNCTION} {
      set previous [dict get $points [$decoder getJunctionValue]]
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
      dict set points [$decoder getJunctionId] $point
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      dict set points [$decoder getJunctionId] $previous
    }
  }
  expr {double($length) / $::dbu}
}

# Per clock cell: tree power, and the switching of its net split by capacitance
set cell_file [open $out/clock_cells.tsv w]
puts $cell_file [join {cell master clock branch level unit tree_w wire_w pin_w wire_ff pin_ff length_um} \t]
set routed_nets 0
foreach inst $clock_cells {
  lassign $power($inst) internal switching leakage total
  set net [output_net $inst]
  if {$net eq ""} {
    set pin_cap 0.0
    set wire_cap 0.0
  } else {
    set pin_cap [$net pin_capacitance $scene max]
    set wire_cap [$net wire_capacitance $scene max]
  }
  set wire_share [expr {$pin_cap + $wire_cap > 0 ? $wire_cap / ($pin_cap + $wire_cap) : 0}]
  set units [units_below $inst]
  set unit [expr {[llength $units] == 1 ? [lindex $units 0] : "shared"}]
  set branch [branch_of $inst]
  if {[only_macros_below $inst] && ![string match *via* $branch]} {
    set branch "$branch macro pins"
  }
  set length 0
  if {$net ne "" && [set routed [routed_length $net]] ne ""} {
    set length $routed
    incr routed_nets
  }
  set cell($inst) [list [get_property [get_cells $inst] ref_name] $branch [level_of $inst] $unit \
    [expr {$internal + $leakage}] [expr {$switching * $wire_share}] [expr {$switching * (1 - $wire_share)}] $length]
  puts $cell_file [join [list $inst [lindex $cell($inst) 0] [dict get $clock_of $inst] $branch [level_of $inst] $unit \
    [expr {$internal + $leakage}] [expr {$switching * $wire_share}] [expr {$switching * (1 - $wire_share)}] \
    [expr {$wire_cap * 1e15}] [expr {$pin_cap * 1e15}] $length] \t]
}
close $cell_file

# Registers: clock, branch and unit, and the power spent at the clock pin
set register_clock_pins [all_registers -clock_pins]
set register_file [open $out/registers.tsv w]
puts $register_file [join {register group unit clock branch master clock_pin total_w clock_pin_w} \t]
foreach pin $register_clock_pins {
  set inst [plain [$pin instance]]
  if {[dict get $group $inst] ne "sequential"} continue
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {![llength $clocks]} {
    error "register $inst has no clock of $mode_sdc at [plain $pin]"
  }
  set driver [plain [[lindex [get_pins -of_objects [$pin net] -filter "direction == output"] 0] instance]]
  set branch [expr {[info exists cell($driver)] ? [lindex $cell($driver) 1] : [join $clocks +]}]
  set register($inst) [list $branch [unit_of $inst] $clock_pin_power($inst)]
  puts $register_file [join [list $inst [regsub {(\[\d+\])+$} $inst ""] [unit_of $inst] [join $clocks +] $branch \
    [get_property [get_cells $inst] ref_name] [get_property $pin lib_pin_name] [lindex $power($inst) 3] \
    $clock_pin_power($inst)] \t]
}
close $register_file

# Totals by group, beside sign-off's own figures
heading "power by group, mW"
foreach name {clock sequential combinational macro pad} {
  set group_total($name) 0.0
}
foreach inst [array names power] {
  set name [expr {[dict exists $group $inst] ? [dict get $group $inst] : "combinational"}]
  set group_total($name) [expr {$group_total($name) + [lindex $power($inst) 3]}]
}
set figures {}
if {$signoff ne ""} {
  set text [read [open [required_file $signoff/report.json "sign-off report"]]]
  foreach name {clock sequential combinational macro pad} {
    if {![regexp "\"${name}_power_mw\":\\s*(\[-0-9.eE+\]+)" $text -> value]} {
      error "$signoff/report.json has no ${name}_power_mw"
    }
    dict set figures $name $value
  }
  regexp {"power_mw":\s*([-0-9.eE+]+)} $text -> all
  dict set figures all $all
}
puts [format "%-14s %9s %9s %7s" group this_run signoff diff_pct]
set sum 0.0
foreach name {clock sequential combinational macro pad all} {
  set value [expr {$name eq "all" ? $sum : $group_total($name) * 1e3}]
  set sum [expr {$sum + $value}]
  if {[dict exists $figures $name]} {
    set reference [dict get $figures $name]
    puts [format "%-14s %9.3f %9.3f %7.2f" $name $value $reference [expr {100 * ($value - $reference) / $reference}]]
  } else {
    puts [format "%-14s %9.3f %9s %7s" $name $value - -]
  }
}

# Same instances and power as sign-off's own table
if {$signoff ne ""} {
  set table [open [required_file $signoff/power/instances.tsv "sign-off instance table"]]
  gets $table
  set compared 0
  set worst 0.0
  set worst_inst none
  while {[gets $table line] >= 0} {
    lassign [split $line \t] inst master internal switching leakage watts
    if {![info exists power($inst)]} {
      error "sign-off instance $inst is not in $odb"
    }
    set difference [expr {abs([lindex $power($inst) 3] - $watts)}]
    if {$difference > $worst} {
      set worst $difference
      set worst_inst $inst
    }
    incr compared
  }
  close $table
  if {$compared != [array size power]} {
    error "sign-off counted $compared instances, this session [array size power]"
  }
  puts [format "%d instances, as in sign-off's instances.tsv; largest difference %.3g uW, at %s" $compared \
    [expr {$worst * 1e6}] $worst_inst]
}

proc add_row {table key columns} {
  upvar $table rows
  if {![info exists rows($key)]} {
    set rows($key) [lrepeat [llength $columns] 0.0]
  }
  set rows($key) [lmap old $rows($key) new $columns { expr {$old + $new} }]
}

# Clock power by branch and by unit
foreach inst [array names cell] {
  lassign $cell($inst) master branch level unit tree wire pin length
  add_row by_branch $branch [list 1 0 $tree $wire $pin 0 $length]
  add_row by_unit $unit [list 1 0 $tree $wire $pin 0 $length]
}
foreach inst [array names register] {
  lassign $register($inst) branch unit clock_pin
  add_row by_branch $branch [list 0 1 0 0 0 $clock_pin 0]
  add_row by_unit $unit [list 0 1 0 0 0 $clock_pin 0]
}
proc print_clock_table {title table} {
  upvar $table rows
  heading $title
  puts [format "%-36s %5s %5s %7s %7s %7s %7s %7s %9s" "" cells regs tree wire pins reg_clk total wire_um]
  set keys [lsort -command [list compare_total $table] [array names rows]]
  set sums [lrepeat 7 0.0]
  foreach key $keys {
    lassign $rows($key) cells registers tree wire pin clock_pin length
    set sums [lmap old $sums new $rows($key) { expr {$old + $new} }]
    puts [format "%-36s %5.0f %5.0f %7.3f %7.3f %7.3f %7.3f %7.3f %9.0f" $key $cells $registers \
      [expr {$tree * 1e3}] [expr {$wire * 1e3}] [expr {$pin * 1e3}] [expr {$clock_pin * 1e3}] \
      [expr {($tree + $wire + $pin + $clock_pin) * 1e3}] $length]
  }
  lassign $sums cells registers tree wire pin clock_pin length
  puts [format "%-36s %5.0f %5.0f %7.3f %7.3f %7.3f %7.3f %7.3f %9.0f" all $cells $registers \
    [expr {$tree * 1e3}] [expr {$wire * 1e3}] [expr {$pin * 1e3}] [expr {$clock_pin * 1e3}] \
    [expr {($tree + $wire + $pin + $clock_pin) * 1e3}] $length]
}
proc compare_total {table left right} {
  upvar #0 $table rows
  set sum_left [tcl::mathop::+ {*}[lrange $rows($left) 2 5]]
  set sum_right [tcl::mathop::+ {*}[lrange $rows($right) 2 5]]
  expr {$sum_left < $sum_right ? 1 : $sum_left > $sum_right ? -1 : 0}
}
print_clock_table "clock power by clock and branch, mW" by_branch
puts "tree: internal and leakage power of the clock cells; wire, pins: switching power of their nets, split by\
  capacitance; reg_clk: internal power of the registers with only the clock nets active"
print_clock_table "clock power by unit, mW" by_unit

# Clock cells by master and level
heading "clock cells by master and level (level 1 is driven by the clock pad)"
set top_level 0
foreach inst [array names cell] {
  lassign $cell($inst) master branch level
  set top_level [expr {max($top_level, $level)}]
  dict incr count_of [list $master $level]
  dict incr count_of [list $master all]
  dict incr count_of [list all $level]
  dict incr count_of [list all all]
}
set levels {}
for {set level 1} {$level <= $top_level} {incr level} {
  lappend levels $level
}
puts [format "%-22s%s %6s" master [join [lmap level $levels { format %5s $level }] ""] all]
foreach master [concat [lsort -unique [lmap inst [array names cell] { lindex $cell($inst) 0 }]] all] {
  set counts [lmap level [concat $levels all] {
    expr {[dict exists $count_of [list $master $level]] ? [dict get $count_of [list $master $level]] : 0}
  }]
  puts [format "%-22s%s %6d" $master [join [lmap value [lrange $counts 0 end-1] { format %5d $value }] ""] [lindex $counts end]]
}
set dummies [lmap inst [array names cell] { if {[output_net $inst] ne ""} continue; set inst }]
set dummy_power [tcl::mathop::+ 0.0 {*}[lmap inst $dummies { lindex $cell($inst) 4 }]]
puts [format "%d of these drive no net (the tree builder's dummy loads), own internal power %.3f mW" [llength $dummies] [expr {$dummy_power * 1e3}]]

# Routed clock wire, the nets from the clock pads included
heading "clock wire"
set pad_length 0.0
set root_nets {}
foreach inst [array names cell] {
  set parent $parent_of($inst)
  if {[dict get $group $parent] eq "pad"} {
    dict set root_nets [get_full_name [output_net $parent]] $parent
  }
}
foreach {name pad} $root_nets {
  set routed [routed_length [get_nets $name]]
  if {$routed ne ""} {
    set pad_length [expr {$pad_length + $routed}]
    incr routed_nets
  }
}
set tree_length [tcl::mathop::+ {*}[lmap inst [array names cell] { lindex $cell($inst) 7 }]]
set clock_net_count [expr {[array size cell] - [llength $dummies] + [dict size $root_nets]}]
if {$signoff ne "" && $routed_nets != $clock_net_count} {
  error "only $routed_nets of $clock_net_count clock nets have routed wires in $odb"
}
if {$routed_nets == 0} {
  puts "not measured: $odb has no routed clock net"
} else {
  puts [format "%d nets, %.0f um (tree %.0f um, from the %d clock pads %.0f um)" $clock_net_count \
    [expr {$tree_length + $pad_length}] $tree_length [dict size $root_nets] $pad_length]
}

# Largest single instances
heading "largest instances, workload activity, mW"
puts [format "%-44s %-32s %-13s %8s %8s %8s %8s" instance master group internal switching leakage total]
set ranked [lsort -real -decreasing -index 1 [lmap inst [array names power] { list $inst [lindex $power($inst) 3] }]]
foreach entry [lrange $ranked 0 9] {
  set inst [lindex $entry 0]
  lassign $power($inst) internal switching leakage watts
  set name [expr {[dict exists $group $inst] ? [dict get $group $inst] : "combinational"}]
  puts [format "%-44s %-32s %-13s %8.3f %8.3f %8.3f %8.3f" $inst [get_property [get_cells $inst] ref_name] $name \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$watts * 1e3}]]
}
