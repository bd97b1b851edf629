# Synthesis of yeppoon_chip to a flat sg13g2 netlist
yosys -import
package require json
source flow/settings.tcl

set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set out_dir $::env(FLOW_DIR)
set design [json::json2dict [read [open $design_json]]]
set top [dict get $design top]
set root [file dirname $design_json]

# Kit cells, pads and macros as black boxes
set libs [concat $cell_libs $pad_libs $macro_libs]
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Sources
set sources [lmap file [dict get $design files] { file join $root $file }]
set includes [lmap dir [dict get $design inc] { string cat -I [file join $root $dir] }]
read_slang -D SYNTHESIS --top $top {*}$includes {*}$sources
setattr -unset init
hierarchy -check -top $top

# Pads, supply pads, macros and the scan tail buffers have no loads, so keep them
foreach pattern $kept_cells {
  setattr -set keep 1 t:$pattern
}
foreach path $kept_instances {
  setattr -set keep 1 $path
}

# Generic synthesis, flattened
synth -flatten -top $top -run :fine
# Adders as Kogge-Stone trees. The scheduler's budget step is one cycle
# and with the default Brent-Kung carry tree its 26-bit sign path missed
# by 0.6 ns on the routed database of run final_route at the slow corner's
# capacitance. Kogge-Stone took the path from 6.63 to 5.26 ns at synthesis
# for 2,000 more cells, most of them in the scheduler.
techmap -map +/techmap.v -map +/choices/kogge-stone.v {t:$alu}
synth -top $top -run fine:check
chformal -remove
delete t:\$print

# Registers take the names of the RTL signals they drive
splitnets
yosys rename -wire -move-to-cell t:\$_*DFF*
opt -purge

# Flip-flops and latches
set dont_use_args [concat {*}[lmap cell $dont_use { list -dont_use $cell }]]
set lib_args [concat {*}[lmap lib $cell_libs { list -liberty $lib }]]
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

# ABC maps for delay: its area script was faster here than the default one
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $constraint_file -D $clock_period_ps
splitnets
opt_clean -purge

# Ties and pass-through buffers
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer

# Reports
tee -o $out_dir/reports/1_synth_check.txt check
tee -o $out_dir/reports/1_synth_stat.txt stat {*}[concat {*}[lmap lib $libs { list -liberty $lib }]]
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
