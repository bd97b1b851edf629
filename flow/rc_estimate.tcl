# Estimate of every signal net's wire capacitance, for the RC fit and its
# check (RC_ODB in, RC_OUT out). RC_VALUES kit takes the platform's values,
# fit the flow's own. RC_ESTIMATE placement (the default) or global_routing,
# which needs a database with its global route.
source flow/settings.tcl
source flow/procs.tcl
set_thread_count 4
load_views
read_db $::env(RC_ODB)
read_flow_sdc
if {$::env(RC_VALUES) eq "kit"} {
  source $rc_script
} else {
  set_layer_parasitics {}
}
set method placement
if {[info exists ::env(RC_ESTIMATE)]} {
  set method $::env(RC_ESTIMATE)
}
if {$method eq "global_routing"} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
  foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
}
estimate_parasitics -$method

# Farads per net
set scene [sta::cmd_scene]
set handle [open $::env(RC_OUT) w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL" || $sta_net eq ""} continue
  puts $handle "[$net getName] [sta::Net_wire_capacitance $sta_net $scene max]"
}
close $handle
