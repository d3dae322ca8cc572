# Static drop of the top's supply grid alone, for comparing grids before a layout exists.
#
#   GRID_ODB=<database with the grid and the placed partitions> GRID_NET=VDD|VSS \
#   GRID_POWERS="u_lane0=0.0669 ... u_gate=0.0442" openroad -no_splash -exit grid_probe.tcl
#
# Each partition instance draws the power given in watts (their own sign-off runs' figures), the top's own
# cells none; instances not yet placed are removed. The layers' resistances are those that sign-off's ir step
# sets from the kit (its run's script lists them), and the net is fed over its pins on M9, as sign-off feeds
# it. This is a design probe, not a sign-off check: it judges nothing and leaves the top's own cells out.
read_db $::env(GRID_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
# ohms a square for a layer, ohms a cut for a via
foreach {layer ohms} {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
                      M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
set removed 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} { odb::dbInst_destroy $inst; incr removed }
}
puts "grid_probe: $removed instances not placed, removed"
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach item $::env(GRID_POWERS) {
  lassign [split $item =] name watts
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { puts "grid_probe: no instance $name"; exit 1 }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
}
analyze_power_grid -net $::env(GRID_NET)
