# Final database with a cell, a signal wire and a supply strap in the keep-out
source flow/settings.tcl
source flow/procs.tcl
load_views
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Points a quarter and a half of the way into the keep-out
lassign [keepout_box] x0 y0 x1 y1
set quarter_x [expr {$x0 + ($x1 - $x0) / 4}]
set quarter_y [expr {$y0 + ($y1 - $y0) / 4}]
set middle_x [expr {($x0 + $x1) / 2}]
set middle_y [expr {($y0 + $y1) / 2}]

set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] keepout_fault_buf]
$inst setLocation $middle_x $middle_y
$inst setPlacementStatus PLACED

# A Metal3 segment ending in a via up to Metal4
set net [odb::dbNet_create $block keepout_fault_net]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer Metal3] ROUTED
$encoder addPoint $quarter_x $quarter_y
$encoder addPoint $middle_x $quarter_y
$encoder addTechVia [$tech findVia Via3_YX]
$encoder end

set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $strap [$tech findLayer Metal4] $quarter_x $middle_y [expr {$quarter_x + 2200}] $y1 STRIPE

write_db $::env(BAD_ODB)
