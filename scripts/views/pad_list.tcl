# Pad list of the final yeppoon_chip database, written as a reStructuredText table
source flow/settings.tcl

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set odb [expr {[info exists ::env(VIEW_ODB)] ? $::env(VIEW_ODB) : "$flow_dir/6_final.odb"}]
set out_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/views"}]
set source_name [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : $odb}]
set expected_pads 60

if {![file isfile $odb]} {
  error "no database $odb"
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 - [$::die xMin]}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 - [$::die yMin]}]
}

# Pad sites and their bond pads
set pads {}
set bond_pads [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $bondpad} {
    dict set bond_pads [$inst getName] $inst
  } elseif {[string match u_pad_* [$inst getName]] && [string match sg13g2_IOPad* $master]} {
    lappend pads $inst
  }
}
if {[llength $pads] != $expected_pads} {
  error "found [llength $pads] pad sites named u_pad_*, expected $expected_pads"
}

# Side from the nearest die edge, order west to east or south to north as in
# the pad groups
set rows {}
foreach inst $pads {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  lassign [centre [$inst getBBox]] x y
  set width [expr {[$die xMax] - [$die xMin]}]
  set height [expr {[$die yMax] - [$die yMin]}]
  set distances [list south $y north [expr {$height - $y}] west $x east [expr {$width - $x}]]
  set side south
  set nearest $y
  foreach {candidate distance} $distances {
    if {$distance < $nearest} {
      set side $candidate
      set nearest $distance
    }
  }

  set pad_iterm [$inst findITerm pad]
  if {$pad_iterm ne "NULL"} {
    set net [$pad_iterm getNet]
    if {$net eq "NULL"} {
      error "$name has no net on its pad pin"
    }
    set ports [$net getBTerms]
    if {[llength $ports] != 1} {
      error "$name reaches [llength $ports] ports, not one"
    }
    set port [lindex $ports 0]
    set signal [$port getName]
    set direction [string tolower [$port getIoType]]
  } else {
    set supply_pin [string tolower [string range $master [string length sg13g2_IOPad] end]]
    set supply_iterm [$inst findITerm $supply_pin]
    if {$supply_iterm eq "NULL" || [$supply_iterm getNet] eq "NULL"} {
      error "$name ($master) has no net on its $supply_pin pin"
    }
    set signal [[$supply_iterm getNet] getName]
    set direction supply
  }

  set bond_name IO_BOND_$name
  set place "I/O cell"
  if {[dict exists $bond_pads $bond_name]} {
    set bond [dict get $bond_pads $bond_name]
    set bond_net [[$bond findITerm pad] getNet]
    if {$bond_net eq "NULL" || [$bond_net getName] ne $signal} {
      error "bond pad $bond_name is not on $signal"
    }
    lassign [centre [$bond getBBox]] x y
    set place "bond pad"
    dict unset bond_pads $bond_name
  }
  set along [expr {$side in {south north} ? $x : $y}]
  lappend rows [list $side $along $name $signal $direction $master $x $y $place]
}
if {[dict size $bond_pads]} {
  error "bond pads without an I/O cell: [dict keys $bond_pads]"
}

# Every signal port must land on a pad
set padded [lmap row $rows { lindex $row 3 }]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  if {[$port getName] ni $padded} {
    error "port [$port getName] has no pad"
  }
}

# Sides against the pad groups of the flow settings
set sides {south east north west}
set ordered {}
foreach side $sides {
  set on_side [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $side]]
  set placed [lmap row $on_side { string range [lindex $row 2] 6 end }]
  set planned [list {*}[concat {*}[dict values [dict get $pad_groups $side]]]]
  if {$placed ne $planned} {
    error "$side side holds $placed, the pad groups give $planned"
  }
  lappend ordered {*}$on_side
}

# Table
set table {{side order signal direction cell instance "x (um)" "y (um)" centre}}
set previous ""
foreach row $ordered {
  lassign $row side along name signal direction master x y place
  if {$side ne $previous} {
    set order 0
    set previous $side
  }
  incr order
  lappend table [list $side $order "``$signal``" $direction "``$master``" "``$name``" [um $x] [um $y] $place]
}
set widths [lrepeat [llength [lindex $table 0]] 0]
foreach row $table {
  set column 0
  foreach value $row {
    lset widths $column [expr {max([lindex $widths $column], [string length $value])}]
    incr column
  }
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
set formatted [lmap row $table {
  string trimright [join [lmap value $row width $widths { format %-*s $width $value }] "  "]
}]

file mkdir $out_dir
set file $out_dir/pad_list.rst
set die_size "[um [expr {[$die xMax] - [$die xMin]}]] x [um [expr {[$die yMax] - [$die yMin]}]] um"
set lines [list \
  ".. Generated by scripts/views/pad_list.tcl from $source_name, do not edit." \
  "" \
  "Pad list" \
  "========" \
  "" \
  "The chip has $expected_pads pad sites. They are listed by side, west to east along" \
  "the south and north sides and south to north along the east and west sides." \
  "Coordinates are in um from the lower left corner of the $die_size die." \
  "They give the centre of the bond pad (``$bondpad``) where the site has one," \
  "else the centre of the I/O cell, as the last column says. Corner cells and" \
  "pad fillers are not listed." \
  "" \
  $rule [lindex $formatted 0] $rule {*}[lrange $formatted 1 end] $rule]
set handle [open $file.new w]
puts $handle [join $lines \n]
close $handle
file rename -force $file.new $file

foreach side $sides {
  puts "$side: [llength [lsearch -all -index 0 $ordered $side]] pads"
}
puts "wrote $file with [llength $ordered] pads"
