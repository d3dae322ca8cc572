# CLOCK ECO OF THE TOP (flow variant eco_clock, edit step)
# Runs on the routed database after the threshold swaps, before the routing ECO (flow/eco_route.tcl), whose
# routing step then routes the nets touched here. Three edits of the clock tree, and one of routing tracks:
#
# 1. Clock gates onto the register tree. The tree builder hung every clock gate on the partitions' macro tree,
#    each behind a chain of delay buffers of its own, and balanced them at FF only: the output queue's and the
#    merge stage's gated registers came 30 to 68 ps before the port registers' mean at SS. Each gate moves to
#    the register tree net that puts its registers nearest that mean at both corners, and the delay buffers
#    that fed only it are removed. (The move was first made for the stream inputs' 92.5 ps between the budgets'
#    reference register, late, and the capture register, early, at SS, taken for a common path too short for
#    the derates to cancel; sign-off's port paths take no common-path credit at all, so that part of the
#    window is 10% of the whole clock latency wherever the registers hang; runs, gla_top_eco_clock.)
#
# 2. Late port leaves. The register tree reaches the east edge through three repeated wires, so the output
#    stage's control registers there were clocked 122 ps after the port registers' mean at SS (sign-off:
#    port skew 136.6 ps against 55.5). The lowest buffer above all such late leaves is fed instead through a
#    new chain of repeaters from the register tree net that brings it nearest the mean, plus delay buffers.
#
# 3. Balancing delay. Every branch (the register tree, each partition's clock pin and each clock gate that
#    step 1 leaves on the macro tree) carries delay chains at its root that the tree builder added to even the
#    branches out, about 300 ps at SS in each. The same delay comes out of every branch, stage by stage as
#    measured by the extraction, so that the branches stay even and the latency that the port paths pay
#    derates on falls; dead branches (buffer chains ending in dummy loads only) go too.
#
# 4. Partition edge tracks (made first, below): the M3, M5 and M7 tracks at the partitions' west and east edges
#    are obstructed, and the nets on them routed again.
#
# Choices are made with the real extraction's arrivals at the register tree's nets and with placement
# estimates only for the new pieces of wire (arrival at the moved pin less arrival at its new driver, both
# estimated), so the estimator's error on the rest of the tree does not enter.

source $::env(PROJECT)/flow/eco_load.tcl
source [file join [file dirname [info script]] clock_sets.tcl]

set ::block [ord::get_db_block]
set block $::block
set ::dbu [$block getDbUnitsPerMicron]
# The port limit is 5% of the period (55.5 ps); moves aim well inside it.
set good_offset 30.0
set late_limit 40.0
# Late port leaves are brought this far after the mean, not onto it (see the late port leaves below).
set late_aim 30.0
# Repeaters of the new feeds stand at most this far apart (um), as the tree builder's wire repeaters do.
set ::hop 90.0
set ::repeater_cell BUFx16f_ASAP7_75t_SL
set ::delay_cell BUFx4_ASAP7_75t_L

proc on_clk { pin } {
  foreach clock [get_property $pin clocks] {
    if { [get_property $clock name] eq "clk" } {
      return 1
    }
  }
  return 0
}

proc pin_of { iterm } {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# With the slow and the fast corner loaded, the latest arrival is the slow corner's late one and the earliest
# the fast corner's early one.
proc arrivals { pins } {
  set late 0.0
  set early 0.0
  foreach pin $pins {
    set late [expr { $late + [get_property $pin arrival_max_rise] }]
    set early [expr { $early + [get_property $pin arrival_min_rise] }]
  }
  return [list [expr { $late / [llength $pins] }] [expr { $early / [llength $pins] }]]
}

proc location { iterm } {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc distance { a b } {
  return [expr { (abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu) }]
}

# Register clock pins below a net, through buffers and clock gates.
proc clock_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master isSequential] && ![string match ICG* [$master getName]] } {
      lappend sinks $iterm
      continue
    }
    foreach output {Y GCLK} {
      set out [[$iterm getInst] findITerm $output]
      if { $out ne "NULL" && [$out getNet] ne "NULL" } {
        lappend sinks {*}[clock_sinks [$out getNet]]
      }
    }
  }
  return $sinks
}

proc sink_pins { iterms } {
  set pins {}
  foreach iterm $iterms {
    lappend pins [pin_of $iterm]
  }
  return $pins
}

# A net left without loads takes its driving buffer with it, and so on up the chain.
proc prune { net } {
  while { $net ne "NULL" } {
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads > 0 || [llength [$net getBTerms]] > 0 } {
      lappend ::touched [$net getName]
      return
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    utl::info FLW 1101 "Clock buffer [$inst getName] removed with its net [$net getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::removed
    set net $input
  }
}

proc move_pin { iterm net } {
  set pin [pin_of $iterm]
  set old [$iterm getNet]
  disconnect_pin [$old getName] $pin
  connect_pin [$net getName] $pin
  return $old
}

# MEASUREMENTS WITH THE EXTRACTION
set ::touched {}
set ::removed 0
set tree_nets [register_tree_nets $block]
set ::tree_names [dict create]
foreach net $tree_nets {
  dict set ::tree_names [$net getName] 1
}
set port_pins {}
set port_iterms {}
foreach inst [port_registers_timed $block] {
  set iterm [$inst findITerm CLK]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    continue
  }
  set pin [pin_of $iterm]
  if { ![on_clk $pin] } {
    continue
  }
  lappend port_pins $pin
  lappend port_iterms $iterm
}
lassign [arrivals $port_pins] mean_late mean_early
utl::info FLW 1100 "[llength $port_pins] port registers on clk, mean clock arrival [format %.1f $mean_late] ps late at SS, [format %.1f $mean_early] ps early at FF"

# Real arrivals at every register tree net's driver.
set ::tree_arrival [dict create]
foreach net $tree_nets {
  set driver [$net getFirstOutput]
  dict set ::tree_arrival [$net getName] [arrivals [list [pin_of $driver]]]
}

# Clock gates of clk, with their branch delay from the gate's clock pin to the mean of its registers.
set gates {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [$inst findITerm CLK]
  if { [$clock getNet] eq "NULL" || [dict exists $tree_names [[$clock getNet] getName]] } {
    continue
  }
  set clock_pin [pin_of $clock]
  if { ![on_clk $clock_pin] } {
    continue
  }
  set sinks [sink_pins [clock_sinks [[$inst findITerm GCLK] getNet]]]
  if { [llength $sinks] == 0 } {
    continue
  }
  lassign [arrivals $sinks] sink_late sink_early
  lassign [arrivals [list $clock_pin]] clock_late clock_early
  lappend gates [list $inst [expr { $sink_late - $clock_late }] [expr { $sink_early - $clock_early }] \
    [expr { $sink_late - $mean_late }] [expr { $sink_early - $mean_early }]]
}

# Late port leaves: register tree leaves with a port register more than late_limit after the mean at
# either corner.
set ::late_pins [dict create]
foreach iterm $port_iterms {
  if { ![dict exists $tree_names [[$iterm getNet] getName]] } {
    continue
  }
  lassign [arrivals [list [pin_of $iterm]]] late early
  if { $late - $mean_late > $late_limit || $early - $mean_early > $late_limit } {
    dict set ::late_pins [[$iterm getInst] getName] [list [expr { $late - $mean_late }] [expr { $early - $mean_early }]]
  }
}

# Ancestors of a buffer on the register tree, lowest first, up to the first whose loads hold a port register
# that is not late.
proc tree_ancestors { inst } {
  set chain [list $inst]
  while { 1 } {
    set input [[lindex $chain end] findITerm A]
    set driver [[$input getNet] getFirstOutput]
    if { $driver eq "NULL" || ![dict exists $::tree_names [[$input getNet] getName]] } {
      break
    }
    set parent [$driver getInst]
    set clean 1
    foreach sink [clock_sinks [[$parent findITerm Y] getNet]] {
      set name [[$sink getInst] getName]
      if { [lsearch -exact $::port_names $name] >= 0 && ![dict exists $::late_pins $name] } {
        set clean 0
        break
      }
    }
    if { !$clean } {
      break
    }
    lappend chain $parent
  }
  return $chain
}

proc late_under { inst } {
  set count 0
  foreach sink [clock_sinks [[$inst findITerm Y] getNet]] {
    if { [dict exists $::late_pins [[$sink getInst] getName]] } {
      incr count
    }
  }
  return $count
}

set ::port_names {}
foreach iterm $port_iterms {
  lappend ::port_names [[$iterm getInst] getName]
}
# For each late leaf, the lowest ancestor that holds the most late port registers, the mean offset of those
# registers and the real arrival at the ancestor's input, which is to come earlier by that offset.
set late_tops {}
set covered [dict create]
foreach name [dict keys $::late_pins] {
  if { [dict exists $covered $name] } {
    continue
  }
  set leaf [[[[$block findInst $name] findITerm CLK] getNet] getFirstOutput]
  set top ""
  set most 0
  foreach inst [tree_ancestors [$leaf getInst]] {
    set count [late_under $inst]
    if { $count > $most } {
      set top $inst
      set most $count
    }
  }
  set offsets_late {}
  set offsets_early {}
  foreach sink [clock_sinks [[$top findITerm Y] getNet]] {
    set sink_name [[$sink getInst] getName]
    dict set covered $sink_name 1
    if { [dict exists $::late_pins $sink_name] } {
      lappend offsets_late [lindex [dict get $::late_pins $sink_name] 0]
      lappend offsets_early [lindex [dict get $::late_pins $sink_name] 1]
    }
  }
  lassign [arrivals [list [pin_of [$top findITerm A]]]] input_late input_early
  set shift_late [expr { [tcl::mathop::+ {*}$offsets_late] / [llength $offsets_late] }]
  set shift_early [expr { [tcl::mathop::+ {*}$offsets_early] / [llength $offsets_early] }]
  lappend late_tops [list $top $most [expr { $input_late - $shift_late }] [expr { $input_early - $shift_early }] $shift_late $shift_early]
}

# Balancing delay (step 3, measured here with the extraction and cut at the end). The tree builder evened the
# branches out by delay chains at their roots (flow/gla_top/cts_finish.tcl, BALANCE): 18 buffers before the
# register tree's root (about 490 ps at SS) and 9 to 11 private BUFx4 before each partition's clock pin (270
# to 330 ps). Every branch thus carries about 300 ps that balances nothing, and a port path, which takes no
# common-path credit, pays the derates on the whole latency. A stage is a buffer that feeds only the stage
# below it and stands within 20 um of it, so that taking it out joins two short wires; its delay is its
# output's arrival less its driver's output's, at SS and FF.
proc single_load { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 || [llength [$net getBTerms]] > 0 } {
    return "NULL"
  }
  return [lindex $loads 0]
}

# With a dict of output arrivals by buffer name, the delays come from it (arrivals taken before earlier edits).
proc delay_stages { inst { load_of single_load } { measured "" } } {
  set stages {}
  while { 1 } {
    set input [$inst findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" || [$load_of [$input getNet]] eq "NULL" } {
      break
    }
    set driver [[$input getNet] getFirstOutput]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set parent [$driver getInst]
    set parent_input [$parent findITerm A]
    if { [$parent_input getNet] eq "NULL" || [[$parent_input getNet] getFirstOutput] eq "NULL" } {
      break
    }
    if { [distance [location $driver] [location $input]] <= 20.0 } {
      set grandparent [[[$parent_input getNet] getFirstOutput] getInst]
      if { $measured eq "" } {
        lassign [arrivals [list [pin_of $driver]]] out_late out_early
        lassign [arrivals [list [pin_of [[$parent_input getNet] getFirstOutput]]]] in_late in_early
      } elseif { [dict exists $measured [$parent getName]] && [dict exists $measured [$grandparent getName]] } {
        lassign [dict get $measured [$parent getName]] out_late out_early
        lassign [dict get $measured [$grandparent getName]] in_late in_early
      } else {
        break
      }
      lappend stages [list [$parent getName] [expr { $out_late - $in_late }] [expr { $out_early - $in_early }]]
    }
    set inst $parent
  }
  return $stages
}

# Branches: the register tree's root buffer and each partition's clock pin driver, kept; the stages above them.
set ::branch_stages [dict create]
set ::branch_pins [dict create]
dict set ::branch_stages registers [delay_stages [[[$block findNet clk_regs] getFirstOutput] getInst]]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set pin [$inst findITerm clk]
    dict set ::branch_pins [$inst getName] $pin
    dict set ::branch_stages [$inst getName] [delay_stages [[[$pin getNet] getFirstOutput] getInst]]
  }
}
proc report_branch { branch stages } {
  set late 0.0
  set early 0.0
  foreach stage $stages {
    set late [expr { $late + [lindex $stage 1] }]
    set early [expr { $early + [lindex $stage 2] }]
  }
  utl::info FLW 1111 "Branch $branch: [llength $stages] delay stages, [format %.1f $late] ps at SS, [format %.1f $early] at FF"
}
dict for {branch stages} $::branch_stages {
  report_branch $branch $stages
}

# Dead branches: buffers on clk whose cone holds no register, clock gate or partition, only the tree
# builder's dummy loads. Step 1 leaves such chains where a moved gate's old net kept a dummy load, which
# stops the pruning there.
# A net's loads: the count of registers, clock gates and partitions on it, and the other cells with a driven
# output, each with that output's net.
proc clock_fanout { net } {
  set sinks 0
  set cells {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isSequential] } {
      incr sinks
      continue
    }
    set output [$inst findITerm Y]
    if { $output ne "NULL" && [$output getNet] ne "NULL" } {
      lappend cells [list $inst [$output getNet]]
    }
  }
  return [list $sinks $cells]
}

proc live_sinks { net } {
  lassign [clock_fanout $net] sinks cells
  foreach cell $cells {
    incr sinks [live_sinks [lindex $cell 1]]
  }
  return $sinks
}

proc dead_tops { net } {
  set tops {}
  lassign [clock_fanout $net] sinks cells
  foreach cell $cells {
    lassign $cell inst output
    if { [string match BUF* [[$inst getMaster] getName]] && [live_sinks $output] == 0 } {
      lappend tops [$inst getName]
    } else {
      lappend tops {*}[dead_tops $output]
    }
  }
  return $tops
}

# A net's only load whose cone holds a register, clock gate or partition, or NULL.
proc single_live_load { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return "NULL"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set output [[$iterm getInst] findITerm Y]
    if { [$master isBlock] || [$master isSequential] || \
      ($output ne "NULL" && [$output getNet] ne "NULL" && [live_sinks [$output getNet]] > 0) } {
      lappend loads $iterm
    }
  }
  return [expr { [llength $loads] == 1 ? [lindex $loads 0] : "NULL" }]
}

# Clock gates' branches: the driver of each gate's clock pin, kept, and the stages above it. A gate that step 1
# leaves on the macro tree hangs there behind a private chain like a partition's clock pin, and is cut with
# the other branches, so that its registers keep their place against the port registers' mean. Its chain can
# share nets with the chains of gates that step 1 moves, so it is walked in step 3, once those are pruned,
# with the buffers' output arrivals taken here with the extraction, as the other branches' are. A net that
# still holds a dead branch then (dummy loads only, which the dead branches below take away) does not end the
# walk, since only loads whose cone holds a sink count.
set ::gate_homes [dict create]
set ::buffer_arrivals [dict create]
foreach entry $gates {
  set inst [lindex $entry 0]
  dict set ::gate_homes [$inst getName] [[[$inst findITerm CLK] getNet] getName]
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  while { $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set name [[$driver getInst] getName]
    if { [dict exists $::buffer_arrivals $name] } {
      break
    }
    dict set ::buffer_arrivals $name [arrivals [list [pin_of $driver]]]
    set input [[$driver getInst] findITerm A]
    if { [$input getNet] eq "NULL" } {
      break
    }
    set driver [[$input getNet] getFirstOutput]
  }
}

# PARTITION EDGE TRACKS (edit 4)
# The partitions obstruct M1 to M6 and the top routes over them on M7. On the vertical layers, a track at a
# partition's west or east edge takes a via whose pad on the layer below or above reaches into that layer's
# obstruction or within its spacing, and the detailed router's repair iterations left such markers in place:
# two M6 shorts of op_data[453], an M7 wire on the gate's west edge with a via at each end 0.059 um inside it
# (run s14; op_addr[10] in run s13), and an M2 spacing of op_data[380], 0.015 um from the gate's east edge, from
# the pad of a via on the M3 track 0.029 um outside it (the clock ECO's route in run s15). A track is safe once
# its via pads keep the spacing: 0.044 um from the edge on M3 (the M4 pad of a via up), 0.055 on M5 (M6 pad) and
# 0.059 on M7 (M6 pad). Each of these layers is obstructed on both sides of the west and east edges, over one
# pitch on M3 and M5 (which, with the wire's half width and spacing, keeps every track nearer than 0.063 and
# 0.084 um free of wires) and 0.09 um on M7 (0.138 um), and each net with a wire or a via pad there is routed
# again. The partitions have no pins on these layers at those edges; the gate's clock pins are on M5 at its
# north edge.
set ::edge_layers {M3 0.036 M5 0.048 M7 0.09}
proc edge_bands { block } {
  set bands {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    foreach { layer half } $::edge_layers {
      set half [expr { round($half * $::dbu) }]
      foreach x [list [$box xMin] [$box xMax]] {
        lappend bands [list $layer [expr { $x - $half }] [$box yMin] [expr { $x + $half }] [$box yMax]]
      }
    }
  }
  return $bands
}
proc in_band { layer shape bands } {
  foreach band $bands {
    lassign $band band_layer x0 y0 x1 y1
    if { $band_layer eq $layer && [$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1 } {
      return 1
    }
  }
  return 0
}
set edge_bands [edge_bands $block]
set edge_nets {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while { [$itr getNextPath $path] } {
    while { [$itr getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        # A via's pads on its two layers, each about the via's centre.
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          continue
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      foreach layer $layers {
        if { [in_band $layer $shape $edge_bands] } {
          dict set edge_nets [$net getName] 1
        }
      }
    }
  }
}
# Supply wires on these layers that a band would cover are reported, since the router would count them.
set tech [ord::get_db_tech]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] && [in_band [[$sbox getTechLayer] getName] $sbox $edge_bands] } {
        utl::warn FLW 1116 "Supply wire of [$net getName] on [[$sbox getTechLayer] getName] at ([$sbox xMin] [$sbox yMin]) lies in a partition edge band"
      }
    }
  }
}
foreach band $edge_bands {
  lassign $band layer x0 y0 x1 y1
  odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
}
foreach name [dict keys $edge_nets] {
  lappend ::touched $name
  utl::info FLW 1115 "$name has a wire or via pad on a partition's edge track and is routed again"
}
utl::info FLW 1115 "[llength $edge_bands] partition edge bands obstructed on [dict keys $::edge_layers], [dict size $edge_nets] nets routed again"

# ESTIMATES FOR THE NEW WIRES
set_wire_rc -clock -layer M5
estimate_parasitics -placement
remove_fillers
# The global router sees the gate as the base run's global route does, open on M7 (flow/grt_blocks.tcl).
source [file join $::env(PROJECT) flow grt_blocks.tcl]
global_route -start_incremental

# The estimate's scale on the register tree: its stages (a tree net's driver against its parent's) summed with
# the extraction and with the estimate. A new feed's estimated delay is scaled by it; in the first run the
# feed of leaf 47 came about 28 ps faster than its estimate.
set real_late 0.0
set real_early 0.0
set estimated_late 0.0
set estimated_early 0.0
foreach net $tree_nets {
  set driver [$net getFirstOutput]
  set input [[$driver getInst] findITerm A]
  if { $input eq "NULL" || [$input getNet] eq "NULL" || ![dict exists $tree_arrival [[$input getNet] getName]] } {
    continue
  }
  set parent [[$input getNet] getFirstOutput]
  lassign [dict get $tree_arrival [$net getName]] net_late net_early
  lassign [dict get $tree_arrival [[$input getNet] getName]] parent_late parent_early
  lassign [arrivals [list [pin_of $driver]]] est_late est_early
  lassign [arrivals [list [pin_of $parent]]] est_parent_late est_parent_early
  set real_late [expr { $real_late + $net_late - $parent_late }]
  set real_early [expr { $real_early + $net_early - $parent_early }]
  set estimated_late [expr { $estimated_late + $est_late - $est_parent_late }]
  set estimated_early [expr { $estimated_early + $est_early - $est_parent_early }]
}
set ::scale_late [expr { $real_late / $estimated_late }]
set ::scale_early [expr { $real_early / $estimated_early }]
utl::info FLW 1109 "Register tree stages: extraction over estimate [format %.3f $::scale_late] at SS, [format %.3f $::scale_early] at FF"
lassign [arrivals $port_pins] estimated_mean_late estimated_mean_early
set ::tree_estimate [dict create]
foreach net $tree_nets {
  dict set ::tree_estimate [$net getName] [arrivals [list [pin_of [$net getFirstOutput]]]]
}

# Estimated wire delay, late and early, from a driver's output to a load pin.
proc wire_delay { driver load } {
  lassign [arrivals [list [pin_of $driver]]] driver_late driver_early
  lassign [arrivals [list [pin_of $load]]] load_late load_early
  return [list [expr { $load_late - $driver_late }] [expr { $load_early - $driver_early }]]
}

# A tree net's driver now: its extracted arrival, plus the estimate's change since the start.
proc tree_now { net } {
  lassign [dict get $::tree_arrival [$net getName]] real_late real_early
  lassign [dict get $::tree_estimate [$net getName]] start_late start_early
  lassign [arrivals [list [pin_of [$net getFirstOutput]]]] now_late now_early
  return [list [expr { $real_late + $now_late - $start_late }] [expr { $real_early + $now_early - $start_early }]]
}

# A new feed's delay from its source net's driver to the fed pin: the estimate, scaled to the extraction.
proc chain_delay { driver load } {
  lassign [wire_delay $driver $load] late early
  return [list [expr { $late * $::scale_late }] [expr { $early * $::scale_early }]]
}

proc worst { a b } {
  return [expr { max(abs($a), abs($b)) }]
}

# 1. CLOCK GATES ONTO THE REGISTER TREE
set gate_moves 0
foreach entry $gates {
  lassign $entry inst branch_late branch_early offset_late offset_early
  set clock [$inst findITerm CLK]
  set here [location $clock]
  set home [$clock getNet]
  set best ""
  set best_cost [worst $offset_late $offset_early]
  set before $best_cost
  foreach net [register_tree_nets $block] {
    if { ![dict exists $tree_arrival [$net getName]] } {
      continue
    }
    set driver [$net getFirstOutput]
    if { [distance [location $driver] $here] > 200.0 } {
      continue
    }
    lassign [dict get $tree_arrival [$net getName]] net_late net_early
    # A first guess without the wire, to skip nets that cannot serve.
    set guess_late [expr { $net_late + $branch_late - $mean_late }]
    if { $guess_late > $good_offset || $guess_late < -120.0 } {
      continue
    }
    move_pin $clock $net
    estimate_parasitics -placement
    lassign [wire_delay $driver $clock] wire_late wire_early
    # The load that this and earlier moves put on the tree slows the net's driver and moves the mean; both come
    # from the estimate's change since the start (in the first run, without them, the gates on clknet_3_7_0
    # came 25 ps later against the mean than predicted).
    lassign [arrivals [list [pin_of $driver]]] now_late now_early
    lassign [dict get $tree_estimate [$net getName]] start_late start_early
    lassign [arrivals $port_pins] now_mean_late now_mean_early
    set predicted_late [expr { $net_late + $now_late - $start_late + $wire_late + $branch_late - $mean_late \
      - ($now_mean_late - $estimated_mean_late) }]
    set predicted_early [expr { $net_early + $now_early - $start_early + $wire_early + $branch_early - $mean_early \
      - ($now_mean_early - $estimated_mean_early) }]
    set cost [worst $predicted_late $predicted_early]
    if { $best eq "" || $cost < $best_cost } {
      set best $net
      set best_cost $cost
      set best_offsets [format "%+.1f ps at SS, %+.1f at FF" $predicted_late $predicted_early]
    }
    move_pin $clock $home
  }
  set was [format "%+.1f ps at SS, %+.1f at FF" $offset_late $offset_early]
  if { $best eq "" || $best_cost > max($good_offset, $before) } {
    set move [expr { $best eq "" ? "no net in reach" : "best move $best_offsets" }]
    utl::info FLW 1102 "[$inst getName] stays on [$home getName]: $was off the mean, $move"
    continue
  }
  set home_name [$home getName]
  move_pin $clock $best
  lappend ::touched [$best getName]
  prune $home
  incr gate_moves
  utl::info FLW 1103 "[$inst getName] from $home_name to [$best getName]: predicted $best_offsets off the mean (was $was)"
}
estimate_parasitics -placement
# The moved gates load the tree and move the port registers' mean; in the first run it came 27 ps later at SS.
lassign [arrivals $port_pins] moved_mean_late moved_mean_early
set mean_shift_late [expr { $moved_mean_late - $estimated_mean_late }]
set mean_shift_early [expr { $moved_mean_early - $estimated_mean_early }]
utl::info FLW 1110 "The gates' moves shift the port registers' estimated mean by [format %+.1f $mean_shift_late] ps at SS, [format %+.1f $mean_shift_early] at FF"

# 2. LATE PORT LEAVES
# The point nearest a location that lies outside every partition, with a margin.
proc outside_blocks { x y } {
  set margin [expr { 3 * $::dbu }]
  foreach box $::block_boxes {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin } {
      set moves [list [list [expr { $x0 - $margin }] $y] [list [expr { $x1 + $margin }] $y] \
        [list $x [expr { $y0 - $margin }]] [list $x [expr { $y1 + $margin }]]]
      set best ""
      foreach point $moves {
        set d [expr { abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) }]
        if { $best eq "" || $d < $best_d } {
          set best $point
          set best_d $d
        }
      }
      return $best
    }
  }
  return [list $x $y]
}

proc inside_blocks { x y } {
  foreach box $::block_boxes {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      return 1
    }
  }
  return 0
}

# Repeater points every hop along an L from one location to another, the leg order that crosses no
# partition at its corner; each point is moved out of any partition it falls in.
proc route_points { from to } {
  lassign $from fx fy
  lassign $to tx ty
  set corner [list $tx $fy]
  if { [inside_blocks $tx $fy] } {
    set corner [list $fx $ty]
  }
  set legs [list [list $from $corner] [list $corner $to]]
  set total [expr { [distance $from $corner] + [distance $corner $to] }]
  set count [expr { int(ceil($total / $::hop)) - 1 }]
  set points {}
  for { set i 1 } { $i <= $count } { incr i } {
    set along [expr { $total * $i / ($count + 1) }]
    set first [distance $from $corner]
    if { $along <= $first } {
      set f [expr { $first > 0 ? $along / $first : 0 }]
      set p [list [expr { $fx + $f * ([lindex $corner 0] - $fx) }] [expr { $fy + $f * ([lindex $corner 1] - $fy) }]]
    } else {
      set second [distance $corner $to]
      set f [expr { ($along - $first) / $second }]
      set p [list [expr { [lindex $corner 0] + $f * ($tx - [lindex $corner 0]) }] \
        [expr { [lindex $corner 1] + $f * ($ty - [lindex $corner 1]) }]]
    }
    lappend points [outside_blocks {*}$p]
  }
  return $points
}

set ::new_cells [dict create]
set ::chain_count 0
proc new_buffer { cell location input_net } {
  set name eco_clock_$::chain_count
  incr ::chain_count
  make_instance $name [lindex [get_lib_cells */$cell] 0]
  odb::dbNet_create $::block ${name}_net
  connect_pin [$input_net getName] $name/A
  connect_pin ${name}_net $name/Y
  set inst [$::block findInst $name]
  $inst setLocation [expr { int([lindex $location 0]) }] [expr { int([lindex $location 1]) }]
  $inst setPlacementStatus PLACED
  dict set ::new_cells $name 1
  return $inst
}

proc remove_chain { cells } {
  foreach inst [lreverse $cells] {
    set net [[$inst findITerm Y] getNet]
    dict unset ::new_cells [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# A chain of repeaters from a net's driver towards a pin; returns the cells, the last of which drives nothing yet.
proc build_chain { source target_location } {
  set cells {}
  set net $source
  foreach point [route_points [location [$source getFirstOutput]] $target_location] {
    set inst [new_buffer $::repeater_cell $point $net]
    lappend cells $inst
    set net [[$inst findITerm Y] getNet]
  }
  return $cells
}

set ::block_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set leaf_moves 0
foreach entry $late_tops {
  lassign $entry top most target_late target_early shift_late shift_early
  # The aim is the moved mean plus late_aim: these registers' input paths were timed with the late leaf, and
  # coming earlier than the port limit asks only takes from them (first run: out_ready to
  # u_output.buffer_count[1] at -158.9 ps with the leaf at the mean's side, 64 ps early).
  set target_late [expr { $target_late + $mean_shift_late + $late_aim }]
  set target_early [expr { $target_early + $mean_shift_early + $late_aim }]
  set input [$top findITerm A]
  set home [$input getNet]
  utl::info FLW 1104 "[$top getName] holds $most late port registers, [format %.1f $shift_late] ps late at SS and [format %.1f $shift_early] at FF on the mean"

  # Every register tree net outside the buffer's own branch, early enough: the eight nearest, and the eight
  # earliest, since a high net reaches a far leaf early and delay buffers make up the rest (run s15: the eight
  # nearest nets to a leaf at the west edge all came 34 ps or more after the target).
  set own [dict create]
  foreach net [buffer_tree_nets [[$top findITerm Y] getNet]] {
    dict set own [$net getName] 1
  }
  # The tree as it now stands: earlier moves removed nets, and new nets have no extracted arrival.
  set candidates {}
  foreach net [register_tree_nets $block] {
    if { [dict exists $own [$net getName]] || $net eq $home || ![dict exists $tree_arrival [$net getName]] } {
      continue
    }
    lassign [dict get $tree_arrival [$net getName]] net_late net_early
    if { $net_late > $target_late - 20.0 } {
      continue
    }
    lappend candidates [list [distance [location [$net getFirstOutput]] [location $input]] $net $net_late]
  }
  set tried [dict create]
  foreach candidate [concat [lrange [lsort -real -index 0 $candidates] 0 7] [lrange [lsort -real -index 2 $candidates] 0 7]] {
    dict set tried [[lindex $candidate 1] getName] [lindex $candidate 1]
  }
  set best ""
  # Failing a feed within 15 ps, the one nearest the target is taken if it comes at least 15 ps nearer than
  # the home net does: the port skew limit is then missed by less, and the hold of the leaf's input paths
  # takes less delay.
  set home_error [expr { max($shift_late - $mean_shift_late - $late_aim, $shift_early - $mean_shift_early - $late_aim) }]
  set fallback ""
  foreach net [dict values $tried] {
    set chain [build_chain $net [location $input]]
    set last [expr { [llength $chain] > 0 ? [[lindex $chain end] findITerm Y] : [$net getFirstOutput] }]
    move_pin $input [$last getNet]
    estimate_parasitics -placement
    lassign [tree_now $net] net_late net_early
    lassign [chain_delay [$net getFirstOutput] $input] chain_late chain_early
    set error_late [expr { $net_late + $chain_late - $target_late }]
    set error_early [expr { $net_early + $chain_early - $target_early }]
    move_pin $input $home
    remove_chain $chain
    utl::info FLW 1105 "  from [$net getName]: [llength $chain] repeaters, [format %+.1f $error_late] ps at SS, [format %+.1f $error_early] at FF against the target"
    # Too late cannot be mended; too early takes delay buffers.
    if { $error_late > 15.0 || $error_early > 15.0 } {
      set cost [expr { max($error_late, $error_early) }]
      if { $cost < $home_error - 15.0 && ($fallback eq "" || $cost < $fallback_cost) } {
        set fallback $net
        set fallback_cost $cost
      }
      continue
    }
    set cost [worst $error_late $error_early]
    if { $best eq "" || $cost < $best_cost } {
      set best $net
      set best_cost $cost
    }
  }
  if { $best eq "" && $fallback ne "" } {
    utl::info FLW 1106 "[$top getName]: no register tree net reaches it within 15 ps, [$fallback getName] comes [format %+.1f $fallback_cost] ps off the target against [format %+.1f $home_error] on [$home getName]"
    set best $fallback
  }
  if { $best eq "" } {
    utl::info FLW 1106 "[$top getName] stays on [$home getName]: no register tree net reaches it early enough"
    continue
  }
  set chain [build_chain $best [location $input]]
  set last [expr { [llength $chain] > 0 ? [lindex $chain end] : "" }]
  set feed [expr { $last ne "" ? [[$last findITerm Y] getNet] : $best }]
  move_pin $input $feed
  estimate_parasitics -placement
  lassign [tree_now $best] net_late net_early
  lassign [chain_delay [$best getFirstOutput] $input] chain_late chain_early
  set error [expr { max($net_late + $chain_late - $target_late, $net_early + $chain_early - $target_early) }]
  # Delay buffers before the pin while both corners stay early.
  while { $error < -15.0 && [llength $chain] < 20 } {
    set inst [new_buffer $::delay_cell [location $input] [$input getNet]]
    lappend chain $inst
    move_pin $input [[$inst findITerm Y] getNet]
    estimate_parasitics -placement
    lassign [chain_delay [$best getFirstOutput] $input] chain_late chain_early
    set next [expr { max($net_late + $chain_late - $target_late, $net_early + $chain_early - $target_early) }]
    if { $next > 15.0 } {
      # One too many: the last delay buffer goes again.
      move_pin $input [[$inst findITerm A] getNet]
      remove_chain [list $inst]
      set chain [lrange $chain 0 end-1]
      break
    }
    set error $next
  }
  foreach inst $chain {
    lappend ::touched [[[$inst findITerm Y] getNet] getName]
  }
  lappend ::touched [$best getName]
  prune $home
  incr leaf_moves
  estimate_parasitics -placement
  lassign [chain_delay [$best getFirstOutput] $input] chain_late chain_early
  utl::info FLW 1107 "[$top getName] fed from [$best getName] through [llength $chain] new buffers: predicted [format %+.1f [expr { $net_late + $chain_late - $target_late + $late_aim }]] ps at SS, [format %+.1f [expr { $net_early + $chain_early - $target_early + $late_aim }]] at FF after the moved mean"
}
# 3. BALANCING DELAY
# Gates still on the net that they hung on at the start are branches of their own.
dict for {name home} $::gate_homes {
  set clock [[$block findInst $name] findITerm CLK]
  if { [[$clock getNet] getName] ne $home } {
    continue
  }
  set stages [delay_stages [[[$clock getNet] getFirstOutput] getInst] single_live_load $::buffer_arrivals]
  if { [llength $stages] == 0 } {
    continue
  }
  dict set ::branch_stages $name $stages
  dict set ::branch_pins $name $clock
  report_branch $name $stages
}
# Estimated arrivals before the dead branches and the cut, at the port registers and the branches' clock pins.
estimate_parasitics -placement
lassign [arrivals $port_pins] before_mean_late before_mean_early
set before_pins [dict create]
dict for {branch pin} $::branch_pins {
  dict set before_pins $branch [arrivals [list [pin_of $pin]]]
}
# Dead branches go first, each with every cell below it.
proc remove_cone { inst } {
  set count 1
  set output [$inst findITerm Y]
  if { $output ne "NULL" && [$output getNet] ne "NULL" } {
    set net [$output getNet]
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr count [remove_cone [$iterm getInst]]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  } else {
    odb::dbInst_destroy $inst
  }
  return $count
}
set dead_cells 0
set ::dead_branches [dead_tops [[$block findBTerm clk] getNet]]
foreach name $::dead_branches {
  set inst [$block findInst $name]
  lappend ::touched [[[$inst findITerm A] getNet] getName]
  incr dead_cells [remove_cone $inst]
}
utl::info FLW 1112 "[llength $::dead_branches] dead clock branches removed, $dead_cells cells"

# Equal delay out of every branch: the register chain's cut is tried from the deepest down, each partition
# takes the number of its stages that comes nearest at both corners, and the deepest cut whose worst branch
# is within cut_tolerance of it at both corners is made.
set cut_tolerance 12.0
proc cut_sums { stages } {
  set sums [list [list 0.0 0.0]]
  set late 0.0
  set early 0.0
  foreach stage $stages {
    set late [expr { $late + [lindex $stage 1] }]
    set early [expr { $early + [lindex $stage 2] }]
    lappend sums [list $late $early]
  }
  return $sums
}
set register_sums [cut_sums [dict get $::branch_stages registers]]
set chosen ""
for { set count [expr { [llength $register_sums] - 1 }] } { $count > 0 } { incr count -1 } {
  lassign [lindex $register_sums $count] cut_late cut_early
  set counts [dict create registers $count]
  set worst_error 0.0
  dict for {branch stages} $::branch_stages {
    if { $branch eq "registers" } {
      continue
    }
    set best_count 0
    set best_error ""
    set index 0
    foreach sum [cut_sums $stages] {
      set error [worst [expr { [lindex $sum 0] - $cut_late }] [expr { [lindex $sum 1] - $cut_early }]]
      if { $best_error eq "" || $error < $best_error } {
        set best_count $index
        set best_error $error
      }
      incr index
    }
    dict set counts $branch $best_count
    set worst_error [expr { max($worst_error, $best_error) }]
  }
  if { $worst_error <= $cut_tolerance } {
    set chosen $counts
    break
  }
}

set cut_cells 0
if { $chosen eq "" } {
  utl::info FLW 1113 "No common cut within [format %.1f $cut_tolerance] ps: the balancing delay stays"
} else {
  dict for {branch count} $chosen {
    set late 0.0
    set early 0.0
    foreach stage [lrange [dict get $::branch_stages $branch] 0 [expr { $count - 1 }]] {
      lassign $stage name stage_late stage_early
      set inst [$block findInst $name]
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if { [$iterm isInputSignal] } {
          move_pin $iterm $input
        }
      }
      utl::info FLW 1101 "Clock buffer $name removed with its net [$output getName]"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      lappend ::touched [$input getName]
      set late [expr { $late + $stage_late }]
      set early [expr { $early + $stage_early }]
      incr cut_cells
    }
    utl::info FLW 1113 "Branch $branch: $count delay stages removed, [format %.1f $late] ps at SS and [format %.1f $early] at FF by the extraction"
  }
}
estimate_parasitics -placement
lassign [arrivals $port_pins] after_mean_late after_mean_early
utl::info FLW 1114 "Port registers' estimated mean clock arrival [format %+.1f [expr { $after_mean_late - $before_mean_late }]] ps at SS, [format %+.1f [expr { $after_mean_early - $before_mean_early }]] at FF"
dict for {branch pin} $::branch_pins {
  lassign [dict get $before_pins $branch] pin_late pin_early
  lassign [arrivals [list [pin_of $pin]]] now_late now_early
  utl::info FLW 1114 "$branch clock pin estimated [format %+.1f [expr { $now_late - $pin_late }]] ps at SS, [format %+.1f [expr { $now_early - $pin_early }]] at FF"
}
utl::info FLW 1108 "Clock ECO: $gate_moves clock gates moved, $leaf_moves port leaves fed anew, $::removed clock buffers removed, $dead_cells dead and $cut_cells balancing, [dict size $::new_cells] added"

# LEGALIZATION AND ROUTING GUIDES
# Only the new buffers may move.
set released {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $::new_cells [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend released $inst
  }
}
detailed_placement
foreach inst $released {
  $inst setPlacementStatus PLACED
}
foreach name [lsort -unique $::touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_EDITED).odb
