source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# SRAM POWER
# Each SRAM is taken at 3 mW, since its Liberty carries no power.
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x128" } {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.003 -corner WC
  }
}

# STATIC DROP
# M8 and M9 carry no resistance in the platform, which stops the analysis at the top.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set report [open $::env(REPORTS_DIR)/3_place_ir.rpt w]
foreach net {VDD VSS} {
  utl::redirectStringBegin
  analyze_power_grid -net $net -corner WC -source_type FULL -voltage_file $::env(REPORTS_DIR)/3_place_ir_$net.csv
  set text [utl::redirectStringEnd]
  puts $report $text
  puts $text
}
close $report
