set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm scan_en] getNet]

# FLOPS TO REPLACE
# Flops with an asynchronous reset belong to the reset synchronizers and the two-stage
# synchronizers, and no ASAP7 scan flop has such a reset, so they stay as they are.
set plain {}
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx[123]_ASAP7_75t_} $master_name] } {
    lappend plain $inst
  } elseif { [regexp {^DFFASRHQN} $master_name] } {
    lappend kept $inst
  } elseif { [regexp {^(DFF|DHL|DLL|SDFL)} $master_name] } {
    utl::error FLW 950 "[$inst getName] is a $master_name, which has no scan replacement"
  }
}

# REPLACEMENT
# dbInst swapMaster refuses masters with more pins, so each flop is rebuilt under its own name.
# SI is looped back to the flop's own QN until the chains are stitched after placement. A
# shared tie would be one net with thousands of loads, which pulls the flops together in the
# first global placement.
set counts [dict create]
foreach inst $plain {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  regsub {^DFFHQN} $master_name SDFH scan_name
  set scan_master [$db findMaster $scan_name]
  if { $scan_master eq "NULL" } {
    utl::error FLW 951 "No scan master $scan_name for $name"
  }

  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  if { ![dict exists $nets QN] } {
    utl::error FLW 952 "$name drives no net"
  }

  set placed [$inst isPlaced]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if { $placed } {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  dict incr counts "$master_name -> $scan_name"
}

# REPORT
dict for {swap count} $counts {
  utl::info FLW 953 [format "%-44s %6d" $swap $count]
}
foreach inst $kept {
  utl::info FLW 954 "Left out [$inst getName] ([[$inst getMaster] getName])"
}
utl::info FLW 955 "Replaced [llength $plain] flops, left out [llength $kept]"
