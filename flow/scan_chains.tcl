# Scan chains stitched by placement, sourced by the place stage after global placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_of {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc net_of_pin {path} {
  lassign [split $path /] name pin
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name for scan pin $path"
  }
  return [[pin_of $inst $pin] getNet]
}

# The root of a register's clock, through buffers, inverters and clock gates,
# with the number of inversions on the way. Clock muxes and pads are roots.
proc clock_key {inst} {
  set net [[pin_of $inst CLK] getNet]
  set parity 0
  for {set step 0} {$step < 32} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "[$net getName]/$parity"
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    switch -glob $master {
      sg13g2_buf_* { set net [[pin_of $source A] getNet] }
      sg13g2_inv_* { set net [[pin_of $source A] getNet]; set parity [expr {1 - $parity}] }
      sg13g2_*lgcp_* { set net [[pin_of $source CLK] getNet] }
      default { return "[$source getName]/$parity" }
    }
  }
  error "clock of [$inst getName] does not end within 32 cells"
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Registers that a scan-in pad feeds, through a few gates, name the clock
# domain that its chain starts in.
proc home_key {net} {
  set seen {}
  set front [list $net]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst findITerm $::scan_data_pin] ne "NULL"} {
          return [clock_key $inst]
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [[$out getNet] getName] ni $seen} {
            lappend seen [[$out getNet] getName]
            lappend next [$out getNet]
          }
        }
      }
    }
    set front $next
  }
  return ""
}

# Scan registers by clock domain
set groups [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm $scan_data_pin] eq "NULL"} continue
  dict lappend groups [clock_key $inst] $inst
}
set total [tcl::mathop::+ {*}[lmap {key members} $groups { llength $members }]]
set main_key ""
dict for {key members} $groups {
  if {$main_key eq "" || [llength $members] > [llength [dict get $groups $main_key]]} {
    set main_key $key
  }
}

# A synchroniser's first stage must feed its second stage and nothing else,
# so the chain takes the second stage right after the first and no lockup
# latch can come between them.
set follower [dict create]
foreach members [dict values $groups] {
  foreach inst $members {
    set name [$inst getName]
    if {![string match $no_chain_end $name]} continue
    set second [$block findInst [string map {stage1_reg stage2_reg} $name]]
    if {$second ne "NULL" && [clock_key $second] eq [clock_key $inst]} {
      dict set follower $name $second
    }
  }
}
set followers [lmap second [dict values $follower] { $second getName }]

proc pair_up {sequence} {
  set paired {}
  foreach inst $sequence {
    if {[$inst getName] in $::followers} continue
    lappend paired $inst
    if {[dict exists $::follower [$inst getName]]} {
      lappend paired [dict get $::follower [$inst getName]]
    }
  }
  return $paired
}

# Each chain starts in the domain that its scan-in pad feeds, and the other
# small domains join the chain whose scan-in pad is nearest.
set chain_groups [lrepeat $scan_chains {}]
set chain_count [lrepeat $scan_chains 0]
set assigned {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_net [net_of_pin [lindex $scan_in_pins $chain]]
  set in_inst [[driver_of $in_net] getInst]
  set in_place($chain) [centre_of $in_inst]
  set key [home_key $in_net]
  if {$key ne "" && $key ne $main_key && $key ni $assigned} {
    set home_of($chain) $key
    lset chain_groups $chain [list $key]
    lset chain_count $chain [llength [dict get $groups $key]]
    lappend assigned $key
  }
}
dict for {key members} $groups {
  if {$key eq $main_key || $key in $assigned} continue
  set sx 0; set sy 0
  foreach inst $members {
    lassign [centre_of $inst] x y
    set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $members]}]; set cy [expr {$sy / [llength $members]}]
  set best 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign $in_place($chain) px py
    lassign $in_place($best) bx by
    if {hypot($px - $cx, $py - $cy) < hypot($bx - $cx, $by - $cy)} { set best $chain }
  }
  lset chain_groups $best [concat [lindex $chain_groups $best] [list $key]]
  lset chain_count $best [expr {[lindex $chain_count $best] + [llength $members]}]
  lappend assigned $key
}

# The main domain fills every chain up to an even share, in horizontal bands
# taken in the order of the scan-in pads from south to north.
set order [lsort -real -index 1 [lmap chain [lsearch -all [lrepeat $scan_chains x] x] { list $chain [lindex $in_place($chain) 1] }]]
set main [lsort -integer -index 1 [lmap inst [dict get $groups $main_key] { list $inst [lindex [centre_of $inst] 1] }]]
set main [pair_up [lmap entry $main { lindex $entry 0 }]]
set share [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]
set taken 0
foreach entry $order {
  set chain [lindex $entry 0]
  set want [expr {$share + ($chain < $extra ? 1 : 0) - [lindex $chain_count $chain]}]
  if {$want < 0} {
    error "chain $chain already holds more than its share in its own domains"
  }
  # A band never ends between the two stages of a synchroniser
  set end [expr {$taken + $want - 1}]
  if {$end < [llength $main] && [dict exists $follower [[lindex $main $end] getName]]} {
    incr want
    incr end
  }
  set band($chain) [lrange $main $taken $end]
  incr taken $want
}

# Serpentine order in strips running north and south, from west to east
proc serpentine {members} {
  set strip [expr {round($::scan_strip * $::dbu)}]
  set keyed [lmap inst $members {
    lassign [centre_of $inst] x y
    set column [expr {$x / $strip}]
    list $inst $column [expr {$column % 2 ? -$y : $y}]
  }]
  lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $entry 0 }
}

# Nearest neighbour from a starting point, for the small domains
proc nearest_order {members start} {
  set left $members
  set here $start
  set ordered {}
  while {[llength $left]} {
    set best -1
    set best_distance 0
    set index 0
    foreach inst $left {
      lassign [centre_of $inst] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $left $best]
    lappend ordered $inst
    set here [centre_of $inst]
    set left [lreplace $left $best $best]
  }
  return $ordered
}

set scan_enable [net_of_pin $scan_enable_pin]
set lockup_master [[ord::get_db] findMaster $lockup_cell]
set tie_master [[ord::get_db] findMaster [lindex $tie_high 0]]
set report {}
set lockups 0

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "cannot create net $name"
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [pin_of $inst $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  # The chain starts in its home domain and meets any other small domain only
  # between two halves of its main-domain band, so every domain change is to
  # or from clk_core.
  set keys [lindex $chain_groups $chain]
  set band_order [serpentine $band($chain)]
  set half [expr {[llength $band_order] / 2}]
  set sequence {}
  set here $in_place($chain)
  if {[info exists home_of($chain)]} {
    set sequence [nearest_order [dict get $groups $home_of($chain)] $here]
    set keys [lrange $keys 1 end]
  }
  set sequence [concat $sequence [lrange $band_order 0 [expr {$half - 1}]]]
  set here [centre_of [lindex $sequence end]]
  foreach key $keys {
    set part [nearest_order [dict get $groups $key] $here]
    set sequence [concat $sequence $part]
    set here [centre_of [lindex $part end]]
  }
  set sequence [pair_up [concat $sequence [lrange $band_order $half end]]]

  # A chain must not end on a synchroniser's first stage
  set last [expr {[llength $sequence] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match $no_chain_end [[lindex $sequence $index] getName]]} break
  }
  if {$index < 0} {
    error "chain $chain has no register that may end it"
  }
  if {$index != $last} {
    set keep [lindex $sequence $index]
    set sequence [concat [lreplace $sequence $index $index] [list $keep]]
  }

  set previous_net [net_of_pin [lindex $scan_in_pins $chain]]
  set previous ""
  set chain_lockups 0
  foreach inst $sequence {
    if {$previous ne "" && [clock_key $previous] ne [clock_key $inst]} {
      # Half a cycle of hold where clock domains or edges meet
      set name "scan_lockup_${chain}_$chain_lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      [pin_of $latch D] connect $previous_net
      [pin_of $latch GATE_N] connect [[pin_of $previous CLK] getNet]
      set tie_net [new_net "${name}_high"]
      [pin_of $tie [lindex $tie_high 1]] connect $tie_net
      [pin_of $latch RESET_B] connect $tie_net
      set previous_net [new_net "${name}_q"]
      [pin_of $latch Q] connect $previous_net
      incr chain_lockups
    }
    set data [pin_of $inst $scan_data_pin]
    $data disconnect
    $data connect $previous_net
    set enable [pin_of $inst $scan_enable_pin_name]
    $enable disconnect
    $enable connect $scan_enable
    set previous_net [output_net $inst $scan_out_pin]
    set previous $inst
  }

  # The chain ends on the kept buffer in front of its scan-out pin
  lassign [split [lindex $scan_out_pins $chain] /] tail_name tail_pin
  set tail [pin_of [$block findInst $tail_name] $tail_pin]
  set old [$tail getNet]
  $tail disconnect
  $tail connect $previous_net
  if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
    set driver [driver_of $old]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $old
  }

  incr lockups $chain_lockups
  lappend lengths [llength $sequence]
  lappend report [format "chain %d  %5d registers  %2d lockups  in %s  first %s  last %s" \
    $chain [llength $sequence] $chain_lockups [lindex $scan_in_pins $chain] \
    [[lindex $sequence 0] getName] [[lindex $sequence end] getName]]
}

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {double($longest - $shortest) / $longest}]
lappend report [format "registers %d in %d domains, lockups %d, spread %.2f%%" $total [dict size $groups] $lockups [expr {100 * $spread}]]
set handle [open $out/reports/3_scan_chains.txt w]
puts $handle [join $report \n]
close $handle
puts [join $report \n]
if {$spread > $scan_balance} {
  error "scan chains differ by [format %.1f [expr {100 * $spread}]]%"
}
