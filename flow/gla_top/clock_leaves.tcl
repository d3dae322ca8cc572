# REGISTER TREE LEAVES
# The register tree has its branch points in the centre column, where most of the top's flops are, and
# reaches the few flops at the die's edges (input stage, output queue, spare groups) through wires of up
# to 300 um round the partitions that the net repair cuts with up to three buffers. In run s7 those leaves
# came 90 to 180 ps after the median flop (placement estimate, the larger of the fast and slow corners'
# offsets) and up to 215 ps after it at SS once routed, which put the port registers there outside
# sign-off's 55.5 ps and gave the output queue hold misses. No net near them arrives early enough, and a
# tap from the tree's trunk needs as long a wire as the path it replaces. The register tree's root, though,
# sits behind a chain of delay buffers (about 230 ps at the fast corner) that the tree builder and the
# branch balance put there to wait for the partitions.
#
# So a leaf that holds a port register and is more than 15 ps after the median flop gets a private copy of
# its path (the same buffers at the same places, from the register tree's root net down to the leaf
# buffer's input), fed through a tap buffer from the chain net that is earlier than the root net by the
# leaf's offset, and moved one chain net at a time while it is still off. Only port registers' leaves get
# copies: in run s9 every late leaf had one (34 copies), and their trunks added 13% to the vertical demand
# on M5 and M7 in the column channels, where global routing then ended with 886 overflow. A leaf more than
# 15 ps early gets delay buffers at its root. A change is kept only if the summed error of all leaves
# (flops times their offset beyond 15 ps, the larger of the two corners') falls. The step runs after the
# branch balance, whose delay buffers at the register tree's root are then part of the chain, and uses
# delay_branch, register_tree_nets and port_registers from the tree hook.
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

# The buffers from a net up to the register tree's root net, each with its input net
proc path_up { net top } {
  set path {}
  while { $net ne "NULL" && $net ne $top } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set input [[$driver getInst] findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      break
    }
    lappend path [list [$driver getInst] [$input getNet]]
    set net [$input getNet]
  }
  return $path
}

# The nets of the chain above the register tree's root net, latest first, with their fast-corner arrivals
proc root_chain { regs_net } {
  set chain {}
  set net $regs_net
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set input [[$driver getInst] findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL" } {
      break
    }
    set net [$input getNet]
    set source [$net getFirstOutput]
    set pin [get_pins [[$source getInst] getName]/[[$source getMTerm] getName]]
    lappend chain [list $net [get_property $pin arrival_min_rise]]
  }
  return $chain
}

# One tap buffer for each chain net in use, so that the chain net carries one small input and the
# branches off its start (the clock gates and the partitions) keep their timing. In a first try every
# copy's first buffer hung on the chain, and 17 BUFx24 inputs slowed the tree's root buffer for the
# clock gates by 75 ps at the fast corner.
set ::leaf_taps [dict create]
proc chain_tap { source } {
  set name [$source getName]
  if { [dict exists $::leaf_taps $name] } {
    return [dict get $::leaf_taps $name]
  }
  set block [ord::get_db_block]
  set tap clock_tap_[dict size $::leaf_taps]
  make_instance $tap [lindex [get_lib_cells */BUFx12_ASAP7_75t_L] 0]
  set net [odb::dbNet_create $block ${tap}_net]
  connect_pin $name $tap/A
  connect_pin ${tap}_net $tap/Y
  lassign [[$source getFirstOutput] getAvgXY] found x y
  set inst [$block findInst $tap]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set ::leaf_taps $name $net
  return $net
}

set ::copy_count 0
# A copy of the path's buffers above the leaf buffer, fed from the tap on chain net source, drives the
# leaf buffer
proc copy_path { path source } {
  set block [ord::get_db_block]
  set input_net [chain_tap $source]
  set made {}
  for { set i [expr { [llength $path] - 1 }] } { $i >= 1 } { incr i -1 } {
    set original [lindex $path $i 0]
    set name clock_copy_$::copy_count
    incr ::copy_count
    make_instance $name [lindex [get_lib_cells */[[$original getMaster] getName]] 0]
    odb::dbNet_create $block ${name}_net
    connect_pin [$input_net getName] $name/A
    connect_pin ${name}_net $name/Y
    set inst [$block findInst $name]
    lassign [$original getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend made $inst
    set input_net [$block findNet ${name}_net]
  }
  set leaf_input [[lindex $path 0 0] findITerm A]
  set old [$leaf_input getNet]
  $leaf_input disconnect
  $leaf_input connect $input_net
  estimate_parasitics -placement
  return [list $made $old]
}

proc remove_copy { copy path } {
  lassign $copy made old
  set leaf_input [[lindex $path 0 0] findITerm A]
  $leaf_input disconnect
  $leaf_input connect $old
  foreach inst $made {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  estimate_parasitics -placement
}

proc feed_copy { copy source } {
  set top [lindex $copy 0 0]
  set input [$top findITerm A]
  $input disconnect
  $input connect [chain_tap $source]
  estimate_parasitics -placement
}

# Taps left without a copy
proc remove_idle_taps { } {
  set removed 0
  dict for {name net} $::leaf_taps {
    if { [llength [$net getITerms]] <= 1 } {
      set inst [[$net getFirstOutput] getInst]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      dict unset ::leaf_taps $name
      incr removed
    }
  }
  return $removed
}

set ::port_register_names [dict create]
foreach inst [port_registers $block] {
  dict set ::port_register_names [$inst getName] 1
}
proc leaf_has_port_register { pins } {
  foreach pin $pins {
    if { [dict exists $::port_register_names [[[sta::sta_to_db_pin $pin] getInst] getName]] } {
      return 1
    }
  }
  return 0
}

set leaf_tolerance 15.0
set regs_net [$block findNet clk_regs]
set leaves [dict create]
foreach net [register_tree_nets $block] {
  set pins [leaf_sinks $net]
  if { [llength $pins] > 0 } {
    dict set leaves $net $pins
  }
}
set leaf_targets [leaf_medians $leaves]
set error [leaves_error $leaves $leaf_tolerance]
utl::info FLW 1030 "[dict size $leaves] register tree leaves, median flop at [format %.1f [lindex $leaf_targets 0]] ps fast and [format %.1f [lindex $leaf_targets 1]] ps slow, error [format %.0f $error]"
set chain [root_chain $regs_net]
set regs_driver [$regs_net getFirstOutput]
set regs_arrival [get_property [get_pins [[$regs_driver getInst] getName]/[[$regs_driver getMTerm] getName]] arrival_min_rise]
set copies 0
set leaf_delays 0
# Latest leaves first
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
  if { $before <= $leaf_tolerance } {
    continue
  }
  if { $e > 0 && ![leaf_has_port_register $pins] } {
    continue
  }
  if { $e > 0 } {
    set path [path_up $net $regs_net]
    if { [llength $path] < 2 } {
      continue
    }
    # The chain net nearest the arrival that takes the leaf's offset off
    set need [expr { $regs_arrival - $e }]
    set index 0
    for { set i 0 } { $i < [llength $chain] } { incr i } {
      if { abs([lindex $chain $i 1] - $need) < abs([lindex $chain $index 1] - $need) } {
        set index $i
      }
    }
    set copy [copy_path $path [lindex $chain $index 0]]
    set trial_error [leaves_error $leaves $leaf_tolerance]
    set best_index $index
    set best_error $trial_error
    # One net along the chain at a time, while the leaf is off and the error falls
    for { set step 0 } { $step < 4 } { incr step } {
      set e [lindex [leaf_offset $pins [leaf_medians $leaves]] 0]
      if { abs($e) <= $leaf_tolerance } {
        break
      }
      set next [expr { $best_index + ($e > 0 ? 1 : -1) }]
      if { $next < 0 || $next >= [llength $chain] } {
        break
      }
      feed_copy $copy [lindex $chain $next 0]
      set trial_error [leaves_error $leaves $leaf_tolerance]
      if { $trial_error >= $best_error } {
        feed_copy $copy [lindex $chain $best_index 0]
        break
      }
      set best_index $next
      set best_error $trial_error
    }
    if { $best_error < $error } {
      set error $best_error
      incr copies
    } else {
      remove_copy $copy $path
    }
  } else {
    set root [get_pins [[[$net getFirstOutput] getInst] getName]/A]
    for { set k 0 } { $k < 8 && [lindex [leaf_offset $pins $leaf_targets] 0] < -$leaf_tolerance } { incr k } {
      set root [delay_branch [list $root] BUFx4_ASAP7_75t_L]
      estimate_parasitics -placement
      incr leaf_delays
    }
    set error [leaves_error $leaves $leaf_tolerance]
  }
  lassign [leaf_offset $pins [leaf_medians $leaves]] e l
  utl::info FLW 1031 "Leaf [$net getName], [llength $pins] flops, from [format %.1f $before] to [format %.1f [expr { max(abs($e), abs($l)) }]] ps off the median"
}
remove_idle_taps
estimate_parasitics -placement
utl::info FLW 1032 "$copies leaf paths copied from the root chain on [dict size $::leaf_taps] taps, $leaf_delays leaf delay buffers, error [format %.0f [leaves_error $leaves $leaf_tolerance]]"
