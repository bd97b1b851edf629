# Hand-off views of the final chip at the corner VIEW_CORNER (slow, typ or
# fast). Each corner runs in a session of its own, since with several
# corners loaded the fast model takes the slow corner's delays.
source flow/settings.tcl
source flow/procs.tcl
set out $::env(FLOW_DIR)
set views $::env(VIEWS_DIR)
set corner_name $::env(VIEW_CORNER)

# Liberty and extraction of the corner
set corner_files {
  slow {stdcell_slow_1p08V_125C io_slow_1p08V_3p0V_125C slow_1p08V_125C 6_final_slow}
  typ  {stdcell_typ_1p20V_25C io_typ_1p2V_3p3V_25C typ_1p20V_25C 6_final}
  fast {stdcell_fast_1p32V_m40C io_fast_1p32V_3p6V_m40C fast_1p32V_m55C 6_final_fast}
}
lassign [dict get $corner_files $corner_name] cell_view pad_view macro_view spef
read_lef $tech_lef
read_lef $cell_lef
foreach lef [concat $pad_lefs $macro_lefs] {
  read_lef $lef
}
read_liberty $platform_dir/lib/sg13g2_$cell_view.lib
read_liberty $platform_dir/lib/sg13g2_$pad_view.lib
foreach master $macro_masters {
  read_liberty $sram_dir/lib/${master}_$macro_view.lib
}
read_db $out/6_final.odb

# Timing model in func, on the corner's extraction
read_sdc constraints/yeppoon_func.sdc
set_propagated_clock [all_clocks]
read_spef $out/$spef.spef
write_timing_model -library_name yeppoon_chip_$corner_name -cell_name $design_top \
  $views/${design_top}_$corner_name.lib

# Abstract and netlists once, with the typical corner
if {$corner_name eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/$design_top.lef
  set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  write_verilog -remove_cells $fillers $views/$design_top.v
  write_verilog -include_pwr_gnd -remove_cells $fillers $views/${design_top}_pg.v
}
