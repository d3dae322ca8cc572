export DESIGN_NAME = gla_lane
export DESIGN_NICKNAME = gla_lane

export VERILOG_FILES = $(sort $(wildcard $(PROJECT)/rtl/lane/*.v $(PROJECT)/rtl/lane/*.sv)) \
                       $(PROJECT)/rtl/common/sram_256x128.v \
                       $(PROJECT)/rtl/common/clock_gate.v \
                       $(PROJECT)/rtl/common/reset_sync.v \
                       $(PROJECT)/rtl/common/sync_2ff.v
export SDC_FILE = $(PROJECT)/constraints/gla_lane_func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

include $(PROJECT)/flow/common.mk

# FLOORPLAN
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.6667
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/macros.tcl
# West to east: the query tile, the four state banks in the middle beside the array and the state pass, then the key and value tiles nearest the operand pins.
export SRAM_ORDER = *u_query_tile* *g_bank?0?.u_state_bank* *g_bank?1?.u_state_bank* *g_bank?2?.u_state_bank* *g_bank?3?.u_state_bank* *u_key_tile* *u_value_tile*
export SRAM_CHANNEL = 10
export PDN_TCL = $(PROJECT)/flow/pdn_partition.tcl
export PLACE_DENSITY = 0.60

# ROUTING
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/grt_layers.tcl

# PINS
# The top mirrors lanes about both axes, and the pins of one horizontal layer stay on the top's tracks either way.
export IO_PLACER_H = M4
