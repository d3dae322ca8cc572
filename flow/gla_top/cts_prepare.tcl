source $::env(PROJECT)/flow/cts_prepare.tcl

# DETOURS
# The detour buffers round the gate are kept from the tree stage's timing repair, which could remove
# them as buffers; the hook before global routing clears the marks (flow/gla_top/detour.tcl).
source [file join [file dirname [info script]] detour.tcl]
detour_protect

# PARTITION INSERTION DELAY
# The tree builder puts the partitions' clock pins on a macro tree and delays the top's register tree
# to the mean arrival at those pins plus the clock tree path in their views. A view written before the
# partition's tree was built is recognised by its clock pin: it carries the whole unbuilt clock net
# (2.7 pF on a placed lane) instead of one buffer input, and its clock tree path (5.8 ns) is that net's.
# Such a partition counts as 0 ps. The balance after the tree is made at the fast corner, so the
# fast view's shortest clock tree path is the one kept.
set ::partition_insertion [dict create]
foreach lib $::env(ADDITIONAL_LIBS) {
  set file [open [string map {_WC.lib _BC.lib} $lib]]
  set text [read $file]
  close $file
  regexp {\mcell\s*\(\s*"?(\w+)"?\s*\)} $text -> master
  set capacitance 0.0
  regexp {pin\("?clk"?\)\s*\{[^\}]*?capacitance\s*:\s*([0-9.eE+-]+)\s*;} $text -> capacitance
  set delay 0.0
  regexp {timing_type\s*:\s*min_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $text -> delay
  if { $capacitance > 100.0 } {
    dict set ::partition_insertion $master 0.0
    utl::warn FLW 991 "$master view has [format %.0f $capacitance] fF on its clock pin, so it has no tree yet and counts as 0 ps"
  } else {
    dict set ::partition_insertion $master $delay
    utl::info FLW 990 "$master view gives a fast-corner clock tree path of [format %.1f $delay] ps"
  }
}

# PARTITIONS WITHOUT A TREE
# The clock pin of such a view also carries the unbuilt clock net (2.7 pF on a placed lane), and on the macro
# tree four lanes made the tree builder delay every register by 6.4 ns. Their clock pins are taken off the
# net while the tree is built and get a buffer of their own afterwards.
set ::detached_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] || [dict get $::partition_insertion [[$inst getMaster] getName]] > 0 } {
    continue
  }
  set iterm [$inst findITerm clk]
  if { [$iterm getNet] ne "NULL" } {
    set net_name [[$iterm getNet] getName]
    lappend ::detached_clock_pins [list [$inst getName]/clk $net_name]
    disconnect_pin $net_name [$inst getName]/clk
  }
}
utl::info FLW 996 "[llength $::detached_clock_pins] partition clock pins kept out of the tree builder"
