source $::env(SCRIPTS_DIR)/load.tcl

# CONSTRAINTS
# write_timing_model counts an input's driving cell into every arc from that port (about 25 ps on the clock
# port), which makes hold at the top look better than in flat timing. The views are written from a copy of
# the stage's SDC without set_driving_cell; the top's own drivers reach the partition pins.
set sdc_in [open $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).sdc r]
set view_sdc views_$::env(CORNERS).sdc
set sdc_out [open $::env(RESULTS_DIR)/$view_sdc w]
set dropped 0
set command ""
while { [gets $sdc_in line] >= 0 } {
  append command $line "\n"
  if { [string index $line end] eq "\\" } {
    continue
  }
  if { [string match "set_driving_cell *" [string trimleft $command]] } {
    incr dropped
  } else {
    puts -nonewline $sdc_out $command
  }
  set command ""
}
puts -nonewline $sdc_out $command
close $sdc_in
close $sdc_out
if { $dropped == 0 } {
  utl::error FLW 981 "$::env(VIEW_SOURCE).sdc has no set_driving_cell to drop: the SDC is not the one expected"
}
utl::info FLW 982 "Views are written without the $dropped set_driving_cell commands of $::env(VIEW_SOURCE).sdc"
load_design $::env(VIEW_SOURCE).odb $view_sdc

# PARASITICS
# The routed block has its own extraction. A placed block gives an estimate, for an early start of the top.
if { [file exists $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef] } {
  read_spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
} else {
  utl::warn FLW 980 "No SPEF beside $::env(VIEW_SOURCE).odb, so the views use placement estimates"
  estimate_parasitics -placement
}

# BOUNDARY
# The top's own drivers reach the partition pins, so the view carries no driving cell of its own.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

# CLOCK
# A placed partition has no tree yet, and a propagated clock would put the unbuilt net's delay into
# the view as its clock tree path, so its view keeps the clock ideal.
if { $::env(VIEW_SOURCE) ne "3_place" } {
  set_propagated_clock [all_clocks]
}

# VIEWS
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNERS) $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(CORNERS).lib
if { $::env(CORNERS) eq "WC" } {
  set lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef

  # SUPPLY PIN LAYERS
  # The abstract obstructs the whole outline on every layer that holds a shape. Above its routing layers the
  # top has nothing but its supply straps, which are its pins on M9, so that layer is left open for the chip's
  # grid to reach them.
  set routing_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set open_layers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [[$bterm getNet] getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getRoutingLevel] > $routing_level } {
          lappend open_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set open_layers [lsort -unique $open_layers]
  if { [llength $open_layers] } {
    set file [open $lef r]
    set kept {}
    set obstruction 0
    set skipped 0
    foreach line [split [read $file] "\n"] {
      if { [regexp {^\s*OBS\s*$} $line] } {
        set obstruction 1
      } elseif { $obstruction && [regexp {^\s*END\s*$} $line] } {
        set obstruction 0
        set skipped 0
      } elseif { $obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
        set skipped [expr { $layer in $open_layers }]
      }
      if { !$skipped } {
        lappend kept $line
      }
    }
    close $file
    set file [open $lef w]
    puts -nonewline $file [join $kept "\n"]
    close $file
    utl::info FLW 983 "The abstract leaves $open_layers open, where only the supply pins lie"
  }
}
