# TIMING AT PLACEMENT
# Setup at the slow corner with placement parasitics, for the RTL owners. Hold waits for the clock tree.
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
utl::redirectFileBegin $report
puts "worst setup slack at WC: [format %.1f [worst_slack -max -corner WC]] ps"
puts "total negative setup slack at WC: [format %.1f [total_negative_slack -max -corner WC]] ps"
puts "\nworst endpoints: slack (ps), startpoint -> endpoint"
foreach path [find_timing_paths -path_delay max -corner WC -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
  puts "[format %8.1f [get_property $path slack]]  [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}
puts ""
report_checks -path_delay max -corner WC -group_path_count 3 -fields {fanout cap slew} -digits 1
utl::redirectFileEnd

# CELL MIX
set counts [dict create LVT 0 RVT 0 SLVT 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {_ASAP7_75t_(SL|L|R)$} $name -> tag] && ![string match TAPCELL* $name] } {
    dict incr counts [dict get {SL SLVT L LVT R RVT} $tag]
    incr total
  }
}
set mix [open $::env(REPORTS_DIR)/3_place_cells.rpt w]
puts $mix "cells $total"
dict for {vt count} $counts {
  puts $mix "$vt $count [format %.1f [expr { 100.0 * $count / max($total, 1) }]]%"
}
close $mix
