# PORT STAGES AND OUTPUT MERGE
# The cells at the stream pins and the merge were held through global placement only, so that
# repair can size them and legalization can shift them.
set released 0
set merge_released 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [odb::dbBoolProperty_find $inst port_stage] ne "NULL" } {
    $inst setPlacementStatus PLACED
    incr released
  }
  if { [odb::dbBoolProperty_find $inst merge_stage] ne "NULL" } {
    $inst setPlacementStatus PLACED
    incr merge_released
  }
}
utl::info FLW 988 "Released $released cells at the stream pins and $merge_released merge cells"

# Nets that cross the gate east-west get their detour before the first repair (flow/gla_top/detour.tcl),
# unmarked, since the slew repair stops on a net with a marked load (RSZ-3006).
source [file join [file dirname [info script]] detour.tcl]
detour_gate_crossings place 0
