export DESIGN_NAME = gla_gate
export DESIGN_NICKNAME = gla_gate

export VERILOG_FILES = $(sort $(wildcard $(PROJECT)/rtl/gate/*.v $(PROJECT)/rtl/gate/*.sv)) \
                       $(PROJECT)/rtl/common/sram_256x128.v \
                       $(PROJECT)/rtl/common/clock_gate.v \
                       $(PROJECT)/rtl/common/reset_sync.v \
                       $(PROJECT)/rtl/common/sync_2ff.v
export SDC_FILE = $(PROJECT)/constraints/gla_gate_func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

include $(PROJECT)/flow/common.mk

# FLOORPLAN
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 1.0
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/macros.tcl
# West to east: buffer A's log gates and raw keys, then buffer B's in mirror order, so that each buffer's keys and logs, which the rescale reads together, stand side by side.
export SRAM_ORDER = *g_buffers?0?.g_logs?0?.u_logs* *g_buffers?0?.g_logs?1?.u_logs* *g_buffers?0?.u_keys* *g_buffers?1?.u_keys* *g_buffers?1?.g_logs?0?.u_logs* *g_buffers?1?.g_logs?1?.u_logs*
export SRAM_CHANNEL = spread
export PDN_TCL = $(PROJECT)/flow/pdn_partition.tcl
export PLACE_DENSITY = 0.60

# ROUTING
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/grt_layers.tcl
