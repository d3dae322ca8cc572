# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# M8 and M9 carry the supply from the bumps, and M7 steps down to the partitions' M6 pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M7 pitch stays below the narrowest channel row, so that every row segment in a channel meets a strap.
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.288 -pitch 5.4 -offset 1.0
# M8 and M9 carry no signal. M8 straps every 5.4 um, the pitch of the partitions' M6 pins, put an M8 strap
# within 2.7 um along M7 of each M6 pin: with M8 every 21.6 um, M6 pins lay up to 16 um from one, and the
# static drop read 3.2% at sign-off (top, routed run s7), with milliamperes on single M7 straps of 0.288 um.
# M9 every 10.8 um halves the run along M8 from a partition's centre to the straps that the bumps feed.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
# pdngen's default via arrays break the deck's via spacing from V6 up, hence the cut pitches.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION GRID
set partition_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend partition_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [lsort -unique $partition_masters] \
  -halo {0.27 0.27 0.27 0.27}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
