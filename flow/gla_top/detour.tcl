# DETOURS ROUND THE GATE
# The gate obstructs M1 to M6 and the top routes up to M7, which runs north-south, so no wire can cross
# the gate east-west. A net with pins in the column channels on both sides of it, within its height, can
# only go round it through the open ends north or south. Placement, repair and the Steiner trees that they
# buffer along do not know that: they draw the straight line, and repair's repeaters on it end at the
# gate's two faces, each segment a straight crossing again. The global router then needs a detour of up
# to 160 um off such a net's box, which it widens only a little at each extra iteration; in run H three
# such nets held 846 of the 901 overflow left after 15 iterations (runs, gla_top_queue).
#
# This step gives every such net its detour as cells: the loads beyond the gate from the driver move
# behind two buffers that stand at the gate's corners on the open end nearer to the pins (one at the
# driver's side, one at the loads' side), so that every net left runs along a channel. A driver north or
# south of the gate gets one buffer at each side's corner instead. The step runs before the first repair
# (after global placement) and again before global routing, where what it added is legalized. Its buffers
# are kept from the timing repair's buffer removal in the tree stage only (dont_touch, detour_protect),
# and the marks are cleared before global routing: a repair that would buffer ahead of a marked load
# stops (RSZ-3006), as the placement stage's slew repair did on a net from north of the gate to both
# sides once the chains were stitched partitions first. It fails if a crossing net is left.

proc detour_point { object } {
  if { [string match *dbBTerm $object] } {
    set box [$object getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  lassign [$object getAvgXY] found x y
  if { !$found } {
    set box [[$object getInst] getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  return [list $x $y]
}

# The gate's box and the side of a point: W and E beyond its faces, M north or south of it.
proc detour_gate_box { block } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "gla_gate" } {
      set box [$inst getBBox]
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  utl::error FLW 1020 "No gla_gate instance to route round"
}

proc detour_side { box x } {
  lassign $box x0 y0 x1 y1
  if { $x < $x0 } {
    return W
  } elseif { $x > $x1 } {
    return E
  }
  return M
}

# A net needs a detour when it has pins on both sides of the gate and at least one of them lies within
# the gate's height. Clock, supply and tie nets are left alone (a clock net before the tree is known by its
# clock pins).
proc detour_crossing { net box } {
  if { [$net getSigType] ni {SIGNAL RESET SCAN} || [$net isSpecial] } {
    return {}
  }
  lassign $box x0 y0 x1 y1
  set driver ""
  set loads {}
  set sides {}
  set inside 0
  foreach object [concat [$net getITerms] [$net getBTerms]] {
    lassign [detour_point $object] x y
    set side [detour_side $box $x]
    if { $side ne "M" } {
      dict set sides $side 1
      if { $y >= $y0 && $y <= $y1 } {
        set inside 1
      }
    }
    if { [string match *dbBTerm $object] } {
      set drives [expr { [$object getIoType] eq "INPUT" }]
    } else {
      # A clock net is the tree builder's: its sinks are clock pins.
      set mterm [$object getMTerm]
      if { [$mterm getSigType] eq "CLOCK" || [string equal -nocase [$mterm getName] clk] } {
        return {}
      }
      set drives [$object isOutputSignal]
      if { [string match TIE* [[[$object getInst] getMaster] getName]] } {
        return {}
      }
    }
    if { $drives } {
      set driver [list $object $x $y $side]
    } else {
      lappend loads [list $object $x $y $side]
    }
  }
  if { [dict size $sides] < 2 || !$inside || $driver eq "" } {
    return {}
  }
  return [list $driver $loads]
}

proc detour_move { objects net } {
  foreach object $objects {
    $object disconnect
    $object connect $net
  }
}

proc detour_buffer { block master name x y input_net } {
  set inst [odb::dbInst_create $block $master $name]
  set width [$master getWidth]
  set height [$master getHeight]
  $inst setLocation [expr { int($x - $width / 2) }] [expr { int($y - $height / 2) }]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block "${name}_net"]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {SIGNAL} } {
      continue
    }
    if { [$mterm getIoType] eq "INPUT" } {
      [$inst findITerm [$mterm getName]] connect $input_net
    } elseif { [$mterm getIoType] eq "OUTPUT" } {
      [$inst findITerm [$mterm getName]] connect $output_net
    }
  }
  return $output_net
}

proc detour_gate_crossings { tag protect } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [detour_gate_box $block]
  lassign $box x0 y0 x1 y1
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
  if { $master eq "NULL" } {
    utl::error FLW 1021 "No BUFx4f_ASAP7_75t_R for the detours"
  }
  # The corners: 5 um into the column channel and 4 um into the open end.
  set reach_x [expr { 5 * $dbu }]
  set reach_y [expr { 4 * $dbu }]
  set centre_y [expr { ($y0 + $y1) / 2.0 }]
  set crossings {}
  foreach net [$block getNets] {
    set found [detour_crossing $net $box]
    if { $found ne {} } {
      lappend crossings [list $net {*}$found]
    }
  }
  set count 0
  set buffers 0
  foreach crossing $crossings {
    lassign $crossing net driver loads
    lassign $driver driver_object driver_x driver_y driver_side
    if { $driver_side eq "M" } {
      set groups {W E}
    } else {
      set groups [expr { $driver_side eq "W" ? "E" : "W" }]
    }
    set names {}
    foreach group $groups {
      set members {}
      set y_sum 0.0
      set inside 0
      foreach load $loads {
        lassign $load object x y side
        if { $side eq $group } {
          lappend members $object
          set y_sum [expr { $y_sum + $y }]
          if { $y >= $y0 && $y <= $y1 } {
            set inside 1
          }
        }
      }
      if { [llength $members] == 0 || ($driver_side eq "M" && !$inside) } {
        continue
      }
      set mean_y [expr { $y_sum / [llength $members] }]
      set north [expr { ($driver_y + $mean_y) / 2.0 >= $centre_y }]
      set corner_y [expr { $north ? $y1 + $reach_y : $y0 - $reach_y }]
      set far_x [expr { $group eq "W" ? $x0 - $reach_x : $x1 + $reach_x }]
      set base "detour_${tag}_[incr buffers]"
      if { $driver_side eq "M" } {
        set onward [detour_buffer $block $master $base $far_x $corner_y $net]
      } else {
        set near_x [expr { $driver_side eq "W" ? $x0 - $reach_x : $x1 + $reach_x }]
        set between [detour_buffer $block $master $base $near_x $corner_y $net]
        set base "detour_${tag}_[incr buffers]"
        set onward [detour_buffer $block $master $base $far_x $corner_y $between]
      }
      detour_move $members $onward
      lappend names "[llength $members] [expr { $north ? "north" : "south" }]"
    }
    if { $names ne {} } {
      incr count
      utl::info FLW 1022 "[$net getName]: loads beyond the gate round its [join $names {, }] corner"
    }
  }
  # The supplies are connected before the buffers are marked, since global connection skips a marked cell.
  if { $buffers > 0 } {
    global_connect
    if { $protect } {
      foreach inst [$block getInsts] {
        if { [string match "detour_${tag}_*" [$inst getName]] } {
          $inst setDoNotTouch 1
        }
      }
    }
  }
  utl::info FLW 1023 "$count nets crossed the gate east-west; $buffers detour buffers added"
  return $buffers
}

proc detour_check { } {
  set block [ord::get_db_block]
  set box [detour_gate_box $block]
  set left {}
  foreach net [$block getNets] {
    if { [detour_crossing $net $box] ne {} } {
      lappend left [$net getName]
    }
  }
  if { $left ne {} } {
    utl::error FLW 1024 "[llength $left] nets still cross the gate east-west: [lrange $left 0 9]"
  }
}

proc detour_protect { } {
  set protected 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match detour_* [$inst getName]] } {
      $inst setDoNotTouch 1
      incr protected
    }
  }
  utl::info FLW 1026 "Kept $protected detour buffers from the tree stage's repair"
}

proc detour_release { } {
  set released 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match detour_* [$inst getName]] && [$inst isDoNotTouch] } {
      $inst setDoNotTouch 0
      incr released
    }
  }
  utl::info FLW 1025 "Released $released detour buffers for the repair after global routing"
}
