set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr { [$die dx] / double($dbu) }]
set height [expr { [$die dy] / double($dbu) }]

proc ports_matching { block patterns } {
  set names {}
  foreach bterm [$block getBTerms] {
    if { [[$bterm getNet] getSigType] ne "SIGNAL" } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc constrain_ports { block side from to patterns } {
  set names [ports_matching $block $patterns]
  if { [llength $names] == 0 } {
    utl::error FLW 930 "No port matches $patterns"
  }
  # Rounded inwards, so that no pin lands outside the stated share of the edge
  set from [expr { ceil($from * 100) / 100.0 }]
  set to [expr { floor($to * 100) / 100.0 }]
  set_io_pin_constraint -pin_names $names -region $side:[format %.2f $from]-[format %.2f $to]
}

source $::env(PROJECT)/flow/$::env(DESIGN_NAME)/pins.tcl
