yosys -import

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries [lsort [glob $lib_dir/asap7sc7p5t_*_RVT_SS_nldm_*.lib*]]
foreach library $libraries {
    read_liberty -lib $library
}

# DESIGN
# The partitions enter as black boxes with their RTL ports, since the early check needs no views of them.
read_verilog -lib rtl/lane/gla_lane.v rtl/gate/gla_gate.v
read_verilog -sv {*}[lsort [glob rtl/top/*.v]] rtl/common/clock_gate.v rtl/common/reset_sync.v rtl/common/sync_2ff.v

# MAPPING
synth -top gla_top -flatten
set liberty_args {}
foreach library $libraries {
    lappend liberty_args -liberty $library
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib -dont_use *DFFHQx4*
abc -D 1111 {*}$liberty_args
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
write_verilog -noattr -noexpr $::env(EARLY_NETLIST)
