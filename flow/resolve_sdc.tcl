source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# ROUTED LAYOUT
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
report_parasitic_annotation

# COMMITTED SDC
# The mode's SDC is read as sign-off reads it: once the tree is built, with the scan enable held by the mode
# and each port budget counted from the register that at_mean_arrival picks on this layout at this corner.
# write_sdc keeps none of the file's comments, so a write follows each command, and what the command added
# is written below the comments that stand above it in the file.
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_PATHS_TIMED)

namespace eval resolve {
  variable scratch $::env(OBJECTS_DIR)/sdc_$::env(SDC_MODE)_$::env(CORNERS).sdc
  variable owner [dict create] ;# written command -> step of the committed command that added it
  variable items {}            ;# kind and text of each comment, blank line and step, in file order
  variable step 0
}

proc resolve::written { } {
  variable scratch
  write_sdc -no_timestamp $scratch
  set file [open $scratch r]
  set commands {}
  set command ""
  foreach line [split [read $file] "\n"] {
    append command $line "\n"
    if { [string index $line end] eq "\\" } {
      continue
    }
    if { ![regexp {^(#|current_design |\s*$)} $command] } {
      lappend commands $command
    }
    set command ""
  }
  close $file
  return $commands
}

proc resolve::record { source } {
  variable owner
  variable items
  variable step
  incr step
  set kept [dict create]
  set added 0
  foreach command [written] {
    if { [dict exists $owner $command] } {
      dict set kept $command [dict get $owner $command]
    } else {
      dict set kept $command $step
      incr added
    }
  }
  set owner $kept
  lappend items step $step
  # A constraint that write_sdc does not write would be lost from the hand-off without a trace.
  if { $added == 0 && [regexp {^\s*(set_\S+|create_\S+|group_path)\s} $source -> name] } {
    utl::error FLW 1074 "write_sdc keeps nothing of $name in: [string trim $source]"
  }
}

proc resolve::follow { script } {
  variable items
  set command ""
  foreach line [split $script "\n"] {
    set text [string trim $line]
    if { $command eq "" && ($text eq "" || [string index $text 0] eq "#") } {
      lappend items [expr { $text eq "" ? "blank" : "comment" }] $text
      continue
    }
    append command $line "\n"
    if { ![info complete $command] } {
      continue
    }
    if { [regexp {^\s*if\s} $command] && ![catch { llength $command } words] && $words == 3 } {
      # The comment above a condition on the flow's setting speaks of the flow; a section label stays.
      while { [lindex $items end-1] eq "comment" && ![regexp {^#[ A-Z0-9,/&-]+$} [lindex $items end]] } {
        set items [lrange $items 0 end-2]
      }
      if { [uplevel #0 [list expr [lindex $command 1]]] } {
        follow [lindex $command 2]
      }
    } else {
      uplevel #0 $command
      record $command
    }
    set command ""
  }
}

cd $::env(PROJECT)
set mode_file [open constraints/$::env(DESIGN_NAME)_$::env(SDC_MODE).sdc r]
resolve::follow [read $mode_file]
close $mode_file
set_propagated_clock [all_clocks]
resolve::record ""

# RESOLVED SDC
set written [resolve::written]
if { [llength $written] != [dict size $resolve::owner] } {
  utl::error FLW 1070 "write_sdc gave the same command twice, so the commands cannot be placed by their source"
}
if { [lsearch -glob $written "*-reference_pin*"] < 0 } {
  utl::error FLW 1071 "No port delay has a reference pin: the clock tree was not seen"
}

# REFERENCE REGISTERS
# An ICG whose test enable is held at 1 passes no rising edge in OpenSTA, so in shift mode the registers
# behind the clock gates drop out of at_mean_arrival's mean, while sign-off times them. The tree is the same
# in every mode, so each clock's register is picked again with the mode's constants lifted. A register so
# picked behind a clock gate keeps its rising edge at sign-off but not in a plain OpenSTA session.
set constants [lsearch -all -inline -glob $written "set_case_analysis *"]
foreach command $constants {
  regexp {^set_case_analysis \S+ (.*)$} [string trim $command] -> objects
  uplevel #0 "unset_case_analysis $objects"
}
set references [dict create]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock pin
  dict set references $clock [list $pin [get_full_name [lindex [at_mean_arrival $clock] end]]]
}
foreach command $constants {
  uplevel #0 $command
}
dict for {clock pins} $references {
  lassign $pins walked picked
  set rise [get_property [get_pins $picked] arrival_max_rise]
  if { ![string is double -strict $rise] || $rise < -1e6 } {
    utl::warn FLW 1076 "$picked gets no rising edge of $clock in OpenSTA in $::env(SDC_MODE) mode, since a clock gate's test enable is held"
  }
  if { $picked ne $walked } {
    utl::info FLW 1077 "The reference of $clock moves from $walked, picked under the mode's constants, to $picked"
  }
  utl::info FLW 1072 "Port budgets of $clock at $::env(CORNERS) count from $picked"
}

# at_mean_arrival propagates the clocks in whichever command first asks for an arrival, so propagation is
# moved back to the clocks.
set groups [dict create]
set propagated {}
set clock_step 0
foreach command $written {
  set step [dict get $resolve::owner $command]
  dict for {clock pins} $references {
    if { [string first "-clock \[get_clocks {$clock}\]" $command] >= 0 } {
      lassign $pins walked picked
      set command [string map [list "-reference_pin \[get_pins {$walked}\]" "-reference_pin \[get_pins {$picked}\]"] $command]
    }
  }
  if { [string match "set_propagated_clock *" $command] } {
    lappend propagated $command
    continue
  }
  if { [string match "create_clock *" $command] } {
    set clock_step [expr { max($clock_step, $step) }]
  }
  dict lappend groups $step $command
}
if { $clock_step == 0 } {
  utl::error FLW 1075 "The SDC creates no clock"
}
dict lappend groups $clock_step {*}$propagated

set sdc_name $::env(DESIGN_NAME)_$::env(SDC_MODE)_$::env(CORNERS).sdc
set out [open $::env(RESULTS_DIR)/$sdc_name w]
set pending {}
set gap 0
set started 0
foreach { kind text } $resolve::items {
  if { $kind eq "blank" } {
    set gap 1
  } elseif { $kind eq "comment" } {
    lappend pending $text
  } elseif { [dict exists $groups $text] } {
    if { $gap && $started } {
      puts $out ""
    }
    foreach comment $pending {
      puts $out $comment
    }
    puts -nonewline $out [join [dict get $groups $text] ""]
    set pending {}
    set gap 0
    set started 1
  }
}
close $out
utl::info FLW 1073 "[llength $written] constraints in $sdc_name"
