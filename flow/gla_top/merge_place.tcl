set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# OUTPUT MERGE
# The global router takes every partition as blocked on all layers, M7 too, and each mouth of a column
# channel already carries one lane's 256 result wires. Each bit of the merge is therefore split, placed
# by script and held through global placement. The cells that read the north lanes go north of the
# gate, the rest south of it, and the output multiplexer with its skid flop to the east edge channel.
# A region fence cannot be used, because the global placer counts every partition as fixed area
# inside the region (GPL-0304).
set gate ""
set result_nets [dict create]
set lane_of_net [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  if { [$master getName] eq "gla_gate" } {
    set gate $inst
  }
  foreach iterm [$inst getITerms] {
    if { [regexp {^res_data\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit] && [$iterm getNet] ne "NULL" } {
      dict lappend result_nets $bit [$iterm getNet]
      dict set lane_of_net [$iterm getNet] $inst
    }
  }
}
if { $gate eq "" || [dict size $result_nets] != 256 } {
  utl::error FLW 970 "Expected the gate and 256 result bits on the lanes, found [dict size $result_nets]"
}

# A lane is north when its result pins lie above the gate's centre line
set gate_box [$gate getBBox]
set gate_middle [expr { ([$gate_box yMin] + [$gate_box yMax]) / 2 }]
set north_nets [dict create]
dict for {net lane} $lane_of_net {
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] eq $lane } {
      lassign [$iterm getAvgXY] found x y
    }
  }
  if { $y > $gate_middle } {
    dict set north_nets $net 1
  }
}

# Each bit takes every cell between its four result pins and the first flops, and its skid flop.
# A cell that reads a north lane's result goes north, and one that drives an output flop goes east
# with the skid flop.
set north_cells [dict create]
set south_cells [dict create]
set east_cells [dict create]
set seen [dict create]
foreach bit [lsort -integer [dict keys $result_nets]] {
  set north {}
  set south {}
  set east {}
  set frontier [dict get $result_nets $bit]
  while { [llength $frontier] > 0 } {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { ![$iterm isInputSignal] || [$master isBlock] || [dict exists $seen $inst] } {
          continue
        }
        if { [$master isSequential] && ![string match u_output.skid_data* [$inst getName]] } {
          continue
        }
        dict set seen $inst 1
        if { [$master isSequential] } {
          lappend east $inst
          continue
        }
        set output_stage 0
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            foreach load [[$output getNet] getITerms] {
              if { [string match u_output.out_data* [[$load getInst] getName]] } {
                set output_stage 1
              }
            }
          }
        }
        if { [dict exists $north_nets $net] } {
          lappend north $inst
        } elseif { $output_stage } {
          lappend east $inst
        } else {
          lappend south $inst
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }

  # The gate between the skid flop and the output multiplexer goes east with them
  foreach inst $east {
    if { ![[$inst getMaster] isSequential] } {
      continue
    }
    foreach output [$inst getITerms] {
      if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        set cell [$load getInst]
        if { [$load isInputSignal] && ![[$cell getMaster] isSequential] && ![dict exists $seen $cell] } {
          dict set seen $cell 1
          lappend east $cell
        }
      }
    }
  }
  dict set north_cells $bit $north
  dict set south_cells $bit $south
  dict set east_cells $bit $east
}

# ROW OCCUPANCY
set core [$block getCoreArea]
set x_min [expr { [$gate_box xMin] + 2 * $dbu }]
set x_max [expr { [$gate_box xMax] - 2 * $dbu }]
set partitions_right [$core xMin]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set partitions_right [expr { max($partitions_right, [[$inst getBBox] xMax]) }]
  }
}
set edge_left [$core xMax]
foreach row [$block getRows] {
  if { [[$row getBBox] xMin] > $partitions_right } {
    set edge_left [expr { min($edge_left, [[$row getBBox] xMin]) }]
  }
}
set edge_right [$core xMax]
set rows_by_y [dict create]
set edge_rows_by_y [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMin] <= $x_min && [$box xMax] >= $x_max } {
    dict set rows_by_y [$box yMin] $row
  }
  if { [$box xMin] <= $edge_left && [$box xMax] >= $edge_right } {
    dict set edge_rows_by_y [$box yMin] $row
  }
}
set taken [dict create]
foreach inst [$block getInsts] {
  if { [$inst isFixed] && ![[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# SLOTS
# On each side of the gate the bits stand in four columns of 64 slots, four rows a slot, counted away
# from the gate. Bits 0 to 127 take the two columns at the west end, nearest the west channel, and
# bits 128 to 255 the two at the east end, so that each bit's wire between the sides runs down the
# channel next to it. A column is 12 um wide.
set slot_rows 4
set slots_per_column 64
set slot_width [expr { 12 * $dbu }]
set column_x [list $x_min [expr { $x_min + $slot_width }] [expr { $x_max - 2 * $slot_width }] [expr { $x_max - $slot_width }]]
set column_of_quarter {0 1 3 2}
set south_first [expr { [$core yMin] + (([$gate_box yMin] - $row_height - [$core yMin]) / $row_height - 1) * $row_height }]
set north_first [expr { [$core yMin] + (([$gate_box yMax] + $row_height - [$core yMin]) / $row_height + 2) * $row_height }]
set span [expr { $slots_per_column * $slot_rows * $row_height }]
if { $south_first - $span < [[$block getDieArea] yMin] + 16 * $dbu || $north_first + $span > [[$block getDieArea] yMax] - 8 * $dbu } {
  utl::error FLW 974 "No room for the output merge north and south of [$gate getName]"
}

# In the east edge channel each bit takes one of two columns and two rows, from 30 um below the
# die's centre line down. The stream pins take the 40 um around the centre line and are not
# placed yet.
set edge_width [expr { ($edge_right - $edge_left) / 2 }]
set edge_top [expr { ([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2 - 30 * $dbu }]
set edge_first [expr { [$core yMin] + (($edge_top - [$core yMin]) / $row_height) * $row_height }]

# Places the cells of one bit side by side from the slot's centre, in the first of its rows with room
proc place_bit { cells rows_by_y column_left slot_width first_row step slot_rows } {
  upvar 1 taken taken site_width site_width core core
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set x0 [expr { $column_left + ($slot_width - $width) / 2 }]
  set x0 [expr { $x0 - ($x0 - [$core xMin]) % $site_width }]
  set limit [expr { $column_left + $slot_width }]
  for { set row_index 0 } { $row_index < $slot_rows } { incr row_index } {
    set y [expr { $first_row + $step * $row_index }]
    if { ![dict exists $rows_by_y $y] } {
      continue
    }
    set spans [expr { [dict exists $taken $y] ? [dict get $taken $y] : {} }]
    set x $x0
    set locations {}
    foreach inst $cells {
      set cell_width [[$inst getMaster] getWidth]
      set free 0
      while { $x + $cell_width <= $limit } {
        set free 1
        foreach span $spans {
          if { $x < [lindex $span 1] && $x + $cell_width > [lindex $span 0] } {
            set free 0
            set x [lindex $span 1]
            set x [expr { $x + ($site_width - ($x - [$core xMin]) % $site_width) % $site_width }]
            break
          }
        }
        if { $free } {
          break
        }
      }
      if { !$free } {
        break
      }
      lappend locations [list $inst $x]
      set x [expr { $x + $cell_width }]
    }
    if { [llength $locations] != [llength $cells] } {
      continue
    }
    set orient [[dict get $rows_by_y $y] getOrient]
    foreach location $locations {
      lassign $location inst x
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      odb::dbBoolProperty_create $inst merge_stage 1
      dict lappend taken $y [list $x [expr { $x + [[$inst getMaster] getWidth] }]]
    }
    return [llength $locations]
  }
  return 0
}

# PLACEMENT
set placed_north 0
set placed_south 0
set placed_east 0
foreach bit [lsort -integer [dict keys $result_nets]] {
  set column_left [lindex $column_x [lindex $column_of_quarter [expr { $bit / $slots_per_column }]]]
  set slot [expr { $bit % $slots_per_column }]
  set north [dict get $north_cells $bit]
  set south [dict get $south_cells $bit]
  set count_north [place_bit $north $rows_by_y $column_left $slot_width [expr { $north_first + $slot * $slot_rows * $row_height }] $row_height $slot_rows]
  set count_south [place_bit $south $rows_by_y $column_left $slot_width [expr { $south_first - $slot * $slot_rows * $row_height }] -$row_height $slot_rows]
  set east [dict get $east_cells $bit]
  set edge_column [expr { $bit % 2 }]
  set edge_slot [expr { $bit / 2 }]
  set count_east [place_bit $east $edge_rows_by_y [expr { $edge_left + $edge_column * $edge_width }] $edge_width \
    [expr { $edge_first - $edge_slot * 2 * $row_height }] -$row_height 2]
  if { $count_north != [llength $north] || $count_south != [llength $south] || $count_east != [llength $east] } {
    utl::error FLW 975 "No room for bit $bit of the output merge"
  }
  incr placed_north $count_north
  incr placed_south $count_south
  incr placed_east $count_east
}
utl::info FLW 971 "Placed $placed_north merge cells north of [$gate getName], $placed_south south of it and $placed_east at the east edge"
