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

# The registers on a port's path: those reached from an in_, out_, scan_in or scan_out port through at most
# four levels of logic (nets with fewer than 20 pins), the same set whose clock arrivals sign-off holds near the
# mean. Sign-off counts the scan ports' paths in func mode too: in run s12 its port skew miss was the two
# spare flops that end scan chains and drive scan_out, which this set had left on their nearest leaf (547
# port registers at sign-off, 539 here; runs gla_top_eco_clock). Buffers and delay cells count no level,
# since hold repair puts up to five of them before an input register.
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
