export PLATFORM = asap7

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1111
# The stock adder map (FAx1, HAxp5) gives slow carry chains at this clock, so adders go through ABC.
export ADDER_MAP_FILE =
# State machines stay as written (-nofsm): re-encoded one-hot, their registers no longer match the RTL's names, and
# the sign-off rtl check could not prove 659 of the gate's registers (gla_gate:rtl, runs gla_gate_signoff).
export SYNTH_ARGS = -noabc -nofsm
# The scale register files and the gate's transpose register are flops by design, up to 11,776 bits in one array.
export SYNTH_MEMORY_MAX_BITS = 16384

# TIMING CORNERS
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner is read only to write the partitions' typical views.
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Hold inside a partition reads 4 to 6 ps worse in flat timing than alone, and the routed gate read up to
# 4 ps worse than its clock-tree estimate. At 20 ps, three quarters of the scan inputs needed a buffer and
# repair stopped at its buffer limit.
export HOLD_SLACK_MARGIN = 10
export SKIP_CTS_REPAIR_TIMING = 1
# Repair aims 20% under the 320 ps slew limit: the routed gate's 104-sink net, repaired to the limit on
# estimated wires, ended at 331 ps at SS once routed (gla_gate:electrical, runs gla_gate_signoff).
export SLEW_MARGIN = 20

# FLOORPLAN
# Two rows between core and die, so that the outermost rails meet the straps inside the die.
export CORE_MARGIN = 0.54
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAP_ROW_MIN_WIDTH = 14
export TAPCELL_TCL = $(PROJECT)/flow/taps.tcl
export POST_TAPCELL_TCL = $(PROJECT)/flow/spares.tcl
export POST_PDN_TCL = $(PROJECT)/flow/pdn_check.tcl

# SCAN
# Flops become scan flops right after the floorplan, and the chains are stitched by location after the first global placement.
# The flow times the scan enable and test mode free, so that the shift paths get hold repair too.
export POST_FLOORPLAN_TCL = $(PROJECT)/scripts/scan/insert_scan.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT)/scripts/scan/stitch_scan.tcl
export SCAN_PATHS_TIMED = 1

# PLACEMENT
export NUM_CORES = 6
export IO_PLACER_H = M4 M6
export PRE_IO_PLACEMENT_TCL = $(PROJECT)/flow/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/check_setup.tcl
export POST_RESIZE_TCL = $(PROJECT)/flow/vt_limit.tcl
# Repair puts buffers next to the SRAM pins, inside the pin channels, which have no rows. The nearest row can be 84 um away, so cells may move up to 100 um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {100 100}
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/report_place.tcl

# CLOCK TREE
# The SDC is read again once the tree is built, and the flow has cleared SDC_FILE by then.
export FLOW_SDC := $(SDC_FILE)
export PRE_CTS_TCL = $(PROJECT)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT)/flow/cts_finish.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
