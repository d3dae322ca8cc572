set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
regexp {_([A-Z]+)$} $::env(TAP_CELL_NAME) -> vt

# GROUP CONTENTS
# ASAP7 has no MUX2, so an AO22 with the group's inverter on its select serves as one.
set gate_row [list TIELOx1 NAND2x1 NOR2x1 INVx1 AOI22x1 AO22x1 XOR2x1]
set flop_row [list TIELOx1 SDFHx1 SDFHx1]
set group_area 0
foreach name [concat $gate_row $flop_row] {
  set master [$db findMaster ${name}_ASAP7_75t_$vt]
  set group_area [expr { $group_area + [$master getWidth] * [$master getHeight] }]
}

# FREE AREA
set cell_area 0
set blocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend blocked [$inst getBBox]
  } elseif { ![string match TAPCELL* [$master getName]] } {
    set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] }]
  }
}
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] == 0 || [$blockage getMaxDensity] == 100 } {
    lappend blocked [$blockage getBBox]
  }
}
proc spare_site_free { x y blocked margin } {
  foreach box $blocked {
    if { $x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
         $y > [$box yMin] - $margin && $y < [$box yMax] + $margin } {
      return 0
    }
  }
  return 1
}

proc spare_box_clear { x_min y_min x_max y_max blocked } {
  foreach box $blocked {
    if { $x_min < [$box xMax] && $x_max > [$box xMin] && $y_min < [$box yMax] && $y_max > [$box yMin] } {
      return 0
    }
  }
  return 1
}

# GROUP COUNT AND PITCH
# About 2% of the cell area, and a pitch that leaves no site more than 30 um from a group.
set needed [expr { int(ceil(0.02 * $cell_area / $group_area)) }]
set margin [expr { 3 * $dbu }]
set pitch [expr { 42 * $dbu }]
while { 1 } {
  set points {}
  set columns [expr { int(ceil(double([$core dx]) / $pitch)) }]
  set rows [expr { int(ceil(double([$core dy]) / $pitch)) }]
  set step_x [expr { [$core dx] / $columns }]
  set step_y [expr { [$core dy] / $rows }]
  for { set i 0 } { $i < $columns } { incr i } {
    for { set j 0 } { $j < $rows } { incr j } {
      set x [expr { [$core xMin] + $step_x * $i + $step_x / 2 }]
      set y [expr { [$core yMin] + $step_y * $j + $step_y / 2 }]
      if { [spare_site_free $x $y $blocked $margin] } {
        lappend points [list $x $y]
      }
    }
  }
  if { [llength $points] >= $needed } {
    break
  }
  set pitch [expr { $pitch * 9 / 10 }]
}

# COVERAGE
# Sites beside the SRAMs can be farther than the grid suggests, so every row is walked in steps of 5 um.
set limit [expr { 30 * $dbu }]
set raster [expr { 5 * $dbu }]
foreach row [$block getRows] {
  set box [$row getBBox]
  for { set x [$box xMin] } { $x < [$box xMax] } { incr x $raster } {
    set y [$box yMin]
    set near 0
    foreach point $points {
      if { hypot($x - [lindex $point 0], $y - [lindex $point 1]) <= $limit } {
        set near 1
        break
      }
    }
    if { !$near } {
      lappend points [list [expr { min($x, [$box xMax] - 6 * $dbu) }] $y]
    }
  }
}

# ROW OCCUPANCY
set rows_by_y [dict create]
foreach row [$block getRows] {
  dict lappend rows_by_y [[$row getBBox] yMin] $row
}
set taken [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
proc spare_row_at { rows_by_y y x_min x_max } {
  if { ![dict exists $rows_by_y $y] } {
    return ""
  }
  foreach row [dict get $rows_by_y $y] {
    set box [$row getBBox]
    if { $x_min >= [$box xMin] && $x_max <= [$box xMax] } {
      return $row
    }
  }
  return ""
}
proc spare_span_free { taken y x_min x_max } {
  if { ![dict exists $taken $y] } {
    return 1
  }
  foreach span [dict get $taken $y] {
    if { $x_min < [lindex $span 1] && $x_max > [lindex $span 0] } {
      return 0
    }
  }
  return 1
}

# NETS
set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]

# PLACEMENT
# Gates are dont_touch. The flops stay free because a dont_touch flop stops the clock tree builder.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set group 0
set centres {}
set queue $points
set passes 0
while { [llength $queue] > 0 } {
  foreach point $queue {
    lassign $point x0 y0
    set y0 [expr { [$core yMin] + ($y0 - [$core yMin]) / $row_height * $row_height }]
    set x0 [expr { [$core xMin] + ($x0 - [$core xMin]) / $site_width * $site_width }]
    set placed 0
    set tries {}
    foreach rows_off {0 -2 2 -4 4 -6 6 -8 8} {
      for { set step 0 } { $step <= 40 } { incr step } {
        foreach sign {1 -1} {
          lappend tries [list [expr { $sign * $step * 4 * $site_width }] [expr { $rows_off * $row_height }]]
        }
      }
    }
    foreach try $tries {
      if { $placed } {
        break
      }
      set x [expr { $x0 + [lindex $try 0] }]
      set y [expr { $y0 + [lindex $try 1] }]
      set fits 1
      set plan {}
      foreach cells [list $gate_row $flop_row] row_y [list $y [expr { $y + $row_height }]] {
        set cursor $x
        foreach name $cells {
          set master [$db findMaster ${name}_ASAP7_75t_$vt]
          set end [expr { $cursor + [$master getWidth] }]
          set row [spare_row_at $rows_by_y $row_y $cursor $end]
          if { $row eq "" || ![spare_span_free $taken $row_y $cursor $end]
               || ![spare_box_clear $cursor $row_y $end [expr { $row_y + $row_height }] $blocked] } {
            set fits 0
            break
          }
          lappend plan [list $master $cursor $row_y [$row getOrient]]
          set cursor $end
        }
        if { !$fits } {
          break
        }
      }
      if { !$fits } {
        continue
      }
      set tie_net [odb::dbNet_create $block "SPARE_G${group}_TIE"]
      set index 0
      foreach item $plan {
        lassign $item master cx cy orient
        set inst [odb::dbInst_create $block $master "SPARE_G${group}_$index"]
        $inst setOrient $orient
        $inst setLocation $cx $cy
        $inst setPlacementStatus FIRM
        dict lappend taken $cy [list $cx [expr { $cx + [$master getWidth] }]]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if { [$mterm getSigType] in {POWER GROUND} } {
            continue
          }
          set pin [$mterm getName]
          if { [$mterm getIoType] eq "OUTPUT" } {
            if { [string match TIELO* [$master getName]] } {
              $iterm connect $tie_net
            }
          } elseif { $pin eq "CLK" } {
            $iterm connect $clock_net
          } elseif { $pin eq "SE" } {
            $iterm connect $scan_enable_net
          } else {
            $iterm connect $tie_net
          }
        }
        incr index
      }
      set placed 1
      set xs {}
      set ys {}
      foreach item $plan {
        lassign $item master cx cy
        lappend xs [expr { $cx + [$master getWidth] / 2.0 }]
        lappend ys [expr { $cy + $row_height / 2.0 }]
      }
      lappend centres [list [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 }] \
        [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 }]]
    }
    if { !$placed } {
      utl::error FLW 920 "No room for a spare group near ([expr { $x0 / double($dbu) }], [expr { $y0 / double($dbu) }])"
    }
    incr group
  }
  # COVERAGE AS PLACED
  # A group can land up to 8.6 um along its row and eight rows off its point, so every site is measured
  # from the centres of the groups as placed, and a group is added ahead of each site left farther than 30 um.
  set queue {}
  set ahead [expr { 20 * $dbu }]
  set candidates $centres
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
    set spans {}
    foreach centre $candidates {
      set dy [expr { abs($y - [lindex $centre 1]) }]
      if { $dy <= $limit } {
        set half [expr { sqrt(double($limit) * $limit - $dy * $dy) }]
        lappend spans [list [expr { [lindex $centre 0] - $half }] [expr { [lindex $centre 0] + $half }]]
      }
    }
    set start [expr { [$box xMin] + $site_width / 2.0 }]
    set x $start
    while { $x <= [$box xMax] - $site_width / 2.0 } {
      set moved 1
      while { $moved } {
        set moved 0
        foreach span $spans {
          if { $x >= [lindex $span 0] && $x <= [lindex $span 1] } {
            set x [expr { $start + (floor(([lindex $span 1] - $start) / $site_width) + 1) * $site_width }]
            set moved 1
          }
        }
      }
      if { $x > [$box xMax] - $site_width / 2.0 } {
        break
      }
      set point_x [expr { max([$box xMin], min(int($x) + $ahead, [$box xMax] - 6 * $dbu)) }]
      lappend queue [list $point_x [$box yMin]]
      lappend candidates [list $point_x $y]
      lappend spans [list [expr { $point_x - $limit }] [expr { $point_x + $limit }]]
    }
  }
  incr passes
  if { [llength $queue] > 0 && $passes > 4 } {
    utl::error FLW 922 "[llength $queue] spare groups still needed after $passes passes"
  }
  if { [llength $queue] > 0 } {
    utl::info FLW 923 "Adding [llength $queue] spare groups where sites were farther than 30 um from a placed group"
  }
}
# SUPPLIES AND DONT_TOUCH
# global_connect skips dont_touch cells, so the supplies are joined before the gates are locked.
add_global_connection -net VDD -inst_pattern {SPARE_G[0-9]+_.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {SPARE_G[0-9]+_.*} -pin_pattern {^VSS$} -ground
global_connect
foreach inst [$block getInsts] {
  if { [regexp {^SPARE_G[0-9]+_} [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 1
  }
}

set spare_area [expr { $group * $group_area / double($dbu * $dbu) }]
utl::info FLW 921 "Placed $group spare groups, [format %.1f $spare_area] um2, [format %.2f [expr { 100.0 * $group * $group_area / $cell_area }]]% of the cell area"
