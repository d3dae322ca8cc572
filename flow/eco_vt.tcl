source $::env(PROJECT)/flow/eco_load.tcl

# The flavours of one cell share their layout but the threshold implant, so a swap leaves every pin and
# wire in place and needs no routing. Faster flavours are taken for setup and slew, slower ones for hold.
set faster {R L L SL}
set slower {SL L L R}
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set swaps 0

proc swap_flavour { inst table } {
  set master [$inst getMaster]
  if { ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem flavour] } {
    return 0
  }
  if { ![dict exists $table $flavour] } {
    return 0
  }
  set target [[ord::get_db] findMaster $stem[dict get $table $flavour]]
  if { $target eq "NULL" } {
    return 0
  }
  $inst swapMaster $target
  return 1
}

proc path_cells { path_end { sequential 0 } } {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] eq "output" } {
      set cell [get_cells -quiet -of_objects $pin]
      if { $cell eq "" } {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if { $inst ne "NULL" && ![[$inst getMaster] isBlock] && ($sequential || ![[$inst getMaster] isSequential]) } {
        lappend cells $inst
      }
    }
  }
  return $cells
}

# SLEW
# The driver of each net with a load over its limit takes the next faster flavour.
for { set round 0 } { $round < 3 } { incr round } {
  set drivers {}
  foreach name [slew_violators] {
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
      # A port drives some of these nets, and it has no flavour
      set cell [get_cells -quiet -of_objects $driver]
      if { $cell ne "" } {
        lappend drivers [sta::sta_to_db_inst $cell]
      }
    }
  }
  if { [llength $drivers] == 0 } {
    break
  }
  foreach inst [lsort -unique $drivers] {
    incr swaps [swap_flavour $inst [dict create {*}$faster]]
  }
}

# SETUP
# Cells on each failing path take the next faster flavour, worst path first. A swap that takes hold below
# its floor is put back: on an SRAM pin a long and a short path often share the hold buffers.
set hold_floor [expr { min($hold_margin, [sta::worst_slack -min]) }]
for { set round 0 } { $round < 4 } { incr round } {
  set paths [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 50 -sort_by_slack]
  if { [llength $paths] == 0 } {
    break
  }
  # The cells are gathered before any swap, since a timing update frees the path objects.
  set candidates [dict create]
  foreach path_end $paths {
    foreach inst [path_cells $path_end] {
      dict set candidates $inst 1
    }
  }
  foreach inst [dict keys $candidates] {
    set before [[$inst getMaster] getName]
    if { [swap_flavour $inst [dict create {*}$faster]] } {
      if { [sta::worst_slack -min] < $hold_floor } {
        $inst swapMaster [[ord::get_db] findMaster $before]
      } else {
        incr swaps
      }
    }
  }
}

# HOLD
# One cell of each failing path, the launching flop last, takes the next slower flavour, and is put back
# if setup then fails.
set setup_floor [expr { min($setup_margin, [sta::worst_slack -max]) }]
set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 50 -sort_by_slack]
set path_cell_lists {}
foreach path_end $paths {
  lappend path_cell_lists [path_cells $path_end 1]
}
foreach cells $path_cell_lists {
  foreach inst [concat [lrange $cells 1 end] [lrange $cells 0 0]] {
    set before [[$inst getMaster] getName]
    if { [swap_flavour $inst [dict create {*}$slower]] } {
      if { [sta::worst_slack -max] < $setup_floor } {
        $inst swapMaster [[ord::get_db] findMaster $before]
      } else {
        incr swaps
        break
      }
    }
  }
}

utl::info FLW 958 "Threshold ECO: $swaps cells swapped"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_check_types -max_slew -violators

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT).odb
file copy -force $::env(RESULTS_DIR)/$::env(ECO_SOURCE).sdc $::env(RESULTS_DIR)/$::env(ECO_RESULT).sdc
