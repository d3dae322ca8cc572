set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHAINS BY CLOCK
# Every level has chains 0 to 3 on clk. The top adds chain 4 for reg_clk.
set chains_of_clock [dict create clk {0 1 2 3}]
if { [$block findBTerm reg_clk] ne "NULL" } {
  dict set chains_of_clock reg_clk {4}
}
set chain_count 0
while { [$block findBTerm "scan_in\[$chain_count\]"] ne "NULL" } {
  incr chain_count
}
if { $chain_count != [llength [concat {*}[dict values $chains_of_clock]]] } {
  utl::error FLW 960 "$chain_count scan inputs do not match the chains of [dict keys $chains_of_clock]"
}

# CLOCK OF EACH FLOP
# The clock pin's net is followed back through clock gates and buffers to a port.
proc scan_clock_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match ICG* $master_name] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB|CKINV|INV)} $master_name] } {
      set net [[$inst getFirstInput] getNet]
    } else {
      return ""
    }
    if { $net eq "NULL" } {
      return ""
    }
  }
  return ""
}

set flops_of_clock [dict create]
set root_of_net [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  if { ![$inst isPlaced] } {
    utl::error FLW 966 "Scan flop [$inst getName] is not placed, so chains cannot follow locations"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { $clock_net eq "NULL" } {
    utl::error FLW 961 "Scan flop [$inst getName] has no clock"
  }
  if { ![dict exists $root_of_net $clock_net] } {
    dict set root_of_net $clock_net [scan_clock_root $clock_net]
  }
  set root [dict get $root_of_net $clock_net]
  if { ![dict exists $chains_of_clock $root] } {
    utl::error FLW 962 "Scan flop [$inst getName] is clocked from '$root', which has no chain"
  }
  dict lappend flops_of_clock $root $inst
}

# ORDER BY LOCATION
# A serpentine walks points in bands across the core. A band height of sqrt(3 area / points)
# roughly balances the vertical and horizontal steps between neighbours.
proc scan_serpentine { points } {
  set x_min 1e18
  set y_min 1e18
  set x_max -1e18
  set y_max -1e18
  foreach point $points {
    lassign $point item x y
    set x_min [expr { min($x_min, $x) }]
    set y_min [expr { min($y_min, $y) }]
    set x_max [expr { max($x_max, $x) }]
    set y_max [expr { max($y_max, $y) }]
  }
  set area [expr { max(1.0, double($x_max - $x_min) * ($y_max - $y_min)) }]
  set band [expr { max(1, int(sqrt(3.0 * $area / max(1, [llength $points])))) }]
  set keyed {}
  foreach point $points {
    lassign $point item x y
    set row [expr { int(($y - $y_min) / $band) }]
    set along [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $item $row $along]
  }
  set order {}
  foreach entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
    lappend order [lindex $entry 0]
  }
  return $order
}

# Each clock's flops are taken one clock branch at a time (the net on their clock pins, behind
# its clock gate), the branches in serpentine order of their centres, so that most links join
# flops of one branch. Links across branches met skews of up to 300 ps and needed hold buffers.
set order_of_clock [dict create]
dict for {clock flops} $flops_of_clock {
  set members [dict create]
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    dict lappend members [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
  }
  set centres {}
  dict for {branch points} $members {
    set x_sum 0.0
    set y_sum 0.0
    foreach point $points {
      set x_sum [expr { $x_sum + [lindex $point 1] }]
      set y_sum [expr { $y_sum + [lindex $point 2] }]
    }
    lappend centres [list $branch [expr { $x_sum / [llength $points] }] [expr { $y_sum / [llength $points] }]]
  }
  set order {}
  foreach branch [scan_serpentine $centres] {
    lappend order {*}[scan_serpentine [dict get $members $branch]]
  }
  dict set order_of_clock $clock $order
  utl::info FLW 963 "$clock: [llength $order] scan flops on [dict size $members] clock branches"
}

# DEAD TIE DRIVERS
# The RTL ties unused scan outputs low through buffers. Once a port leaves such a net,
# the buffers and ties that drive nothing else are removed.
proc scan_remove_dead_drivers { net } {
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads > 0 } {
      return
    }
    set driver [$net getFirstOutput]
    set next "NULL"
    if { $driver ne "NULL" } {
      set inst [$driver getInst]
      set master_name [[$inst getMaster] getName]
      if { [string match TIE* $master_name] } {
        odb::dbInst_destroy $inst
      } elseif { [string match BUF* $master_name] } {
        set next [[$inst getFirstInput] getNet]
        odb::dbInst_destroy $inst
      } else {
        utl::error FLW 964 "Scan output net [$net getName] is driven by $master_name, not by a tie"
      }
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# STITCHING
# At the top, a chain that the RTL already passes through the partitions keeps the RTL's wiring from
# its scan input pin through the partitions, so that every partition's scan input is driven as in the
# RTL: sign-off's equivalence checks compare the partitions' inputs, and with the top's flops ahead of
# lane 0 (run s7) lane 0's scan inputs differed. The top's own flops follow the last partition's scan
# output, in the direction of the serpentine that starts nearer that output, and the chain's flop
# nearest its scan output pin comes last and drives the pin, so that no wire from the partitions to
# the pin is timed against the port's budget. The net from the last partition is renamed, since it
# keeps the port's name once the port has left it, and a netlist written from the database would join
# the two (run s7: scan_out[0] to [3] had two drivers).
# Each such chain's terminal flop is the nearest of the clock's flops to its pin, not only of its own
# members, since a chain's share of the serpentine can lie far from the pins.
proc scan_point_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

dict for {clock chains} $chains_of_clock {
  set order [dict get $order_of_clock $clock]
  set terminals [dict create]
  foreach chain $chains {
    set passes 0
    foreach iterm [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        set passes 1
      }
    }
    if { !$passes || [llength $order] < 2 * [llength $chains] } {
      continue
    }
    set pin_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    set nearest ""
    foreach inst $order {
      lassign [$inst getLocation] x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $nearest eq "" || $distance < $nearest } {
        set nearest $distance
        set terminal $inst
      }
    }
    dict set terminals $chain $terminal
    set order [lsearch -all -inline -not -exact $order $terminal]
  }

  set count [llength $order]
  set chain_total [llength $chains]
  for { set j 0 } { $j < $chain_total } { incr j } {
    set chain [lindex $chains $j]
    set first [expr { $j * $count / $chain_total }]
    set last [expr { ($j + 1) * $count / $chain_total - 1 }]
    set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set port [$block findBTerm "scan_out\[$chain\]"]

    set passes 0
    foreach iterm [$input_net getITerms] {
      if { [$iterm isInputSignal] } {
        set passes 1
      }
    }

    set members [lrange $order $first $last]
    set terminal [expr { [dict exists $terminals $chain] ? [dict get $terminals $chain] : "" }]

    if { $passes } {
      # The partitions first, as the RTL wires them; the top's flops from the last partition's output
      set previous [$port getNet]
      $port disconnect
      $previous rename "scan_link_partitions_$chain"
      set source [$previous getFirstOutput]
      if { $source eq "NULL" } {
        utl::error FLW 969 "Chain $chain: the net to scan_out\[$chain\] has no driver in the partitions"
      }
      lassign [$source getAvgXY] found source_x source_y
      if { !$found } {
        utl::error FLW 968 "Scan output of [[$source getInst] getName] has no location"
      }
      if { [llength $members] > 1 } {
        if { $terminal ne "" } {
          set end [$terminal getLocation]
        } else {
          set pin_box [$port getBBox]
          set end [list [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }] [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]]
        }
        set start [list $source_x $source_y]
        set head [[lindex $members 0] getLocation]
        set tail [[lindex $members end] getLocation]
        set forward [expr { [scan_point_distance $start $head] + [scan_point_distance $tail $end] }]
        set backward [expr { [scan_point_distance $start $tail] + [scan_point_distance $head $end] }]
        if { $backward < $forward } {
          set members [lreverse $members]
        }
      }
    } else {
      set previous $input_net
    }

    set wire 0
    set last_point {}
    foreach inst [concat $members [expr { $terminal ne "" ? [list $terminal] : {} }]] {
      set point [$inst getLocation]
      if { $last_point ne {} } {
        set wire [expr { $wire + [scan_point_distance $point $last_point] }]
      }
      set last_point $point
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if { $previous eq "NULL" } {
        set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
        $output connect $previous
      }
    }

    if { $passes } {
      $port connect $previous
    } else {
      set tied [$port getNet]
      $port disconnect
      $port connect $previous
      scan_remove_dead_drivers $tied
    }
    utl::info FLW 965 "Chain $chain ($clock): [expr { $last - $first + 1 + ($terminal ne "" ? 1 : 0) }] flops, [format %.0f [expr { $wire / double($dbu) }]] um between them[expr { $terminal ne "" ? ", [$terminal getName] last" : "" }][expr { $passes ? ", after the partitions" : "" }]"
  }
}

source [file join [file dirname [info script]] trace_scan.tcl]
