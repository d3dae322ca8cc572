# SLVT SHARE
# Repair may pick SLVT freely, so the SLVT cells with the most setup slack go back to LVT until at most 30% of the cells are SLVT, 2 points inside the 32% limit.
set db [ord::get_db]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && ![string match TAPCELL* [$master getName]] } {
    incr cells
  }
}
set fast [get_cells -hierarchical * -filter "ref_name =~ *_ASAP7_75t_SL"]
set excess [expr { [llength $fast] - int(0.30 * $cells) }]
if { $excess > 0 } {
  set ranked {}
  foreach cell $fast {
    set slack 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if { [string is double -strict $pin_slack] } {
        set slack [expr { min($slack, $pin_slack) }]
      }
    }
    lappend ranked [list $slack $cell]
  }
  set swapped 0
  foreach item [lsort -real -decreasing -index 0 $ranked] {
    if { $swapped >= $excess } {
      break
    }
    set inst [sta::sta_to_db_inst [lindex $item 1]]
    regsub {_SL$} [[$inst getMaster] getName] {_L} lvt_name
    set lvt [$db findMaster $lvt_name]
    if { $lvt ne "NULL" } {
      $inst swapMaster $lvt
      incr swapped
    }
  }
  utl::info FLW 950 "Swapped $swapped of [llength $fast] SLVT cells to LVT"
  estimate_parasitics -placement
}
utl::info FLW 951 "[llength $fast] SLVT cells of $cells before the limit"
