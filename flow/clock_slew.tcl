# Worst clock-pin slew per clock on the final database and its extraction, at
# the corner that CLOCK_SLEW_CORNER names (typ or slow)
source flow/settings.tcl
source flow/procs.tcl
set out $::env(FLOW_DIR)
set corner_name $::env(CLOCK_SLEW_CORNER)

read_lef $tech_lef
read_lef $cell_lef
foreach lef [concat $pad_lefs $macro_lefs] {
  read_lef $lef
}
if {$corner_name eq "typ"} {
  set libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
  foreach master $macro_masters {
    lappend libs $sram_dir/lib/${master}_typ_1p20V_25C.lib
  }
  set spef $out/6_final.spef
} else {
  set libs [concat $cell_libs $pad_libs $macro_libs]
  set spef $out/6_final_slow.spef
}
foreach lib $libs {
  read_liberty $lib
}
read_db $out/6_final.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
read_spef $spef
write_clock_slew_report $out/reports/6_clock_slew_$corner_name.txt
