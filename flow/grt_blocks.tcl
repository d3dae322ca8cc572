# PARTITIONS IN GLOBAL ROUTING
# The global router blocks every routing layer over an instance whose master is a block, whatever the
# block's obstructions say. The partitions obstruct M1 to M6 only, and the top routes on M1 to M7, so
# M7 over the partitions is free, and the plan sends the north-south buses over them on it. With the
# partitions typed as blocks, 20 test nets across a lane routed around it through the channels (9,663 um,
# none on M7); typed as core cells, straight over it on M7 (6,520 um). Every global_route call therefore
# sees the partitions as core cells, and every other step, pin access and detailed routing among them,
# sees them as blocks, with their obstructions on M1 to M6.
if { [info commands ::grt_blocks_global_route] eq "" } {
  rename ::global_route ::grt_blocks_global_route
  proc ::global_route { args } {
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if { [$master getType] eq "BLOCK" } {
          lappend masters $master
        }
      }
    }
    foreach master $masters {
      $master setType CORE
    }
    set code [catch { uplevel 1 [list ::grt_blocks_global_route {*}$args] } result options]
    foreach master $masters {
      $master setType BLOCK
    }
    return -options $options $result
  }
}
