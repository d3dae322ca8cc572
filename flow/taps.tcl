set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# STOCK TAPS AND END CAPS
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(TAP_ROW_MIN_WIDTH)

# ROWS THAT TAPCELL LEFT BARE
# tapcell puts no tap in a row shorter than about 14 um. The partitions drop such rows, but the top keeps them in its channels.
# Each row gets a tap at both ends and at most 50 um between taps, so that every site lies within 25 um of one.
set master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$master getWidth]
set spacing [expr { 50 * $dbu }]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if { [$inst getMaster] eq $master } {
    dict lappend taps_by_row [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set x_min [$box xMin]
  set x_max [expr { [$box xMax] - $tap_width }]
  if { $x_max < $x_min } {
    continue
  }
  set existing {}
  if { [dict exists $taps_by_row $y] } {
    foreach x [dict get $taps_by_row $y] {
      if { $x >= $x_min && $x <= $x_max } {
        lappend existing $x
      }
    }
  }
  if { [llength $existing] > 0 } {
    continue
  }
  set count [expr { max(2, int(ceil(double($x_max - $x_min) / $spacing)) + 1) }]
  if { $x_max == $x_min } {
    set count 1
  }
  for { set i 0 } { $i < $count } { incr i } {
    set x [expr { $x_min + ($x_max - $x_min) * $i / max(1, $count - 1) }]
    set x [expr { $x_min + ($x - $x_min) / [[$row getSite] getWidth] * [[$row getSite] getWidth] }]
    set inst [odb::dbInst_create $block $master "TAP_SHORT_ROW_${added}"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr added
  }
}
utl::info FLW 910 "Added $added taps in rows that tapcell left bare"
