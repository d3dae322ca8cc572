set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# OUTPUT MERGE
# Each mouth of a column channel already carries one lane's 256 result wires, so each bit of the merge is
# split, placed by script and held through global placement. The cells and the merge register of the north lanes go
# north of the gate, those of the south lanes south of it.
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

# Each bit takes every cell between its four result pins and the merge registers, and its merge flops.
# A cell or flop takes the side of the wire that reaches it: north from the north lanes' results,
# south from the south lanes'.
set north_cells [dict create]
set south_cells [dict create]
set seen [dict create]
foreach bit [lsort -integer [dict keys $result_nets]] {
  set north {}
  set south {}
  set flops 0
  set frontier [dict get $result_nets $bit]
  set net_north [dict create]
  foreach net $frontier {
    dict set net_north $net [dict exists $north_nets $net]
  }
  while { [llength $frontier] > 0 } {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { ![$iterm isInputSignal] || [$master isBlock] || [dict exists $seen $inst] } {
          continue
        }
        if { [$master isSequential] && ![string match u_output.merge_*_data* [$inst getName]] } {
          continue
        }
        dict set seen $inst 1
        set is_north [dict get $net_north $net]
        if { $is_north } {
          lappend north $inst
        } else {
          lappend south $inst
        }
        if { [$master isSequential] } {
          incr flops
          continue
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend next [$output getNet]
            dict set net_north [$output getNet] $is_north
          }
        }
      }
    }
    set frontier $next
  }
  if { $flops != 2 } {
    utl::error FLW 976 "Bit $bit of the output merge reaches $flops merge flops, expected one for each pair of lanes"
  }
  dict set north_cells $bit $north
  dict set south_cells $bit $south
}

# OUTPUT QUEUE
# The queue stands beside the merge, each bit on the side of its half: bits 0 to 127 south of the gate and
# bits 128 to 255 north of it, as its buffer clock gates are split. A bit's queue cells are those reached
# from its two merge flops, through its four buffer flops, up to its output register flop. The other
# side's merge flop reaches them over the gate on M7, and only out_data runs on to the east edge.
set placed_queue 0
foreach bit [lsort -integer [dict keys $result_nets]] {
  set frontier {}
  foreach inst [concat [dict get $north_cells $bit] [dict get $south_cells $bit]] {
    if { [[$inst getMaster] isSequential] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
          lappend frontier [$iterm getNet]
        }
      }
    }
  }
  set queue {}
  set buffers 0
  set outputs 0
  while { [llength $frontier] > 0 } {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { ![$iterm isInputSignal] || [$master isBlock] || [dict exists $seen $inst] } {
          continue
        }
        dict set seen $inst 1
        lappend queue $inst
        if { [$master isSequential] } {
          if { [string match u_output.out_data* [$inst getName]] } {
            incr outputs
            continue
          } elseif { [string match u_output.buffer_*_data* [$inst getName]] } {
            incr buffers
          } else {
            utl::error FLW 978 "Bit $bit of the output queue reaches [$inst getName]"
          }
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
  if { $buffers != 4 || $outputs != 1 } {
    utl::error FLW 979 "Bit $bit of the output queue has $buffers buffer flops and $outputs output flops, expected four and one"
  }
  if { $bit >= 128 } {
    dict lappend north_cells $bit {*}$queue
  } else {
    dict lappend south_cells $bit {*}$queue
  }
  incr placed_queue [llength $queue]
}
utl::info FLW 972 "Found $placed_queue output queue cells, placed with the merge"

# ROW OCCUPANCY
set core [$block getCoreArea]
set x_min [expr { [$gate_box xMin] + 2 * $dbu }]
set x_max [expr { [$gate_box xMax] - 2 * $dbu }]
set rows_by_y [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMin] <= $x_min && [$box xMax] >= $x_max } {
    dict set rows_by_y [$box yMin] $row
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
# from the gate. A column is 12 um wide. The half of the word whose queue stands on a side takes the two
# columns at the east end, nearest the edge row channel that leads to its pins: bits 128 to 255 north of
# the gate, bits 0 to 127 south of it.
set slot_rows 4
set slots_per_column 64
set slot_width [expr { 12 * $dbu }]
set column_x [list $x_min [expr { $x_min + $slot_width }] [expr { $x_max - 2 * $slot_width }] [expr { $x_max - $slot_width }]]
set north_column_of_quarter {0 1 3 2}
set south_column_of_quarter {3 2 0 1}
# The first slot rows are the nearest full rows to the gate, beyond its halo
set south_first ""
set north_first ""
foreach y [dict keys $rows_by_y] {
  if { $y + $row_height <= [$gate_box yMin] && ($south_first eq "" || $y > $south_first) } {
    set south_first $y
  }
  if { $y >= [$gate_box yMax] && ($north_first eq "" || $y < $north_first) } {
    set north_first $y
  }
}
set span [expr { $slots_per_column * $slot_rows * $row_height }]
if { $south_first - $span < [[$block getDieArea] yMin] + 16 * $dbu || $north_first + $span > [[$block getDieArea] yMax] - 8 * $dbu } {
  utl::error FLW 974 "No room for the output merge north and south of [$gate getName]"
}

# Places the cells of one bit in the slot's rows in turn, each row filled from the slot's first site with
# a margin of one micron at each end for the buffers that repair adds later
proc place_bit { cells rows_by_y column_left slot_width first_row step slot_rows } {
  upvar 1 taken taken site_width site_width core core dbu dbu
  set left [expr { $column_left + $dbu }]
  set left [expr { $left + ($site_width - ($left - [$core xMin]) % $site_width) % $site_width }]
  set limit [expr { $column_left + $slot_width - $dbu }]
  set locations {}
  set index 0
  for { set row_index 0 } { $row_index < $slot_rows && $index < [llength $cells] } { incr row_index } {
    set y [expr { $first_row + $step * $row_index }]
    if { ![dict exists $rows_by_y $y] } {
      continue
    }
    set spans [expr { [dict exists $taken $y] ? [dict get $taken $y] : {} }]
    set x $left
    while { $index < [llength $cells] } {
      set inst [lindex $cells $index]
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
      lappend locations [list $inst $x $y [[dict get $rows_by_y $y] getOrient]]
      lappend spans [list $x [expr { $x + $cell_width }]]
      set x [expr { $x + $cell_width }]
      incr index
    }
  }
  if { [llength $locations] != [llength $cells] } {
    return 0
  }
  foreach location $locations {
    lassign $location inst x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    odb::dbBoolProperty_create $inst merge_stage 1
    dict lappend taken $y [list $x [expr { $x + [[$inst getMaster] getWidth] }]]
  }
  return [llength $locations]
}

# PLACEMENT
set placed_north 0
set placed_south 0
foreach bit [lsort -integer [dict keys $result_nets]] {
  set quarter [expr { $bit / $slots_per_column }]
  set north_left [lindex $column_x [lindex $north_column_of_quarter $quarter]]
  set south_left [lindex $column_x [lindex $south_column_of_quarter $quarter]]
  set slot [expr { $bit % $slots_per_column }]
  set north [dict get $north_cells $bit]
  set south [dict get $south_cells $bit]
  set count_north [place_bit $north $rows_by_y $north_left $slot_width [expr { $north_first + $slot * $slot_rows * $row_height }] $row_height $slot_rows]
  set count_south [place_bit $south $rows_by_y $south_left $slot_width [expr { $south_first - $slot * $slot_rows * $row_height }] -$row_height $slot_rows]
  if { $count_north != [llength $north] || $count_south != [llength $south] } {
    utl::error FLW 975 "No room for bit $bit of the output merge"
  }
  incr placed_north $count_north
  incr placed_south $count_south
}
utl::info FLW 971 "Placed $placed_north merge cells north of [$gate getName] and $placed_south south of it"
