set level $::env(LEVEL)
set results $::env(RESULTS)
set odb_file [expr { [info exists ::env(ODB)] && $::env(ODB) ne "" ? $::env(ODB) : "$results/3_place.odb" }]
set failures 0

proc verdict { ok text } {
  global failures
  if { $ok } {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

read_db $odb_file
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr { [$die dx] / $dbu }]
set height [expr { [$die dy] / $dbu }]
puts "$level from [file tail $odb_file]: die $width x $height um"

# UTILIZATION
# The floorplan's utilization is the synthesized netlist, macros included, over the core, as the outline was sized.
if { $level ne "gla_top" } {
  set synth_db [odb::dbDatabase_create]
  odb::read_db $synth_db $results/1_synth.odb
  set synth_area 0.0
  foreach inst [[[$synth_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set synth_area [expr { $synth_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
  }
  set core_area [expr { [$core dx] * [$core dy] / $dbu / $dbu }]
  set utilization [expr { 100.0 * $synth_area / $core_area }]
  verdict [expr { abs($utilization - $::env(UTILIZATION)) <= 1.0 }] \
    "utilization [format %.1f $utilization]% of the synthesized netlist, target $::env(UTILIZATION)%"
}
# Filler and decap cells (class CORE SPACER) count nowhere, so that a final database reads like a placed one.
set placed_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
  switch [$master getType] {
    CORE_SPACER { continue }
    CORE_WELLTAP { set tap_area [expr { $tap_area + $area }] }
  }
  set placed_area [expr { $placed_area + $area }]
}
puts "info  placed utilization [format %.1f [expr { 100.0 * $placed_area * $dbu * $dbu / ([$core dx] * [$core dy]) }]]% with taps, spares and repair buffers"

# ASPECT RATIO
set aspect [expr { $width / $height }]
verdict [expr { abs($aspect / $::env(ASPECT) - 1.0) <= 0.005 }] "aspect ratio [format %.4f $aspect], target $::env(ASPECT)"

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set expected_orient [dict create u_lane0 MX u_lane1 R180 u_lane2 R0 u_lane3 MY u_gate R0]
foreach inst $macros {
  if { $level eq "gla_top" } {
    set expected [dict get $expected_orient [$inst getName]]
  } else {
    set expected R180
  }
  verdict [expr { [$inst getOrient] eq $expected && [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} }] \
    "[$inst getName] orientation [$inst getOrient], expected $expected"
}

# CHANNELS
# Gaps between partitions and to the die edge, along every row and column of partitions.
if { $level eq "gla_top" } {
  foreach axis {x y} {
    foreach inst $macros {
      set box [$inst getBBox]
      if { $axis eq "x" } {
        set low [$box xMin]; set high [$box xMax]; set edge_low [$die xMin]; set edge_high [$die xMax]
      } else {
        set low [$box yMin]; set high [$box yMax]; set edge_low [$die yMin]; set edge_high [$die yMax]
      }
      set before [expr { $low - $edge_low }]
      set after [expr { $edge_high - $high }]
      foreach other $macros {
        if { $other eq $inst } {
          continue
        }
        set o [$other getBBox]
        if { $axis eq "x" } {
          set facing [expr { [$o yMin] < [$box yMax] && [$o yMax] > [$box yMin] }]
          set o_low [$o xMin]; set o_high [$o xMax]
        } else {
          set facing [expr { [$o xMin] < [$box xMax] && [$o xMax] > [$box xMin] }]
          set o_low [$o yMin]; set o_high [$o yMax]
        }
        if { !$facing } {
          continue
        }
        if { $o_high <= $low } {
          set before [expr { min($before, $low - $o_high) }]
        }
        if { $o_low >= $high } {
          set after [expr { min($after, $o_low - $high) }]
        }
      }
      foreach gap [list $before $after] side {low high} {
        set um [expr { $gap / $dbu }]
        if { $um < 60 } {
          verdict [expr { $um > 0 && $um <= 12.0 }] "channel $axis $side of [$inst getName] [format %.2f $um] um"
        }
      }
    }
  }
}

# KEEP-OUTS
set hard 0
set cells_in_keepouts 0
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] != 0 || [$blockage isSoft] } {
    continue
  }
  incr hard
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || [string match TAPCELL* [[$inst getMaster] getName]] } {
      continue
    }
    set c [$inst getBBox]
    if { [$c xMin] < [$box xMax] && [$c xMax] > [$box xMin] && [$c yMin] < [$box yMax] && [$c yMax] > [$box yMin] } {
      incr cells_in_keepouts
    }
  }
}
verdict [expr { $hard >= [llength $macros] }] "$hard hard keep-outs for [llength $macros] macros"
# Global placement leaves cells overlapping blockages until legalization, so only a legal placement is judged here.
if { [string match *place_gp* [file tail $odb_file]] } {
  puts "NOT JUDGED  cells inside keep-outs at global placement ($cells_in_keepouts overlap before legalization)"
} else {
  verdict [expr { $cells_in_keepouts == 0 }] "$cells_in_keepouts cells inside keep-outs"
}

# PIN SIDES
switch $level {
  gla_lane {
    set sides {{* right 0.5 1.0}}
  }
  gla_gate {
    set sides {{lane0_op_* left 0 1} {lane2_op_* left 0 1} {feed_* left 0 1} {lane1_op_* right 0 1}
               {lane3_op_* right 0 1} {* top 0 1}}
  }
  gla_top {
    set sides {{in_* left 0 1} {out_* right 0 1} {reg_* top 0 1} {* bottom 0 1}}
  }
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] ne "SIGNAL" } {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  set distances [dict create \
    left [expr { $x - [$die xMin] }] right [expr { [$die xMax] - $x }] \
    bottom [expr { $y - [$die yMin] }] top [expr { [$die yMax] - $y }]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  if { $side in {left right} } {
    set along [expr { ($y - [$die yMin]) / double([$die dy]) }]
  } else {
    set along [expr { ($x - [$die xMin]) / double([$die dx]) }]
  }
  foreach rule $sides {
    lassign $rule pattern expected from to
    if { [string match $pattern $name] } {
      if { $side ne $expected || $along < $from || $along > $to } {
        lappend misplaced "$name on $side"
      }
      break
    }
  }
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      set layer [[$pin_box getTechLayer] getRoutingLevel]
      if { $layer > [string range $::env(TOP_LAYER) 1 end] } {
        lappend misplaced "$name on layer [[$pin_box getTechLayer] getName]"
      }
    }
  }
}
verdict [expr { [llength $misplaced] == 0 }] "pin sides and layers ([llength $misplaced] off: [lrange $misplaced 0 4])"

# ROUTING LAYERS
set config [open $::env(PROJECT)/flow/$level/config.mk]
regexp -line {^export MAX_ROUTING_LAYER = (\S+)} [read $config] -> max_layer
close $config
verdict [expr { $max_layer eq $::env(TOP_LAYER) }] "flow routes signals up to $max_layer, target $::env(TOP_LAYER)"
set supply_layers {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] } {
        lappend supply_layers [[$wire getTechLayer] getRoutingLevel]
      }
    }
  }
}
set supply_top [expr { $level eq "gla_top" ? 9 : 6 }]
verdict [expr { [llength $supply_layers] > 0 && [tcl::mathfunc::max {*}$supply_layers] == $supply_top }] \
  "supply grid reaches M[expr { [llength $supply_layers] ? [tcl::mathfunc::max {*}$supply_layers] : 0 }], target M$supply_top"

# THRESHOLD VOLTAGES
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP} } {
    continue
  }
  incr cells
  if { [string match *_SL $name] } {
    incr slvt
  }
}
set share [expr { 100.0 * $slvt / max($cells, 1) }]
verdict [expr { $share <= 32.0 }] "SLVT [format %.1f $share]% of $cells cells, limit 32%"

# SPARES
set groups [dict create]
set spare_area 0.0
foreach inst [$block getInsts] {
  if { [regexp {^SPARE_G(\d+)_} [$inst getName] -> group] } {
    set box [$inst getBBox]
    dict lappend groups $group [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    set spare_area [expr { $spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / $dbu / $dbu }]
  }
}
set logic_area [expr { $placed_area - $tap_area - $spare_area }]
foreach inst $macros {
  set logic_area [expr { $logic_area - [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / $dbu / $dbu }]
}
set spare_share [expr { 100.0 * $spare_area / $logic_area }]
verdict [expr { $spare_share >= 1.8 && $spare_share <= 3.0 }] "[dict size $groups] spare groups, [format %.2f $spare_share]% of the cell area, about 2% asked"
# Each row is covered by the spans that lie within 30 um of a group centre, and the sites outside them are counted.
set limit [expr { 30.0 * $dbu }]
set centres {}
dict for {group points} $groups {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  lappend centres [list [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 }] \
    [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 }]]
}
set far 0
set sites 0
set first_far ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  set start [expr { [$box xMin] + $site_width / 2.0 }]
  set end [expr { [$box xMax] - $site_width / 2.0 }]
  incr sites [$row getSiteCount]
  set spans {}
  foreach centre $centres {
    lassign $centre gx gy
    set dy [expr { abs($y - $gy) }]
    if { $dy <= $limit } {
      set half [expr { sqrt($limit * $limit - $dy * $dy) }]
      lappend spans [list [expr { $gx - $half }] [expr { $gx + $half }]]
    }
  }
  lappend spans [list [expr { $end + $site_width / 2.0 }] $end]
  set reach [expr { $start - $site_width / 2.0 }]
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if { $low > $reach } {
      set first [expr { max(0, int(floor(($reach - $start) / $site_width)) + 1) }]
      set last [expr { min([$row getSiteCount] - 1, int(ceil(($low - $start) / $site_width)) - 1) }]
      if { $last >= $first } {
        incr far [expr { $last - $first + 1 }]
        if { $first_far eq "" } {
          set first_far " (first at [format %.2f [expr { ($start + $first * $site_width) / $dbu }]], [format %.2f [expr { $y / $dbu }]] um)"
        }
      }
    }
    set reach [expr { max($reach, $high) }]
  }
}
verdict [expr { $far == 0 && [llength $centres] > 0 }] \
  "$far of $sites placement sites farther than 30 um from a spare group centre$first_far"

# SCAN CHAINS
# Every scan flop lies on exactly one chain from scan_in[i] to scan_out[i], traced through any repair buffers.
set chains_expected [expr { $level eq "gla_top" ? 5 : 4 }]
close [file tempfile ::env(SCAN_CHAINS_FILE)]
if { [catch { source $::env(PROJECT)/scripts/scan/trace_scan.tcl } message] } {
  verdict 0 "scan chains: $message"
} else {
  verdict [expr { $chain == $chains_expected }] "$chain scan chains hold all $scan_flops scan flops, $chains_expected expected"
}
file delete $::env(SCAN_CHAINS_FILE)

# CLOCK-PIN SLEW
# A clock-path slew limit needs the timing of every corner and mode, so the flat timing run measures it.
set clock_limits {}
foreach file [glob -nocomplain $::env(PROJECT)/constraints/${level}_*.sdc] {
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if { [regexp {^\s*set_max_transition\s.*-clock_path} $line] } {
      lappend clock_limits "[file tail $file]: [string trim $line]"
    }
  }
  close $handle
}
if { [llength $clock_limits] } {
  puts "info  clock-pin slew is limited ([join $clock_limits {; }]) and judged by make flat-timing"
} else {
  puts "info  no SDC of $level sets set_max_transition -clock_path, so no clock-pin slew limit applies"
}

if { $failures } {
  puts "CHECK FAIL: $failures misses"
  exit 1
}
puts "CHECK PASS"
