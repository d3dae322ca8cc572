export DESIGN_NAME = gla_top
export DESIGN_NICKNAME = gla_top

export VERILOG_FILES = $(sort $(wildcard $(PROJECT)/rtl/top/*.v $(PROJECT)/rtl/top/*.sv)) \
                       $(PROJECT)/rtl/common/clock_gate.v \
                       $(PROJECT)/rtl/common/reset_sync.v \
                       $(PROJECT)/rtl/common/sync_2ff.v
export SDC_FILE = $(PROJECT)/constraints/gla_top_func.sdc

# PARTITIONS
# Each partition enters as a macro with its placed abstract and its own timing view at each corner.
# They come from each partition's result, its routed ECO variant, or from its base variant for views of a
# placed partition.
PARTITION_RESULTS = $(WORK_HOME)/results/asap7
LANE_VARIANT ?= eco_route
GATE_VARIANT ?= eco_route
export SYNTH_BLACKBOXES = gla_lane gla_gate
export ADDITIONAL_LEFS = $(PARTITION_RESULTS)/gla_lane/$(LANE_VARIANT)/gla_lane.lef \
                         $(PARTITION_RESULTS)/gla_gate/$(GATE_VARIANT)/gla_gate.lef
export ADDITIONAL_LIBS = $(PARTITION_RESULTS)/gla_lane/$(LANE_VARIANT)/gla_lane_WC.lib \
                         $(PARTITION_RESULTS)/gla_gate/$(GATE_VARIANT)/gla_gate_WC.lib
# The top's GDS holds the partitions' own, so that it is the whole chip.
export ADDITIONAL_GDS = $(PARTITION_RESULTS)/gla_lane/$(LANE_VARIANT)/6_final.gds \
                        $(PARTITION_RESULTS)/gla_gate/$(GATE_VARIANT)/6_final.gds

include $(PROJECT)/flow/common.mk
# The top is run at eight threads, at which its results repeat.
export NUM_CORES = 8

export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                      $(PARTITION_RESULTS)/gla_lane/$(LANE_VARIANT)/gla_lane_BC.lib \
                      $(PARTITION_RESULTS)/gla_gate/$(GATE_VARIANT)/gla_gate_BC.lib
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) \
                      $(PARTITION_RESULTS)/gla_lane/$(LANE_VARIANT)/gla_lane_TC.lib \
                      $(PARTITION_RESULTS)/gla_gate/$(GATE_VARIANT)/gla_gate_TC.lib

# FLOORPLAN
# Four lanes and the gate with channels of at most 12 um, in an outline of exactly 2:1.
export DIE_AREA = $(shell python3 $(PROJECT)/scripts/top_outline.py $(ADDITIONAL_LEFS))
export CORE_AREA = $(shell python3 $(PROJECT)/scripts/top_outline.py --core $(ADDITIONAL_LEFS))
export TAP_ROW_MIN_WIDTH = 0
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/macros_top.tcl
# The stock macro placer still runs after the script. It counts a keep-out as well as the partition beneath it,
# finds no room for the cells and stops (MPL-0065), so the keep-outs are made after it.
export POST_MACRO_PLACE_TCL = $(PROJECT)/flow/gla_top/keep_outs.tcl
export PDN_TCL = $(PROJECT)/flow/pdn_top.tcl
export PLACE_DENSITY = 0.60
# The placer's routing estimate takes every partition as blocked, so three quarters of its tiles read as
# overflowed (GPL-0042) and inflating cells cannot lower them. With it, the top's placement did not reach
# its target (GPL-0089) and took more than twice as long.
export GPL_ROUTABILITY_DRIVEN = 0
export IO_PLACER_V = M5 M7
# The output merge and queue are placed north and south of the gate before the first global placement, so
# that the scan chains are ordered with them in place, and held there through global placement. The scan
# output pins are placed before them, since each chain ends on the flop nearest its pin.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT)/flow/gla_top/place_skip_io.tcl
# The flops at the stream pins are placed there by script and held through global placement.
export PRE_GLOBAL_PLACE_TCL = $(PROJECT)/flow/gla_top/port_stages.tcl
# The same hook releases them before repair and gives nets across the gate their detour.
export PRE_RESIZE_TCL = $(PROJECT)/flow/gla_top/port_release.tcl

# CLOCK TREE
# The top's hooks also balance the partitions' clock tree paths against its own registers.
export PRE_CTS_TCL = $(PROJECT)/flow/gla_top/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT)/flow/gla_top/cts_finish.tcl

# ROUTING
export MAX_ROUTING_LAYER = M7
# The global router blocks every layer over a block's outline; the gate obstructs M1 to M6 only, so
# global routing sees it as a core cell and routes over it on M7 (flow/grt_blocks.tcl). Nets that would
# cross the gate east-west, where the top has no layer, go round it behind buffers at its corners, placed
# before the first repair and again before global routing (flow/gla_top/detour.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/gla_top/grt_prepare.tcl
# After the flow's timing repair, test_mode gets a buffer at its pin and the slew repair runs once more
# with test_mode's case analysis lifted (flow/gla_top/grt_finish.tcl).
export POST_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/gla_top/grt_finish.tcl
# The layer adjustment is set at the floorplan and kept in the database, so that placement reads the top's
# own values as well as the global router; the hook before global routing lowers M5's and M7's.
export FASTROUTE_TCL = $(PROJECT)/flow/gla_top/fastroute.tcl

# FINISH
export PRE_FINAL_REPORT_TCL = $(PROJECT)/flow/gla_top/final_rc.tcl
