set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# SRAMS IN DATA-FLOW ORDER
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend srams $inst
  }
}
set ordered {}
foreach pattern $::env(SRAM_ORDER) {
  set matches {}
  foreach inst $srams {
    if { [string match $pattern [string map {\\ {}} [$inst getName]]] && [lsearch -exact $ordered $inst] < 0 } {
      lappend matches $inst
    }
  }
  if { [llength $matches] != 1 } {
    utl::error FLW 901 "SRAM pattern $pattern matches [llength $matches] instances"
  }
  lappend ordered [lindex $matches 0]
}
if { [llength $ordered] != [llength $srams] } {
  utl::error FLW 902 "SRAM_ORDER names [llength $ordered] of [llength $srams] SRAMs"
}

# CHANNEL WIDTH
set master [[lindex $ordered 0] getMaster]
set sram_width [$master getWidth]
set count [llength $ordered]
set core_width [expr { [$core xMax] - [$core xMin] }]
if { $::env(SRAM_CHANNEL) eq "spread" } {
  set channel [expr { ($core_width - $count * $sram_width) / $count }]
} else {
  set channel [expr { round($::env(SRAM_CHANNEL) * $dbu) }]
}
set channel [expr { $channel / $site_width * $site_width }]
if { $channel < 5 * $dbu || $count * ($sram_width + $channel) > $core_width } {
  utl::error FLW 903 "SRAM band needs [expr { $count * ($sram_width + $channel) / double($dbu) }] um with [expr { $channel / double($dbu) }] um channels in a core [expr { $core_width / double($dbu) }] um wide"
}
utl::info FLW 904 "SRAM band of $count with [expr { $channel / double($dbu) }] um pin channels"

# PLACEMENT
# R180 turns the pins to the east, into the channel, and puts the read data at the top next to the logic.
set x [$core xMin]
foreach inst $ordered {
  place_macro -macro_name [$inst getName] -orientation R180 \
    -location [list [expr { $x / double($dbu) }] [expr { [$core yMin] / double($dbu) }]]
  $inst setPlacementStatus FIRM
  set x [expr { $x + $sram_width + $channel }]
}

# KEEP-OUTS
# A hard keep-out of one row on the closed sides, and the pin channel kept for routing alone.
# Cells in a channel would sit in rows too short for a tap and beyond the reach of the M5 straps, so hold buffers go to its mouth instead.
set keepout $row_height
foreach inst $ordered {
  set box [$inst getBBox]
  if { [$box xMin] > [$core xMin] } {
    odb::dbBlockage_create $block [expr { max([$box xMin] - $keepout, [$core xMin]) }] [$box yMin] \
      [$box xMin] [expr { [$box yMax] + $keepout }]
  }
  odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr { [$box yMax] + $keepout }]
  set channel_end [expr { min([$box xMax] + $channel, [$core xMax]) }]
  set channel_box [odb::dbBlockage_create $block [$box xMax] [$box yMin] $channel_end [$box yMax]]
  # The last channel opens onto the logic region and shares its rows, whose end caps sit inside it. A soft keep-out
  # keeps global placement out of it and lets those end caps and the odd legalized cell stand, since a partial one
  # counts as hard in the placement check.
  if { $inst eq [lindex $ordered end] && [$core xMax] - $channel_end > 14 * $dbu } {
    $channel_box setSoft
  }
}
