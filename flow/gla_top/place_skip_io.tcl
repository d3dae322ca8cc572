# SCAN OUTPUT PINS
# The chains are stitched after this placement and before the pin placement, and each chain ends on the
# flop nearest its scan output pin, so those pins are placed first, at the start of their share of the
# south edge (pins.tcl), one M5 track pair apart. They stay movable: the pin placer failed on the clock
# pin's interval beside them once they were fixed (PPL-0107).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m5 [[ord::get_db_tech] findLayer M5]
set tracks [[$block findTrackGrid $m5] getGridX]
set x [expr { ([$die xMin] + [$die xMax]) / 2 + 6 * $dbu }]
set index [lsearch -sorted -integer -bisect $tracks $x]
set names {}
foreach bterm [$block getBTerms] {
  if { [string match scan_out* [$bterm getName]] } {
    lappend names [$bterm getName]
  }
}
foreach name [lsort -dictionary $names] {
  incr index 2
  set location [list [expr { [lindex $tracks $index] / double($dbu) }] 0.0]
  place_pin -pin_name $name -layer M5 -location $location -force_to_die_boundary -placed_status
}
utl::info FLW 933 "Placed [llength $names] scan output pins before the chains are stitched"

source $::env(PROJECT)/flow/gla_top/merge_place.tcl
