set block [ord::get_db_block]
set tolerance 10.0
set ::delay_count 0

# register_tree_nets and port_registers (flow/gla_top/clock_sets.tcl), shared with the clock ECO
source [file join [file dirname [info script]] clock_sets.tcl]

# A buffer goes in front of the branch's root pins, and its input becomes the new root. insert_buffer
# stops the session on a partition's pin, so the buffer is made and wired by hand.
proc delay_branch { pins cell } {
  set block [ord::get_db_block]
  set name clock_delay_$::delay_count
  incr ::delay_count
  set net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
  make_instance $name [lindex [get_lib_cells */$cell] 0]
  odb::dbNet_create $block ${name}_net
  connect_pin $net $name/A
  connect_pin ${name}_net $name/Y
  foreach pin $pins {
    disconnect_pin $net $pin
    connect_pin ${name}_net $pin
  }
  lassign [[sta::sta_to_db_pin [lindex $pins 0]] getAvgXY] found x y
  set inst [$block findInst $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [get_pins $name/A]
}

proc register_means { } {
  set early 0.0
  set late 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
      continue
    }
    set early [expr { $early + [get_property $pin arrival_min_rise] }]
    set late [expr { $late + [get_property $pin arrival_max_rise] }]
    incr count
  }
  return [list [expr { $early / $count }] [expr { $late / $count }]]
}

proc register_latency { block } {
  return [lindex [register_means] 0]
}

if { [$block findNet clk_regs] eq "NULL" } {
  utl::error FLW 995 "The tree builder made no register tree (clk_regs)"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PARTITIONS WITHOUT A TREE
# Each clock pin taken off the net before the tree was built hangs on the register tree through a buffer
# of its own, fed from the tree net whose driver is nearest, so that it follows the registers. Fed from
# the clock root instead, its 3 pF pin and the long root wire put it 480 ps after the top's gated flops
# at the fast corner. While the pin is late the buffer's input moves up the tree.
set tree_nets [register_tree_nets $block]
set hung [dict create]
foreach entry $::detached_clock_pins {
  lassign $entry pin net_name
  lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
  set nearest ""
  foreach net $tree_nets {
    lassign [[$net getFirstOutput] getAvgXY] found net_x net_y
    set distance [expr { abs($net_x - $x) + abs($net_y - $y) }]
    if { $nearest eq "" || $distance < $best } {
      set nearest $net
      set best $distance
    }
  }
  connect_pin [$nearest getName] $pin
  set root [delay_branch [list [get_pins $pin]] BUFx24_ASAP7_75t_L]
  dict set hung [lindex [split $pin /] 0] $root
  estimate_parasitics -placement
  set target [register_latency $block]
  while { [get_property [get_pins $pin] arrival_min_rise] - $target > $tolerance } {
    set driver [[[sta::sta_to_db_pin $root] getNet] getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set parent [[$driver getInst] findITerm A]
    if { $parent eq "NULL" || [$parent getNet] eq "NULL" || [[$parent getNet] getFirstOutput] eq "NULL" } {
      break
    }
    disconnect_pin [get_full_name [get_nets -of_objects $root]] $root
    connect_pin [[$parent getNet] getName] $root
    estimate_parasitics -placement
  }
}

# BALANCE
# The tree builder balances gated branches, the register tree and the partitions coarsely: at the fast
# corner the gated flops came 200 to 280 ps after the rest, and hold repair ran out of buffers (RSZ-0060)
# on the inputs and the lanes' result buses. Every branch (the register tree, each clock gate and each
# partition) is measured by the mean fast-corner arrival at its flops, and each early branch is delayed
# by buffers at its root, one at a time and measured after each. The fast corner is used because a placed
# partition's clock pin is mostly wire and pin load, whose delay changes less between corners than a
# chain of buffers, so a balance made at the slow corner leaves the partitions late at the fast one.
proc branch_of { iterm block } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    if { [$net getName] eq "clk_regs" } {
      return registers
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set sinks [dict create]
set offsets [dict create]
set roots [dict create registers [get_pins [[[[$block findNet clk_regs] getFirstOutput] getInst] getName]/A]]
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if { [[[$iterm getInst] getMaster] isBlock] } {
    continue
  }
  set branch [branch_of $iterm $block]
  if { $branch eq "" } {
    continue
  }
  if { $branch ne "registers" } {
    dict set roots $branch [get_pins $branch/CLK]
  }
  dict lappend sinks $branch $pin
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set branch [$inst getName]
    set pin [get_pins $branch/clk]
    dict set sinks $branch [list $pin]
    dict set offsets $branch [dict get $::partition_insertion [[$inst getMaster] getName]]
    dict set roots $branch [expr { [dict exists $hung $branch] ? [dict get $hung $branch] : $pin }]
  }
}

# A partition's flops see its clock tree path on top of the arrival at its pin.
proc branch_latency { pins offset } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_min_rise] }]
  }
  return [expr { $total / [llength $pins] + $offset }]
}

foreach branch [dict keys $hung] {
  dict unset sinks $branch
}
set target 0.0
dict for {branch pins} $sinks {
  set offset [expr { [dict exists $offsets $branch] ? [dict get $offsets $branch] : 0.0 }]
  set target [expr { max($target, [branch_latency $pins $offset]) }]
}
dict for {branch pins} $sinks {
  set offset [expr { [dict exists $offsets $branch] ? [dict get $offsets $branch] : 0.0 }]
  set root [dict get $roots $branch]
  set before [branch_latency $pins $offset]
  while { $target - [branch_latency $pins $offset] > $tolerance && $::delay_count < 200 } {
    set root [delay_branch [list $root] BUFx4_ASAP7_75t_L]
    estimate_parasitics -placement
  }
  utl::info FLW 997 "Branch $branch, [llength $pins] sinks, from [format %.1f $before] to [format %.1f [branch_latency $pins $offset]] ps at the fast corner"
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set pin [get_pins [$inst getName]/clk]
    utl::info FLW 993 "[$inst getName] clock pin at [format %.1f [get_property $pin arrival_min_rise]] ps fast, [format %.1f [get_property $pin arrival_max_rise]] ps slow"
  }
}
utl::info FLW 994 "Top registers at [format %.1f [register_latency $block]] ps fast, $::delay_count clock buffers added"

# PORT REGISTERS
# The port budgets count from the mean clock arrival of the top's registers, and sign-off holds every
# register on a stream port's path to within 5% of the period (55.5 ps) of it at each corner. The register
# tree spreads its leaves over the die, so a port register more than 40 ps off the mean, early at FF or
# late at SS, is moved to the register tree net that brings it nearest, of eight tried one by one. Only nets
# whose driver is within 60 um are tried, and none that gives the clock pin more than 50 ps of slew: in run
# s7 a net 400 um off hung two input registers on an unbuffered wire with 304 ps of slew at their pins.
proc port_offset { inst means } {
  set pin [get_pins [$inst getName]/CLK]
  lassign $means early late
  return [expr { max(abs([get_property $pin arrival_min_rise] - $early), abs([get_property $pin arrival_max_rise] - $late)) }]
}

# REGISTER TREE LEAVES (flow/gla_top/clock_leaves.tcl)
source [file join [file dirname [info script]] clock_leaves.tcl]
set spread {}
dict for {branch pins} $sinks {
  set offset [expr { [dict exists $offsets $branch] ? [dict get $offsets $branch] : 0.0 }]
  lappend spread [branch_latency $pins $offset]
}
utl::info FLW 1033 "After the leaves, branches at [format %.1f [tcl::mathfunc::min {*}$spread]] to [format %.1f [tcl::mathfunc::max {*}$spread]] ps at the fast corner"

set means [register_means]
set tree_nets [register_tree_nets $block]
set moved 0
foreach inst [port_registers $block] {
  set clock_pin [$inst findITerm CLK]
  set home [$clock_pin getNet]
  if { [lsearch -exact $tree_nets $home] < 0 || [port_offset $inst $means] <= 40.0 } {
    continue
  }
  # The nets tried first are those whose driver, less the wire to the register, arrives nearest the mean
  lassign [$clock_pin getAvgXY] found x y
  lassign $means early late
  set tried {}
  foreach net $tree_nets {
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found net_x net_y
    set distance [expr { (abs($net_x - $x) + abs($net_y - $y)) / double([$block getDbUnitsPerMicron]) }]
    if { $net eq $home || $distance > 60 } {
      continue
    }
    set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_min_rise]
    lappend tried [list [expr { abs($arrival + 0.1 * $distance + 10.0 - $early) }] $net]
  }
  set best $home
  set best_offset [port_offset $inst $means]
  set before $best_offset
  foreach entry [lrange [lsort -real -index 0 $tried] 0 7] {
    set net [lindex $entry 1]
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    set offset [port_offset $inst $means]
    if { $offset < $best_offset && [get_property [get_pins [$inst getName]/CLK] slew_max_rise] <= 50.0 } {
      set best $net
      set best_offset $offset
    }
  }
  $clock_pin disconnect
  $clock_pin connect $best
  estimate_parasitics -placement
  if { $best ne $home } {
    incr moved
  }
  utl::info FLW 1010 "[$inst getName] from [format %.1f $before] to [format %.1f $best_offset] ps off the mean, on [$best getName]"
}
utl::info FLW 1011 "$moved port registers moved on the register tree"
global_connect
detailed_placement

# HOLD DELAY CELLS
# Every stream port needs about 80 ps of hold delay at the fast corner, where the budgets' reference
# register is timed early and the port flop late, so hold repair may use the HB delay cells, which the
# platform's xp pattern bars. They stay barred before the tree, where the port buffers and synthesis
# would take them as plain buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# The common hook repairs timing at both corners. A hold repair that runs out of buffers (RSZ-0060)
# leaves its misses to the routing stages and the run record instead of stopping the tree. Any other
# error stops it.
if { [catch { source $::env(PROJECT)/flow/cts_finish.tcl } message] } {
  if { ![string match *RSZ-0060* $message] } {
    error $message
  }
  utl::warn FLW 998 "Timing repair after the tree stopped: $message"
  detailed_placement
  check_placement -verbose
}
