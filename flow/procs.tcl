# Procedures shared by the OpenROAD stages

proc load_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef [concat $::pad_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $::cell_libs $::pad_libs $::macro_libs] {
    read_liberty $lib
  }
}

proc load_stage {odb} {
  load_views
  read_db $odb
  set_dont_use [get_lib_cells -quiet $::dont_use]
  read_flow_sdc
  set_layer_parasitics {}
}

# Wire RC for the estimates, fitted to the extraction of a routed run. The
# capacitance takes each corner's extraction scale, as at sign-off. With no
# corners defined the slow corner's values apply.
proc set_layer_parasitics {corners} {
  source $::layer_rc_file
  set scales {slow 1.12 fast 0.88}
  if {![llength $corners]} {
    set corners {{}}
  }
  foreach corner $corners {
    set scale [dict get $scales [expr {$corner eq "" ? "slow" : $corner}]]
    set where [expr {$corner eq "" ? {} : [list -corner $corner]}]
    dict for {layer values} $layer_rc_nominal {
      lassign $values resistance capacitance
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$where
    }
    dict for {via resistance} $via_res_nominal {
      set_layer_rc -via $via -resistance $resistance {*}$where
    }
    lassign $signal_rc_nominal resistance capacitance
    set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$where
    set_wire_rc -clock -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$where
  }
}

# A constraint whose object list comes back empty would silently constrain
# nothing, so every such warning while the SDC is read stops the stage.
proc read_flow_sdc {} {
  set ::sdc_misses {}
  if {[info commands ::sta::sta_warn_unchecked] eq ""} {
    rename ::sta::sta_warn ::sta::sta_warn_unchecked
    proc ::sta::sta_warn {id message} {
      if {[regexp {not found|no valid objects} $message]} {
        lappend ::sdc_misses "STA-$id $message"
      }
      ::sta::sta_warn_unchecked $id $message
    }
  }
  read_sdc $::flow_sdc
  if {[llength $::sdc_misses]} {
    error "$::flow_sdc names objects that do not exist:\n[join $::sdc_misses \n]"
  }
}

# check_setup also lists register inputs that only a set_max_delay bounds
# and the ports that clocks are defined on. Those count as constrained here,
# as they do at sign-off, and anything else stops the stage.
proc fail_unless_constrained {report} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set text [sta::redirect_string_end]
  set sources {}
  foreach clock [all_clocks] {
    lappend sources {*}[get_full_name [get_property $clock sources]]
  }
  set problems {}
  set heading ""
  foreach line [split $text \n] {
    if {[regexp {^Warning: (.*)} $line -> heading]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    if {[string match "*unconstrained endpoint*" $heading]} {
      if {$name in $sources} continue
      set pattern [string map {[ \\[ ] \\]} $name]
      set pin [get_pins -quiet $pattern]
      if {$pin eq ""} {
        set pin [get_ports -quiet $pattern]
      }
      if {$pin ne "" && [get_property $pin slack_max] ne "INF"} continue
    }
    lappend problems "$heading $name"
  }
  set handle [open $report w]
  puts $handle $text
  puts $handle "not accepted: [llength $problems]"
  puts $handle [join $problems \n]
  close $handle
  if {[llength $problems]} {
    error "check_setup found [llength $problems] problems, see $report:\n[join [lrange $problems 0 19] \n]"
  }
}

proc fail_on_floating_supply {} {
  set floating {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $floating]} {
    error "[llength $floating] supply pins are not connected, for example [lrange $floating 0 9]"
  }
}

proc fail_on_broken_grid {} {
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
      error "the $net grid is not in one piece"
    }
  }
}

# Keep-out at the north-east core corner, in database units
proc keepout_box {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set size [expr {round($::keepout_size * [$block getDbUnitsPerMicron])}]
  list [expr {[$core xMax] - $size}] [expr {[$core yMax] - $size}] [$core xMax] [$core yMax]
}

proc macro_instances {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }
}

# Macros must lie in the core on the manufacturing grid, overlap nothing and
# have a horizontal pin edge.
proc fail_on_illegal_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set problems {}
  set boxes {}
  foreach inst [macro_instances] {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is not fixed"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    if {$x0 % $grid || $y0 % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend problems "$name is turned [$inst getOrient]"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend problems "$name overlaps $other"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
  if {[llength $problems]} {
    error "illegal macro placement:\n[join $problems \n]"
  }
}

proc write_clock_slew_report {file} {
  set handle [open $file w]
  puts $handle [format "%-10s %7s %6s  %s" clock slew_ns pins worst_pin]
  foreach clock {clk_core ts0_clk ts1_clk ts2_clk ts3_clk spi_sck} {
    set worst 0.0
    set worst_pin ""
    set pins [all_registers -clock [get_clocks $clock] -clock_pins]
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    puts $handle [format "%-10s %7.3f %6d  %s" $clock $worst [llength $pins] $worst_pin]
  }
  close $handle
  puts [read [open $file]]
}

proc write_timing_reports {prefix} {
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > ${prefix}_setup.txt
  report_checks -path_delay min -group_path_count 5 -digits 3 > ${prefix}_hold.txt
  set handle [open ${prefix}_summary.txt w]
  puts $handle "corner $::corner"
  puts $handle "wns_ns [format %.3f [sta::worst_slack -max]]"
  puts $handle "tns_ns [format %.3f [sta::total_negative_slack -max]]"
  puts $handle "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
  puts $handle "setup_violations [sta::endpoint_violation_count max]"
  puts $handle "setup_target_ns $::setup_target_ns [expr {[sta::worst_slack -max] >= $::setup_target_ns ? "met" : "missed"}]"
  close $handle
}

# Extraction with the kit's OpenRCX rules at nominal RC, written three times:
# PREFIX.spef at nominal, PREFIX_slow.spef with capacitance 1.12 times and
# PREFIX_fast.spef 0.88 times nominal, the spread of the slow and fast
# extraction corners at sign-off. The scale goes into the C_UNIT line, which
# the timer applies to every capacitance of the file.
proc extract_corners {prefix} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $prefix.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set in [open $prefix.spef]
    set out [open ${prefix}_$corner.spef w]
    set replaced 0
    while {[gets $in line] >= 0} {
      if {!$replaced && [regexp {^\*C_UNIT 1 PF$} $line]} {
        set line "*C_UNIT $scale PF"
        set replaced 1
      }
      puts $out $line
    }
    close $in
    close $out
    if {!$replaced} {
      error "extract_corners: no '*C_UNIT 1 PF' line in $prefix.spef"
    }
  }
}

# Both corners' extraction read into a session that defines slow and fast
proc read_corner_spefs {prefix} {
  read_spef -corner slow ${prefix}_slow.spef
  read_spef -corner fast ${prefix}_fast.spef
}

# The pin that drives a net, or NULL
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
