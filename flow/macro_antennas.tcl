# Antenna ratios at the macros' inputs
# The router's antenna check counts only the metal outside a macro, while
# the kit's deck also counts the wiring inside it, which the SRAMs' LEF
# gives for each input as ANTENNAMAXAREACAR (up to 70 on the address pins).
# Where the driver joins a macro input only on a higher layer, the gate
# inside sees both on the lower layers. In run v1_3 the router's check
# passed u_hist's A_ADDR[7] at 197.7 on Metal3, and the kit's antenna deck,
# with a diode or driver counted only from the layer that joins it, read
# 260.7 against 200 there, the macro's own 62.7 included.

proc read_macro_ratios {} {
  foreach lef $::macro_lefs {
    set master [file rootname [file tail $lef]]
    set handle [open $lef]
    set pin ""
    while {[gets $handle line] >= 0} {
      if {[regexp {^\s*PIN (\S+)} $line -> pin]} continue
      if {$pin ne "" && [regexp {ANTENNAMAXAREACAR ([0-9.]+)} $line -> ratio]} {
        set key $master/$pin
        if {![info exists ::macro_ratio($key)] || $ratio > $::macro_ratio($key)} {
          set ::macro_ratio($key) $ratio
        }
      }
    }
    close $handle
  }
  if {![array exists ::macro_ratio]} {
    error "no ANTENNAMAXAREACAR in the macros' LEF"
  }
}

# Macro inputs whose cumulative ratio on some metal layer, with the macro's
# own added, passes the given share of that layer's limit. Each is a list
# of instance, pin, net, ratio, limit and layer, worst first. The router's
# report, a scratch file, runs to about 120 MB.
proc macro_antenna_misses {report share} {
  if {![array exists ::macro_ratio]} {
    read_macro_ratios
  }
  check_antennas -verbose -report_file $report
  set misses {}
  set key ""
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set key ""
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)/([^/\s]+) \((\S+)\)} $line -> inst pin master]} {
      set key ""
      if {[info exists ::macro_ratio($master/$pin)]} {
        set key $inst/$pin
        set own $::macro_ratio($master/$pin)
        set worst($key) {}
      }
      continue
    }
    if {$key eq ""} continue
    if {[regexp {^\s+Layer: (\S+)} $line -> layer]} continue
    if {[regexp {^\s+Cumulative area ratio:\s+([0-9.]+)} $line -> ratio]} continue
    if {![regexp {^\s+Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> limit]} continue
    if {$limit == 0.0 || ![string match *Metal* $layer]} continue
    set total [expr {$ratio + $own}]
    if {$total <= $share * $limit} continue
    set excess [expr {$total / $limit}]
    if {$worst($key) eq "" || $excess > [lindex $worst($key) 0]} {
      set worst($key) [list $excess $inst $pin $net [format %.1f $total] [format %.0f $limit] $layer]
    }
  }
  close $handle
  file delete $report
  foreach key [array names worst] {
    if {$worst($key) ne ""} {
      lappend misses $worst($key)
    }
  }
  lmap miss [lsort -real -decreasing -index 0 $misses] { lrange $miss 1 end }
}

# A diode on the macro input's net, put at the pin for the legaliser to
# move out of the halo
proc add_macro_diodes {misses prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach miss $misses {
    lassign $miss inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set net [$iterm getNet]
    set name ${prefix}_$count
    set diode [odb::dbInst_create $block $master $name]
    [$diode findITerm A] connect $net
    set box [$iterm getBBox]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    incr count
  }
  return $count
}
