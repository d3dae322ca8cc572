set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# PORT STAGES
# The stream budgets leave about 390 ps inside the block on the west and 580 ps on the east, so the flops
# at the stream pins, and a gate between such a flop and its pin, are placed at the pins before global
# placement and held there while it runs. The wirelength-driven placer otherwise pulls them to the gate.
# The gates ahead of a flop's data input, at most three deep, that are reached before a flop, a net of
# more than eight pins, or the kept next output word that crosses from the queue in the centre column
proc data_cone { flop } {
  set cone {}
  set frontier [list [[$flop findITerm D] getNet]]
  for { set depth 0 } { $depth < 3 && [llength $frontier] > 0 } { incr depth } {
    set next {}
    foreach net $frontier {
      if { $net eq "NULL" || [llength [$net getITerms]] > 8 || [string match *next_data* [$net getName]] } {
        continue
      }
      foreach driver [$net getITerms] {
        set inst [$driver getInst]
        if { ![$driver isOutputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || $inst in $cone } {
          continue
        }
        lappend cone $inst
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] } {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $cone
}

proc stage_members { bterm } {
  set members {}
  set net [$bterm getNet]
  if { [$bterm getIoType] eq "INPUT" } {
    # Up to two gates between the pin and the data input of its flops, which stand with them
    set paths [list [list $net {}]]
    for { set depth 0 } { $depth < 3 } { incr depth } {
      set next {}
      foreach path $paths {
        lassign $path path_net gates
        foreach iterm [$path_net getITerms] {
          set inst [$iterm getInst]
          if { ![$iterm isInputSignal] || [[$inst getMaster] isBlock] } {
            continue
          }
          if { [[$inst getMaster] isSequential] } {
            if { [[$iterm getMTerm] getName] eq "D" } {
              lappend members $inst {*}$gates
            }
            continue
          }
          if { $depth == 2 } {
            continue
          }
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend next [list [$output getNet] [concat $gates [list $inst]]]
            }
          }
        }
      }
      set paths $next
    }
    set members [lsort -unique $members]
  } else {
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      lappend members $inst
      if { [[$inst getMaster] isSequential] } {
        # The flop's load multiplexer stays with it: the gates ahead of its data input, up to the
        # word it loads, a wide control net or another flop
        lappend members {*}[data_cone $inst]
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
    # A pin whose flop is already held elsewhere (the output word's, with the queue) keeps its gate
    # beside the flop, since the flop's load multiplexer reads the gate's output too.
    foreach member $members {
      if { [$member isFixed] && [[$member getMaster] isSequential] } {
        return {}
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

# QUEUE CONTROL
# out_ready arrives late and reaches the output queue's pointers and counters through a few gates, so
# every flop that it reaches before a clock edge, other than the flops at the output pins, stands at its
# pin as well. The placer otherwise pulls them to the queue in the centre column, since their outputs
# fan out there.
set control 0
foreach bterm [$block getBTerms] {
  if { ![string match out_* [$bterm getName]] || [$bterm getIoType] ne "INPUT" } {
    continue
  }
  set box [$bterm getBBox]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set y [expr { [$core yMin] + ($y - [$core yMin]) / $row_height * $row_height }]
  set frontier [list [$bterm getNet]]
  set visited [dict create]
  while { [llength $frontier] > 0 } {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [dict exists $visited $inst] } {
          continue
        }
        dict set visited $inst 1
        if { [[$inst getMaster] isSequential] } {
          if { ![dict exists $targets $inst] && ![$inst isFixed] } {
            dict set targets $inst [list east $y]
            incr control
          }
          continue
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
}
utl::info FLW 989 "$control flops behind out_ready stand at its pin"

# FEED STAGE
# The feed stage's flops and clock gate stand at the east end of the middle row channel between the west
# lanes, next to the mouth of the column channel that leads to the gate's feed pins, so that feed_ready,
# which leaves the gate late, stays local (specification, Feed). Placed in that column channel, beside the
# gate's feed pins, they met the west lanes' operand buses, and global routing overflowed there. The
# flops take the free spans nearest to the lanes' east faces, across the channel's rows, at half density.
# Its gates are left to the placer, which puts them beside the flops that hold nearly all their pins.
set gate ""
set west_lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "gla_gate" } {
    set gate $inst
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getBBox] xMax] <= [[$gate getBBox] xMin] } {
    lappend west_lanes [$inst getBBox]
  }
}
if { [llength $west_lanes] != 2 } {
  utl::error FLW 990 "Expected two partitions west of [$gate getName], found [llength $west_lanes]"
}
lassign [lsort -command { apply { { a b } { expr { [$a yMin] - [$b yMin] } } } } $west_lanes] lower upper
set feed_face [expr { min([$lower xMax], [$upper xMax]) }]
set feed_y [expr { ([$lower yMax] + [$upper yMin]) / 2 }]
set feed_y [expr { [$core yMin] + ($feed_y - [$core yMin]) / $row_height * $row_height }]
set feed_members {}
foreach inst [$block getInsts] {
  if { [string match u_feed.* [$inst getName]] && [[$inst getMaster] isSequential] && ![$inst isFixed] } {
    lappend feed_members $inst
  }
}
if { [llength $feed_members] == 0 } {
  utl::error FLW 991 "No flop of the feed stage found"
}
foreach inst $feed_members {
  dict set targets $inst [list [list face $feed_face] $feed_y]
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
# Each member takes the free span nearest to the edge in its row, or in the rows next to it: six rows
# each way at the stream pins, and the whole middle channel, up to 100 um from the lanes' faces, for the
# feed stage.
set placed [dict create west 0 east 0 face 0]
set reach [expr { 10 * [$block getDbUnitsPerMicron] }]
set near_rows {0}
for { set offset 1 } { $offset <= 16 } { incr offset } {
  lappend near_rows $offset -$offset
}
dict for {inst target} $targets {
  lassign $target side y0
  set width [[$inst getMaster] getWidth]
  set location ""
  set rows_tried [expr { [lindex $side 0] eq "face" ? 33 : 13 }]
  foreach rows_off [lrange $near_rows 0 [expr { $rows_tried - 1 }]] {
    set y [expr { $y0 + $rows_off * $row_height }]
    if { ![dict exists $rows_by_y $y] } {
      continue
    }
    set row ""
    foreach candidate [dict get $rows_by_y $y] {
      if { [lindex $side 0] eq "face" } {
        # A row that starts west of the face
        if { [[$candidate getBBox] xMin] >= [lindex $side 1] } {
          continue
        }
        set edge 0
      } else {
        set edge [expr { $side eq "west" ? -[[$candidate getBBox] xMin] : [[$candidate getBBox] xMax] }]
      }
      if { $row eq "" || $edge > $best_edge } {
        set row $candidate
        set best_edge $edge
      }
    }
    if { $row eq "" } {
      continue
    }
    set box [$row getBBox]
    set spans [expr { [dict exists $taken $y] ? [dict get $taken $y] : {} }]
    set row_end [$box xMax]
    set row_reach $reach
    if { [lindex $side 0] eq "face" } {
      set row_end [expr { min([$box xMax], [lindex $side 1]) }]
      set row_end [expr { $row_end - ($row_end - [$box xMin]) % $site_width }]
      set row_reach [expr { 10 * $reach }]
    }
    for { set step 0 } { $step * $site_width + $width <= [$box dx] && $step * $site_width <= $row_reach } { incr step } {
      if { $side eq "west" } {
        set x [expr { [$box xMin] + $step * $site_width }]
      } elseif { [lindex $side 0] eq "face" } {
        set x [expr { $row_end - $width - $step * $site_width }]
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
    utl::error FLW 986 "No room for [$inst getName] at [lindex $side 0] ([lindex $side 1])"
  }
  lassign $location x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  odb::dbBoolProperty_create $inst port_stage 1
  # The feed stage leaves a flop's width free west of each flop, for the channel's repeaters and its own gates
  set gap [expr { [lindex $side 0] eq "face" ? $width : 0 }]
  dict lappend taken $y [list [expr { $x - $gap }] [expr { $x + $width }]]
  dict incr placed [lindex $side 0]
}
utl::info FLW 987 "Placed [dict get $placed west] cells at the west stream pins, [dict get $placed east] at the east and [dict get $placed face] in the feed stage"
