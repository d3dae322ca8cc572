set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# PORT STAGES
# The stream budgets leave about 390 ps inside the block on the west and 580 ps on the east, so the flops
# at the stream pins, and a gate between such a flop and its pin, are placed at the pins before global
# placement and held there while it runs. The wirelength-driven placer otherwise pulls them to the gate.
proc stage_members { bterm } {
  set members {}
  set net [$bterm getNet]
  if { [$bterm getIoType] eq "INPUT" } {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] isSequential] } {
        if { [[$iterm getMTerm] getName] eq "D" } {
          lappend members $inst
        }
        continue
      }
      # One gate between the pin and the data input of its flops
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          foreach load [[$output getNet] getITerms] {
            if { [[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential] } {
              lappend members [$load getInst]
            }
          }
        }
      }
    }
  } else {
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      lappend members $inst
      if { [[$inst getMaster] isSequential] } {
        continue
      }
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
          # A reset synchronizer also meets such a gate, and it stays with its many other loads.
          if { [llength [[$input getNet] getITerms]] > 8 } {
            continue
          }
          foreach driver [[$input getNet] getITerms] {
            if { [$driver isOutputSignal] && [[[$driver getInst] getMaster] isSequential] } {
              lappend members [$driver getInst]
            }
          }
        }
      }
    }
  }
  return $members
}

# TARGETS
# Each member goes to the row of the mean height of its stream pins.
set targets [dict create]
foreach {pattern side} {in_* west out_* east} {
  set heights [dict create]
  foreach bterm [$block getBTerms] {
    if { ![string match $pattern [$bterm getName]] || [[$bterm getNet] getSigType] ne "SIGNAL" } {
      continue
    }
    set box [$bterm getBBox]
    foreach inst [stage_members $bterm] {
      if { [$inst isFixed] } {
        continue
      }
      dict lappend heights $inst [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
  }
  dict for {inst ys} $heights {
    set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
    dict set targets $inst [list $side [expr { [$core yMin] + ($y - [$core yMin]) / $row_height * $row_height }]]
  }
}
if { [dict size $targets] == 0 } {
  utl::error FLW 985 "No flop found at the stream pins"
}

# ROW OCCUPANCY
set rows_by_y [dict create]
foreach row [$block getRows] {
  dict lappend rows_by_y [[$row getBBox] yMin] $row
}
set taken [dict create]
foreach inst [$block getInsts] {
  if { [$inst isFixed] && ![[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# PLACEMENT
# Each member takes the free span nearest to the edge in its row, or in the rows next to it.
set placed [dict create west 0 east 0]
set reach [expr { 10 * [$block getDbUnitsPerMicron] }]
dict for {inst target} $targets {
  lassign $target side y0
  set width [[$inst getMaster] getWidth]
  set location ""
  foreach rows_off {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    set y [expr { $y0 + $rows_off * $row_height }]
    if { ![dict exists $rows_by_y $y] } {
      continue
    }
    set row ""
    foreach candidate [dict get $rows_by_y $y] {
      set edge [expr { $side eq "west" ? -[[$candidate getBBox] xMin] : [[$candidate getBBox] xMax] }]
      if { $row eq "" || $edge > $best_edge } {
        set row $candidate
        set best_edge $edge
      }
    }
    set box [$row getBBox]
    set spans [expr { [dict exists $taken $y] ? [dict get $taken $y] : {} }]
    for { set step 0 } { $step * $site_width + $width <= [$box dx] && $step * $site_width <= $reach } { incr step } {
      if { $side eq "west" } {
        set x [expr { [$box xMin] + $step * $site_width }]
      } else {
        set x [expr { [$box xMax] - $width - $step * $site_width }]
      }
      set free 1
      foreach span $spans {
        if { $x < [lindex $span 1] && $x + $width > [lindex $span 0] } {
          set free 0
          break
        }
      }
      if { $free } {
        set location [list $x $y [$row getOrient]]
        break
      }
    }
    if { $location ne "" } {
      break
    }
  }
  if { $location eq "" } {
    utl::error FLW 986 "No room for [$inst getName] at the $side edge"
  }
  lassign $location x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  odb::dbBoolProperty_create $inst port_stage 1
  dict lappend taken $y [list $x [expr { $x + $width }]]
  dict incr placed $side
}
utl::info FLW 987 "Placed [dict get $placed west] cells at the west stream pins and [dict get $placed east] at the east"
