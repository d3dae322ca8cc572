# Clock sets of the top, shared by the tree hook (flow/gla_top/cts_finish.tcl) and the clock ECO
# (flow/gla_top/eco_clock.tcl).

# The register tree: the net clk_regs and every net below it through buffers (not through clock gates).
proc register_tree_nets { block } {
  return [buffer_tree_nets [$block findNet clk_regs]]
}

# A net and every net below it through buffers.
proc buffer_tree_nets { root } {
  set nets [list $root]
  for { set i 0 } { $i < [llength $nets] } { incr i } {
    foreach iterm [[lindex $nets $i] getITerms] {
      if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        set output [[$iterm getInst] findITerm Y]
        if { [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# The registers on a port's path as the tree step sees them: those reached from an in_, out_, scan_in or
# scan_out port through at most four levels of logic (nets with fewer than 20 pins). Buffers and delay cells
# count no level, since hold repair puts up to five of them before an input register. Sign-off's set is
# larger: the output stage's counters lie five levels behind out_ready, so the clock ECO takes the timed set
# below instead.
proc port_registers { block } {
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    if { ![regexp {^(in_|out_|scan_in|scan_out)} [$bterm getName]] } {
      continue
    }
    set input [expr { [$bterm getIoType] eq "INPUT" }]
    set frontier [list [list [$bterm getNet] 0]]
    set seen [dict create]
    while { [llength $frontier] > 0 } {
      set next {}
      foreach entry $frontier {
        lassign $entry net depth
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if { [$master isBlock] || ($input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]) } {
            continue
          }
          if { [$master isSequential] } {
            if { [[$iterm getMTerm] getName] ne "CLK" } {
              dict set registers $inst 1
            }
            continue
          }
          set level [expr { [regexp {^(BUF|HB)} [$master getName]] ? $depth : $depth + 1 }]
          if { $level >= 4 || [dict exists $seen [$inst getName]] } {
            continue
          }
          dict set seen [$inst getName] 1
          foreach other [$inst getITerms] {
            if { ($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL" \
              && [llength [[$other getNet] getITerms]] < 20 } {
              lappend next [list [$other getNet] $level]
            }
          }
        }
      }
      set frontier $next
    }
  }
  return [dict keys $registers]
}

# The registers on a port's path as sign-off counts them: every register that a timed path joins to an in_,
# out_, scan_in or scan_out port, whatever its depth (549 on the routing ECO database of run s16 with the scan
# enable free, against 545 in the set above, which missed u_output.buffer_count[1] and [2] five levels behind
# out_ready and left them on a leaf 124 ps after the mean at SS). Needs the design timed.
proc port_registers_timed { block } {
  set patterns {in_* out_* scan_in* scan_out*}
  set registers [dict create]
  # A later search frees the path objects of an earlier one, so each set's pins are taken at once.
  foreach path_end [find_timing_paths -from [get_ports -quiet -filter "direction == input" $patterns] \
    -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    dict set registers [$path_end pin] 1
  }
  foreach path_end [find_timing_paths -to [get_ports -quiet -filter "direction == output" $patterns] \
    -path_delay max -group_path_count 1000000 -endpoint_path_count 1000000 -unique_paths_to_endpoint] {
    dict set registers [sta::get_property $path_end startpoint] 1
  }
  set found [dict create]
  foreach pin [dict keys $registers] {
    if { [$pin is_top_level_port] } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    if { [$master isSequential] && ![$master isBlock] } {
      dict set found $inst 1
    }
  }
  return [dict keys $found]
}
