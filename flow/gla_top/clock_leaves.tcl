# EARLY REGISTER TREE LEAVES
# The register tree has its branch points in the centre column, where most of the top's flops are. A
# leaf more than 15 ps before the median flop (the larger of the fast and slow corners' offsets) gets
# delay buffers at its root, one at a time, while it is still early. Leaves after the median are left:
# they are the few flops at the die's edges behind repeated wires round the partitions, and copies of
# their paths fed from the root's delay chain cost the column channels' routing (runs, gla_top_signoff).
# Uses delay_branch and register_tree_nets from the tree hook.
proc leaf_sinks { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] \
      && ![string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK" } {
      lappend pins [get_pins [[$iterm getInst] getName]/CLK]
    }
  }
  return $pins
}

proc leaf_offset { pins targets } {
  lassign $targets early late
  set e 0.0
  set l 0.0
  foreach pin $pins {
    set e [expr { $e + [get_property $pin arrival_min_rise] }]
    set l [expr { $l + [get_property $pin arrival_max_rise] }]
  }
  set n [llength $pins]
  return [list [expr { $e / $n - $early }] [expr { $l / $n - $late }]]
}

# The median flop's arrivals at the fast and slow corners, over every leaf
proc leaf_medians { leaves } {
  set early {}
  set late {}
  dict for {net pins} $leaves {
    foreach pin $pins {
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
    }
  }
  return [list [median $early] [median $late]]
}

# Flops times their offset beyond the tolerance, against the medians of the moment, so that a shift of
# the whole tree counts for nothing
proc leaves_error { leaves tolerance } {
  set targets [leaf_medians $leaves]
  set total 0.0
  dict for {net pins} $leaves {
    lassign [leaf_offset $pins $targets] e l
    set total [expr { $total + [llength $pins] * max(0.0, max(abs($e), abs($l)) - $tolerance) }]
  }
  return $total
}

proc median { values } {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr { [llength $sorted] / 2 }]]
}


# The nets of the chain above the register tree's root net, latest first, with their fast-corner arrivals
set leaf_tolerance 15.0
set leaves [dict create]
foreach net [register_tree_nets $block] {
  set pins [leaf_sinks $net]
  if { [llength $pins] > 0 } {
    dict set leaves $net $pins
  }
}
set leaf_targets [leaf_medians $leaves]
utl::info FLW 1030 "[dict size $leaves] register tree leaves, median flop at [format %.1f [lindex $leaf_targets 0]] ps fast and [format %.1f [lindex $leaf_targets 1]] ps slow, error [format %.0f [leaves_error $leaves $leaf_tolerance]]"

set leaf_delays 0
set order {}
dict for {net pins} $leaves {
  lappend order [list [lindex [leaf_offset $pins $leaf_targets] 0] $net]
}
foreach entry [lsort -real -decreasing -index 0 $order] {
  set net [lindex $entry 1]
  set pins [dict get $leaves $net]
  set leaf_targets [leaf_medians $leaves]
  lassign [leaf_offset $pins $leaf_targets] e l
  set before [expr { max(abs($e), abs($l)) }]
  if { $before <= $leaf_tolerance || $e > 0 } {
    continue
  }
  set root [get_pins [[[$net getFirstOutput] getInst] getName]/A]
  for { set k 0 } { $k < 8 && [lindex [leaf_offset $pins $leaf_targets] 0] < -$leaf_tolerance } { incr k } {
    set root [delay_branch [list $root] BUFx4_ASAP7_75t_L]
    estimate_parasitics -placement
    incr leaf_delays
  }
  lassign [leaf_offset $pins [leaf_medians $leaves]] e l
  utl::info FLW 1031 "Leaf [$net getName], [llength $pins] flops, from [format %.1f $before] to [format %.1f [expr { max(abs($e), abs($l)) }]] ps off the median"
}
utl::info FLW 1032 "$leaf_delays leaf delay buffers, error [format %.0f [leaves_error $leaves $leaf_tolerance]]"
