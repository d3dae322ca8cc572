# PORT WINDOW TRIM (flow variant eco_route at the top, after the routing ECO's routing and final report)
# The routing ECO places its delay cells with estimated wires, and its last estimate of a stream input's hold
# and setup was off by up to 8 ps once they were routed (run s16: FLW-0962 read +3 to +7 ps of hold at FF where
# sign-off then read down to -5.0 ps on 114 stream inputs, whose setup at SS had 12 to 18 ps left). A port path
# has a window of about 20 ps between its setup at SS and its hold at FF, so the last ps are set here on the
# routed database with its own extraction (which equals sign-off's at SS: runs status_events), by threshold
# swaps only, which move no pin or wire and need no routing.
#
# For each endpoint short of either check, the cells of its worst path (and in a second pass its capture
# register) take the next faster flavour where setup is the shorter side, or the next slower one where hold is,
# one swap at a time, as long as the smaller of the two slacks rises. A swap is kept only if the total negative slack, setup and hold, of every other endpoint is no
# worse. Drivers of nets over the slew limit take the next faster flavour if the design's worst and total negative
# slack, setup and hold, are no worse.
source $::env(PROJECT)/flow/eco_load.tcl

set margin $::env(ECO_TRIM_MARGIN)
set faster [dict create R L L SL]
set slower [dict create SL L L R]
set tolerance 1e-3
# In pass 2 the other endpoints' total negative slack may move by this much (ps): a register in another flavour
# loads its clock leaf differently, which moved the leaf's other registers by 0.01 ps (u_input.pin_data[209] in
# RVT, run s17). Pass 1 swaps no register and holds them to $tolerance.
set pass_tolerance [dict create 1 $tolerance 2 0.05]

# The flavour of a cell swapped through a table; returns the old master, or "" where there is none.
proc swap_through { inst table } {
  set master [$inst getMaster]
  if { ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem flavour] || ![dict exists $table $flavour] } {
    return ""
  }
  set target [[ord::get_db] findMaster $stem[dict get $table $flavour]]
  if { $target eq "NULL" } {
    return ""
  }
  $inst swapMaster $target
  return $master
}

# PORT REFERENCE
# at_mean_arrival names the register nearest the mean clock arrival at every loaded corner at once, so with the
# slow and the fast corner in this session it can name another register than sign-off, one corner a session, does
# at each corner (run s16 on the routing ECO database: the fast corner's launch of the stream inputs came 2.4 ps
# earlier here, u_output.buffer_2_data[164] against buffer_3_data[101], and their hold read that much worse).
# Each port path of clk is corrected by the session's register's arrival less that of the register that each
# corner alone would name: the late arrival at the slow corner for setup, the early one at the fast corner for hold.
proc edge_arrival { pin corner side } {
  set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
  return [dict get $times [list clk $corner rise]]
}
set ::reference_offset [dict create]
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
set session_pin ""
foreach key [array names ::clock_arrival::chosen clk,*] {
  set session_pin $::clock_arrival::chosen($key)
}
if { $session_pin eq "" } {
  utl::error FLW 1074 "No port reference register of clk in this session"
}
foreach { corner side } { WC max BC min } {
  set mean [dict get $clock_means $corner]
  # As at_mean_arrival ranks them with one corner loaded: by offset from the mean, equal offsets by name.
  set ranked {}
  dict for { pin corners } $clock_pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if { [dict exists $rising clk $corner] } {
      lappend ranked [list [expr { abs([dict get $rising clk $corner] - $mean) }] [sta::get_full_name $pin] $pin]
    }
  }
  set alone [lindex [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] 2]
  dict set ::reference_offset $corner \
    [sta::time_sta_ui [expr { [edge_arrival $session_pin $corner $side] - [edge_arrival $alone $corner $side] }]]
  utl::info FLW 1075 "Port reference of clk at $corner: [sta::get_full_name $session_pin] here, [sta::get_full_name $alone] alone, [format %.2f [dict get $::reference_offset $corner]] ps apart"
}

# An endpoint's slack as sign-off would read it: a path from an input port of clk starts later by the offset, one to
# an output port of clk is required later by it.
proc raw_slack { kind pin } {
  set paths [find_timing_paths -path_delay $kind -to $pin -group_path_count 1]
  if { [llength $paths] == 0 } {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc end_slack { kind pin } {
  set paths [find_timing_paths -path_delay $kind -to $pin -group_path_count 1]
  if { [llength $paths] == 0 } {
    return 1e9
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set offset [dict get $::reference_offset [expr { $kind eq "max" ? "WC" : "BC" }]]
  set start [get_property $path startpoint]
  if { [$start is_top_level_port] && [get_full_name [get_property $path startpoint_clock]] eq "clk" } {
    set slack [expr { $kind eq "max" ? $slack + $offset : $slack - $offset }]
  }
  if { [$pin is_top_level_port] && [get_full_name [get_property $path endpoint_clock]] eq "clk" } {
    set slack [expr { $kind eq "max" ? $slack - $offset : $slack + $offset }]
  }
  return $slack
}

# The standard cells whose outputs lie on the worst path of a kind to a pin, the endpoint's nearest first; the
# launching register counts for setup only.
proc path_insts { kind pin } {
  set insts {}
  set paths [find_timing_paths -path_delay $kind -to $pin -group_path_count 1]
  if { [llength $paths] == 0 } {
    return {}
  }
  foreach point [get_property [lindex $paths 0] points] {
    set point_pin [get_property $point pin]
    if { [get_property $point_pin direction] ne "output" } {
      continue
    }
    set cell [get_cells -quiet -of_objects $point_pin]
    if { $cell eq "" } {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if { $inst eq "NULL" || [$master isBlock] || ($kind eq "min" && [$master isSequential]) } {
      continue
    }
    if { [lsearch -exact $insts $inst] < 0 } {
      lappend insts $inst
    }
  }
  return [lreverse $insts]
}

proc totals { } {
  return [list [sta::worst_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -max] \
    [sta::total_negative_slack -min]]
}

# Whether the design's figures after a swap are no worse than before it.
proc no_worse { before after } {
  foreach old $before new $after {
    if { $new < min($old, 0.0) - $::tolerance } {
      return 0
    }
  }
  return 1
}

# Total negative slack, setup and hold, of every endpoint but one. A swap for that endpoint must leave both no
# worse: the endpoint's own slacks are judged as sign-off reads them (end_slack), not as this session does.
proc others { pin } {
  return [list [expr { [sta::total_negative_slack -max] - min(0.0, [raw_slack max $pin]) }] \
    [expr { [sta::total_negative_slack -min] - min(0.0, [raw_slack min $pin]) }]]
}

proc others_no_worse { before after slack_tolerance } {
  foreach old $before new $after {
    if { $new < $old - $slack_tolerance } {
      return 0
    }
  }
  return 1
}

# Endpoints short of a check as sign-off would read it, by name; ports as well as register pins. The session's
# slack of a port path is off by the reference offset, so the search reaches that much further: in run s18 the
# offset at WC was -4.25 ps, and stream inputs with +1.1 ps here, -3.2 ps at sign-off, were never visited.
proc short_ends { kind ends } {
  set reach [expr { $::margin + abs([dict get $::reference_offset [expr { $kind eq "max" ? "WC" : "BC" }]]) }]
  # The pins are taken first: each find_timing_paths frees the path ends of the one before.
  set pins {}
  foreach path_end [find_timing_paths -path_delay $kind -slack_max $reach -group_path_count 100000 \
    -endpoint_path_count 1] {
    lappend pins [$path_end pin]
  }
  foreach pin $pins {
    if { [end_slack $kind $pin] < $::margin } {
      dict set ends [get_full_name $pin] $pin
    }
  }
  return $ends
}

set before_totals [totals]
utl::info FLW 1070 "Window trim from: setup [format %.2f [lindex $before_totals 0]] ps (total [format %.1f [lindex $before_totals 2]]), hold [format %.2f [lindex $before_totals 1]] ps (total [format %.1f [lindex $before_totals 3]])"

# SLEW
set slew_swaps 0
foreach name [slew_violators] {
  foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
    set cell [get_cells -quiet -of_objects $driver]
    if { $cell eq "" } {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set reference [totals]
    set old [swap_through $inst $faster]
    if { $old eq "" } {
      continue
    }
    if { [no_worse $reference [totals]] } {
      incr slew_swaps
      utl::info FLW 1071 "[$inst getName] [$old getName] to [[$inst getMaster] getName] for the slew at $name"
    } else {
      $inst swapMaster $old
    }
  }
}

# WINDOWS
# Pass 1 swaps the cells of each short endpoint's worst path. Pass 2 takes the endpoints still short and swaps
# their capture register as well: a stream input register in RVT in place of LVT reads 1.2 to 1.6 ps more hold at
# FF for 5 to 6 ps of setup at SS (probe on run s17's trimmed database, u_input.pin_data[37], [85], [209], [241]).
# ECO_TRIM_FROM_PASS starts at a later pass, on a database that the earlier passes have already trimmed.
proc capture_inst { pin } {
  if { [$pin is_top_level_port] } {
    return {}
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if { ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] } {
    return {}
  }
  return [list $inst]
}

set first_pass [expr { [info exists ::env(ECO_TRIM_FROM_PASS)] ? $::env(ECO_TRIM_FROM_PASS) : 1 }]
set swaps 0
set ends [dict create]
for { set pass $first_pass } { $pass <= 2 } { incr pass } {
  set pass_swaps 0
  set ends [short_ends min [short_ends max [dict create]]]
  foreach name [lsort [dict keys $ends]] {
    set pin [dict get $ends $name]
    set setup [end_slack max $pin]
    set hold [end_slack min $pin]
    set start_setup $setup
    set start_hold $hold
    for { set step 0 } { $step < 8 && min($setup, $hold) < $margin } { incr step } {
      if { $setup < $hold } {
        set kind max
        set table $faster
      } else {
        set kind min
        set table $slower
      }
      set candidates [path_insts $kind $pin]
      if { $pass == 2 } {
        lappend candidates {*}[capture_inst $pin]
      }
      set kept 0
      foreach inst $candidates {
        set reference [others $pin]
        set old [swap_through $inst $table]
        if { $old eq "" } {
          continue
        }
        set new_setup [end_slack max $pin]
        set new_hold [end_slack min $pin]
        if { min($new_setup, $new_hold) > min($setup, $hold) + $tolerance && [others_no_worse $reference [others $pin] [dict get $pass_tolerance $pass]] } {
          set setup $new_setup
          set hold $new_hold
          incr pass_swaps
          set kept 1
          break
        }
        $inst swapMaster $old
      }
      if { !$kept } {
        break
      }
    }
    if { $setup != $start_setup || $hold != $start_hold } {
      utl::info FLW 1072 "Pass $pass, $name: setup [format %.2f $start_setup] to [format %.2f $setup], hold [format %.2f $start_hold] to [format %.2f $hold]"
    }
  }
  utl::info FLW 1076 "Window trim pass $pass: $pass_swaps swaps on [dict size $ends] endpoints"
  incr swaps $pass_swaps
}

set after_totals [totals]
utl::info FLW 1073 "Window trim: $swaps swaps, $slew_swaps for slew; setup [format %.2f [lindex $after_totals 0]] ps (total [format %.1f [lindex $after_totals 2]]), hold [format %.2f [lindex $after_totals 1]] ps (total [format %.1f [lindex $after_totals 3]])"
report_check_types -max_slew -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT).odb
file copy -force $::env(RESULTS_DIR)/$::env(ECO_SOURCE).sdc $::env(RESULTS_DIR)/$::env(ECO_RESULT).sdc
