set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# KEEP-OUTS
# One row of hard keep-out around each partition leaves its pins reachable from the channel.
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr { [$box xMin] - $row_height }] [expr { [$box yMin] - $row_height }] \
    [expr { [$box xMax] + $row_height }] [expr { [$box yMax] + $row_height }]
}
