set top [expr { [info exists ::env(TOP)] ? $::env(TOP) : "gla_top" }]
set corner $::env(CORNER)
set mode $::env(MODE)
set stage $::env(STAGE)
set sdc_file [expr { [info exists ::env(SDC)] ? $::env(SDC) : "constraints/${top}_$mode.sdc" }]
set netlists $::env(NETLISTS)
set spefs [expr { [info exists ::env(SPEFS)] ? $::env(SPEFS) : "" }]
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

proc stop { text } {
  puts "FAIL  $text"
  puts "FLAT TIMING FAIL"
  exit 1
}

if { $stage ni {final placed} || $corner ni {slow fast} || $mode ni {func shift} } {
  stop "STAGE must be final or placed, CORNER slow or fast, MODE func or shift"
}
puts "flat timing of $top, $stage data, $corner corner, $mode mode"
if { $stage eq "placed" } {
  puts "NOTE  placed data has no extracted parasitics and no clock tree, so every figure is an estimate"
}

# INPUT FILES
set spef_by_name [dict create]
foreach entry $spefs {
  if { ![regexp {^([^=]+)=(.+)$} $entry -> name file] } {
    stop "SPEFS entry $entry is not NAME=FILE"
  }
  dict set spef_by_name $name $file
}
foreach file [concat $netlists [dict values $spef_by_name] $sdc_file] {
  if { ![file readable $file] || [file size $file] == 0 } {
    stop "missing or empty input $file"
  }
}

# LIBRARIES
# Warning 1212 is the kit's own timing groups on output pins, repeated for every Vt.
suppress_msg 1212
sta::set_thread_count [expr { [info exists ::env(THREADS)] ? $::env(THREADS) : 2 }]
set corner_tag [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_$stamp
  }
}
# The SRAM has a typical view only, at both corners.
read_liberty $lib_dir/fakeram_256x128.lib

# NETLISTS
foreach file $netlists {
  read_verilog $file
}
if { ![link_design -no_black_boxes $top] } {
  stop "$top does not link from $netlists"
}
set leaf_cells [get_cells -hierarchical -filter "is_hierarchical == 0" *]
set unknown {}
foreach cell $leaf_cells {
  if { [get_property $cell liberty_cell] eq "" } {
    lappend unknown [get_full_name $cell]
  }
}
verdict [expr { [llength $unknown] == 0 }] \
  "[llength $leaf_cells] leaf cells, [llength $unknown] without a Liberty cell [lrange $unknown 0 4]"

# PARASITICS
# A SPEFS entry names a module, whose SPEF every copy reads under its instance path, or one copy alone.
set partitions {}
foreach cell [get_cells *] {
  if { [get_property $cell is_hierarchical] } {
    lappend partitions [list [get_full_name $cell] [get_property $cell ref_name]]
  }
}
puts "partitions: [join $partitions {, }]"
set known [concat $top [join $partitions]]
foreach name [dict keys $spef_by_name] {
  if { $name ni $known } {
    stop "SPEFS entry $name names neither a module nor a copy of $top"
  }
}
# The top's SPEF goes first. Without -path, read_spef replaces what an earlier read gave a net, so read last it
# drops every partition's part of a net that crosses the partition's edge.
# Placed data may lack a SPEF for some level, whose wires then count as zero. Final data must have them all.
set missing {}
foreach item [concat [list [list "" $top]] $partitions] {
  lassign $item path module
  if { $path ne "" && [dict exists $spef_by_name $path] } {
    read_spef -path $path [dict get $spef_by_name $path]
  } elseif { ![dict exists $spef_by_name $module] } {
    lappend missing [expr { $path eq "" ? $top : $path }]
  } elseif { $path eq "" } {
    read_spef [dict get $spef_by_name $module]
  } else {
    read_spef -path $path [dict get $spef_by_name $module]
  }
}
if { [llength $missing] } {
  if { $stage eq "final" } {
    stop "no SPEF for [join $missing {, }]"
  }
  puts "NOTE  no SPEF for [join $missing {, }], so their wires count as zero and annotation is not judged"
} else {
  # A driver without loads (a spare output, an unused scan input) carries no parasitics and is left out. Loads are
  # looked for across the hierarchy, because get_pins -of_objects sees only the net's own level. A name that is
  # neither a pin nor a port counts as bare.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if { ![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} $annotation \
         -> unannotated_count unannotated partial_count partial] } {
    stop "parasitic annotation report not understood"
  }
  set bare {}
  set unloaded 0
  foreach name [concat $unannotated $partial] {
    if { [string first / $name] >= 0 } {
      set object [get_pins -quiet $name]
      set net [expr { [llength $object] == 1 ? [get_nets -quiet -of_objects $object] : "" }]
    } else {
      set object [get_ports -quiet $name]
      set net [get_nets -quiet $name]
    }
    if { [llength $object] != 1 } {
      lappend bare $name
      continue
    }
    if { $net in {"" NULL} } {
      incr unloaded
      continue
    }
    set loaded 0
    set iterator [$net connected_pin_iterator]
    while { [$iterator has_next] } {
      set pin [$iterator next]
      set direction [get_property $pin direction]
      if { ([$pin is_leaf] && $direction eq "input") || ([$pin is_top_level_port] && $direction eq "output") } {
        set loaded 1
      }
    }
    $iterator finish
    if { $loaded } {
      lappend bare $name
    } else {
      incr unloaded
    }
  }
  verdict [expr { [llength $bare] == 0 }] \
    "parasitics on every loaded net ([llength $bare] drivers bare, $unloaded more without loads) [lrange $bare 0 4]"
}

# CONSTRAINTS
# The flow sets SCAN_PATHS_TIMED to leave the scan pins free, which the modes must not see.
unset -nocomplain ::env(SCAN_PATHS_TIMED)
if { $stage eq "final" } {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
# Only the partitions' own constraints derate their SRAMs, so the same 10% is applied here.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# CLOCK GATES HELD OPEN
# OpenSTA passes no rising edge through an ICG whose SE or ENA is held at 1, which leaves every register behind it
# untimed. The case value is taken off the ports that hold the gates and put back on every other SE pin at 1.
set open_gates {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] {
  foreach name {SE ENA} {
    set pin [get_pins [get_full_name $cell]/$name]
    if { [sta::pin_sim_logic_value $pin] eq "1" } {
      lappend open_gates $pin
    }
  }
}
if { [llength $open_gates] } {
  set scan_enables {}
  foreach pin [get_pins -hierarchical */SE] {
    if { [sta::pin_sim_logic_value $pin] eq "1" && ![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend scan_enables $pin
    }
  }
  set freed {}
  foreach port [all_inputs] {
    if { [sta::pin_case_logic_value [sta::find_pin [get_full_name $port]]] ne "1" } {
      continue
    }
    set before [llength [lsearch -all -exact [lmap pin $open_gates { sta::pin_sim_logic_value $pin }] 1]]
    unset_case_analysis $port
    if { [llength [lsearch -all -exact [lmap pin $open_gates { sta::pin_sim_logic_value $pin }] 1]] < $before } {
      lappend freed [get_full_name $port]
    } else {
      set_case_analysis 1 $port
    }
  }
  if { [llength $scan_enables] } {
    set_case_analysis 1 $scan_enables
  }
  set still_open [llength [lsearch -all -exact [lmap pin $open_gates { sta::pin_sim_logic_value $pin }] 1]]
  verdict [expr { $still_open == 0 }] "[llength $open_gates] clock gate pins held at 1 freed by moving the case value of\
    [join $freed {, }] to [llength $scan_enables] scan enables ($still_open still held)"
}

if { $stage eq "final" } {
  set_propagated_clock [all_clocks]
} else {
  puts "NOTE  no clock tree at placement, so clocks are ideal"
}

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops
set setup_report [sta::redirect_string_end]
set unconstrained 0
set unclocked 0
set loops 0
regexp {Warning: There (?:is|are) (\d+) combinational loops?} $setup_report -> loops
regexp {Warning: There (?:is|are) (\d+) unclocked register} $setup_report -> unclocked
# The freed clock gate pins are left out, since their gating check now starts at a port without a delay.
set gate_names [lmap pin $open_gates { get_full_name $pin }]
set endpoints {}
set listing 0
foreach line [split $setup_report \n] {
  if { [regexp {unconstrained endpoints?\.} $line] } {
    set listing 1
  } elseif { $listing && [regexp {^\s+(\S+)\s*$} $line -> name] } {
    if { $name ni $gate_names } {
      lappend endpoints $name
    }
  } else {
    set listing 0
  }
}
set unconstrained [llength $endpoints]
verdict [expr { $unconstrained == 0 }] "$unconstrained unconstrained endpoints [lrange $endpoints 0 4]"
verdict [expr { $unclocked == 0 }] "$unclocked unclocked register or latch pins"
verdict [expr { $loops == 0 }] "$loops combinational loops"
if { $unclocked || $loops } {
  puts [join [lrange [split $setup_report \n] 0 20] \n]
}

# SLACK
foreach side {max min} check {setup hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set violators [sta::endpoint_violation_count $side]
  verdict [expr { $violators == 0 && $worst >= 0 }] \
    "$check worst slack [format %.1f $worst] ps, $violators endpoints below zero"
  report_checks -path_delay $side -format end -group_path_count 5 -sort_by_slack -digits 1
  if { $worst < 0 } {
    report_checks -path_delay $side -slack_max 0 -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
}
report_tns -digits 1
report_tns -min -digits 1

# SLEW AND CAPACITANCE
# Sign-off at the top reads each partition through its timing view, which holds no slew limit at the partition's
# pins, so the slew that the top's wire brings to a partition's first cell, and the load on a partition's output
# cell, are judged only here, against each pin's Liberty limit. Placed data has estimated wires, so there the
# counts are a note.
set slew_over [sta::max_slew_violation_count]
set cap_over [sta::max_capacitance_violation_count]
set text "$slew_over pins over their slew limit, $cap_over over their capacitance limit"
if { $stage eq "placed" } {
  puts "NOTE  $text (estimated wires)"
} else {
  verdict [expr { $slew_over == 0 && $cap_over == 0 }] $text
  if { $slew_over || $cap_over } {
    report_check_types -max_slew -max_capacitance -violators -digits 1
  }
}

# CLOCK-PIN SLEW
# An SDC that limits clock paths with set_max_transition -clock_path gets every clock network pin measured here.
set clock_limit ""
foreach file [glob -nocomplain constraints/*_$mode.sdc $sdc_file] {
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if { [regexp {^\s*set_max_transition\s} $line] && [regexp {\s-clock_path(\s|$)} $line] } {
      regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> value
      if { $clock_limit eq "" || $value < $clock_limit } {
        set clock_limit $value
        set clock_limit_file $file
      }
    }
  }
  close $handle
}
if { $clock_limit eq "" } {
  puts "info  no SDC of mode $mode sets set_max_transition -clock_path, so clock-pin slew is not judged"
} else {
  set worst_slew 0.0
  set over {}
  foreach pin [get_pins -hierarchical *] {
    if { ![$pin is_leaf] || ![sta::is_clock $pin] } {
      continue
    }
    set slew [get_property $pin slew_max]
    set worst_slew [expr { max($worst_slew, $slew) }]
    if { $slew > $clock_limit } {
      lappend over "[get_full_name $pin] [format %.1f $slew]"
    }
  }
  verdict [expr { [llength $over] == 0 }] \
    "clock-pin slew worst [format %.1f $worst_slew] ps, limit $clock_limit ps from $clock_limit_file, [llength $over] pins over [lrange $over 0 4]"
}

if { $failures } {
  puts "FLAT TIMING FAIL: $failures misses ($stage, $corner, $mode)"
  exit 1
}
if { $stage eq "placed" } {
  puts "FLAT TIMING ESTIMATE PASS ($corner, $mode)"
} else {
  puts "FLAT TIMING PASS ($corner, $mode)"
}
exit 0
