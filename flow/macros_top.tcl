set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# PARTITIONS
set lanes {}
set gate ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    gla_lane { lappend lanes $inst }
    gla_gate { set gate $inst }
  }
}
if { [llength $lanes] != 4 || $gate eq "" } {
  utl::error FLW 960 "Expected four gla_lane and one gla_gate instances"
}
set lane_width [[[lindex $lanes 0] getMaster] getWidth]
set lane_height [[[lindex $lanes 0] getMaster] getHeight]
set gate_width [[$gate getMaster] getWidth]
set gate_height [[$gate getMaster] getHeight]

# CHANNELS
# The die is exactly 2:1, so the channels take up what the partitions leave: four between columns and three between rows.
set column_channel [expr { ([$core dx] - 2 * $lane_width - $gate_width) / 4 }]
set row_channel [expr { ([$core dy] - 2 * $lane_height) / 3 }]
foreach channel [list $column_channel $row_channel] {
  if { $channel <= 0 || $channel > 12 * $dbu } {
    utl::error FLW 961 "Channel of [expr { $channel / double($dbu) }] um is outside 0 to 12 um"
  }
}
utl::info FLW 962 "Channels [expr { $column_channel / double($dbu) }] um between columns, [expr { $row_channel / double($dbu) }] um between rows"

# PLACEMENT
# Every lane's pins face the centre column and the half of its edge nearest the centre line.
set west [expr { [$core xMin] + $column_channel }]
set east [expr { [$core xMax] - $column_channel - $lane_width }]
set south [expr { [$core yMin] + $row_channel }]
set north [expr { [$core yMin] + 2 * $row_channel + $lane_height }]
set places [dict create \
  u_lane0 [list $west $north MX] \
  u_lane1 [list $east $north R180] \
  u_lane2 [list $west $south R0] \
  u_lane3 [list $east $south MY] \
  u_gate [list [expr { [$core xMin] + 2 * $column_channel + $lane_width }] \
              [expr { [$core yMin] + ([$core dy] - $gate_height) / 2 }] R0]]
foreach inst [concat $lanes $gate] {
  set name [$inst getName]
  if { ![dict exists $places $name] } {
    utl::error FLW 963 "No place for partition $name"
  }
  lassign [dict get $places $name] x y orient
  place_macro -macro_name $name -orientation $orient \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# One row of hard keep-out around each partition leaves its pins reachable from the channel.
foreach inst [concat $lanes $gate] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr { [$box xMin] - $row_height }] [expr { [$box yMin] - $row_height }] \
    [expr { [$box xMax] + $row_height }] [expr { [$box yMax] + $row_height }]
}
