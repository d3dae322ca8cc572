set block [ord::get_db_block]

# NEXT CHAIN ELEMENT
# Repair may put buffers, delay cells or inverter pairs on a link, so the search runs
# through them and counts the inversions on the way.
proc scan_successors { net } {
  set found {}
  set frontier [list [list $net 0]]
  for { set depth 0 } { $depth < 32 && [llength $frontier] > 0 } { incr depth } {
    set next_frontier {}
    foreach entry $frontier {
      lassign $entry net inversions
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
          lappend found [list port [$bterm getName] $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        set pin [[$iterm getMTerm] getName]
        if { [string match SDFH* $master_name] && $pin eq "SI" } {
          lappend found [list flop $inst $inversions]
        } elseif { [$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index] } {
          lappend found [list block $inst $inversions $index]
        } elseif { [regexp {^(BUF|HB)} $master_name] } {
          set output [[$inst getFirstOutput] getNet]
          if { $output ne "NULL" } {
            lappend next_frontier [list $output $inversions]
          }
        } elseif { [regexp {^INV} $master_name] } {
          set output [[$inst getFirstOutput] getNet]
          if { $output ne "NULL" } {
            lappend next_frontier [list $output [expr { $inversions + 1 }]]
          }
        }
      }
    }
    set frontier $next_frontier
  }
  return $found
}

# TRACE
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}

set step_limit [llength [$block getInsts]]
set chain_text {}
set traced 0
set chain 0
while { [set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL" } {
  set net [$port getNet]
  set items {}
  set length 0
  set inversions 0
  set where "scan_in\[$chain\]"
  set steps 0
  while { [incr steps] <= $step_limit } {
    set next [scan_successors $net]
    if { [llength $next] != 1 } {
      utl::error FLW 970 "Chain $chain has [llength $next] successors after $where"
    }
    lassign [lindex $next 0] kind item link_inversions index
    incr inversions $link_inversions
    if { $kind eq "port" } {
      if { $item ne "scan_out\[$chain\]" } {
        utl::error FLW 971 "Chain $chain ends at $item"
      }
      break
    }
    if { $kind eq "flop" } {
      lappend items "flop [$item getName]"
      incr length
      incr inversions
      set where [$item getName]
      set net [[$item findITerm QN] getNet]
    } else {
      lappend items "block [$item getName] [[$item getMaster] getName] $index"
      set where "[$item getName]/scan_out\[$index\]"
      set net [[$item findITerm "scan_out\[$index\]"] getNet]
    }
    if { $net eq "NULL" } {
      utl::error FLW 972 "Chain $chain is open after $where"
    }
  }
  if { $steps > $step_limit } {
    utl::error FLW 976 "Chain $chain loops"
  }
  lappend chain_text "chain $chain length $length inversions $inversions"
  lappend chain_text {*}$items
  utl::info FLW 973 "Chain $chain: $length flops, $inversions inversions, [expr { [llength $items] - $length }] partition segments"
  incr traced $length
  incr chain
}

if { $traced != $scan_flops } {
  utl::error FLW 974 "Chains hold $traced of $scan_flops scan flops"
}

# CHAIN DESCRIPTION
if { [info exists ::env(SCAN_CHAINS_FILE)] } {
  set chain_file $::env(SCAN_CHAINS_FILE)
} else {
  set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]
}
set stream [open $chain_file w]
puts $stream [join $chain_text "\n"]
close $stream
utl::info FLW 975 "Wrote $chain chains to $chain_file"
