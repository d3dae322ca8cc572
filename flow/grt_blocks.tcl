# THE GATE IN GLOBAL ROUTING
# The global router blocks every routing layer over an instance whose master is a block, whatever the
# block's obstructions say. The partitions obstruct M1 to M6 only, and the top routes on M1 to M7, so
# M7 over them is free, and half of each merge bus crosses the gate on it. With the partitions typed as
# blocks, 20 test nets across a lane routed around it through the channels (9,663 um, none on M7); typed
# as core cells, straight over it on M7 (6,520 um). Every global_route call therefore sees the gate as a
# core cell, and every other step, pin access and detailed routing among them, sees it as a block. The
# lanes stay blocks: typed as core cells, the pins of the two copies mirrored in x fell in gcells without
# horizontal capacity, and the overflow grew to 2,321 at their pin faces.
if { [info commands ::grt_blocks_global_route] eq "" } {
  rename ::global_route ::grt_blocks_global_route
  proc ::global_route { args } {
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if { [$master getType] eq "BLOCK" && [$master getName] eq "gla_gate" } {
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
