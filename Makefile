ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must point at the OpenROAD-flow-scripts flow folder)
endif

PROJECT := $(CURDIR)
WORK_HOME := $(PROJECT)/build/flow
LEVELS := gla_lane gla_gate gla_top
PARTITIONS := gla_lane gla_gate

# The platform overwrites DONT_USE_CELLS, so the list is passed on the command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT)/flow/$(1)/config.mk \
	WORK_HOME=$(WORK_HOME) PROJECT=$(PROJECT) \
	DONT_USE_CELLS="$(DONT_USE)" $(2)

results = $(WORK_HOME)/results/asap7/$(1)/base

.PHONY: all $(addprefix synth-,$(LEVELS)) $(addprefix floorplan-,$(LEVELS)) \
	$(addprefix place-,$(LEVELS)) $(addprefix check-floorplan-,$(LEVELS)) \
	$(addprefix views-,$(PARTITIONS)) $(addprefix ir-,$(PARTITIONS)) ci-place clean-flow

all: $(addprefix place-,$(LEVELS))

# SYNTHESIS, FLOORPLAN AND PLACEMENT
$(addprefix synth-,$(LEVELS)): synth-%:
	$(call orfs,$*,synth)

$(addprefix floorplan-,$(LEVELS)): floorplan-%:
	$(call orfs,$*,floorplan)

$(addprefix place-,$(LEVELS)): place-%:
	$(call orfs,$*,place)

# The top reads its partitions as macros, so their views must exist first.
synth-gla_top floorplan-gla_top place-gla_top: views-gla_lane views-gla_gate

# PARTITION VIEWS
# One session a corner, because a second loaded corner gives every view the slow clock-to-output.
$(addprefix views-,$(PARTITIONS)): views-%: place-%
	for corner in WC BC; do \
		$(call orfs,$*,run RUN_SCRIPT=$(PROJECT)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner) || exit 1; \
		test -s $(call results,$*)/$*_$$corner.lib || exit 1; \
	done
	test -s $(call results,$*)/$*.lef

# STATIC DROP ESTIMATE
$(addprefix ir-,$(PARTITIONS)): ir-%:
	$(call orfs,$*,run RUN_SCRIPT=$(PROJECT)/flow/ir_estimate.tcl RUN_LOG_NAME_STEM=ir)
	test -s $(WORK_HOME)/reports/asap7/$*/base/3_place_ir.rpt

# FLOORPLAN CHECK
check_utilization_gla_lane := 52
check_utilization_gla_gate := 54
check_aspect_gla_lane := 1.5
check_aspect_gla_gate := 1.0
check_aspect_gla_top := 2.0
check_layer_gla_lane := M6
check_layer_gla_gate := M6
check_layer_gla_top := M7

$(addprefix check-floorplan-,$(LEVELS)): check-floorplan-%:
	PROJECT=$(PROJECT) LEVEL=$* RESULTS=$(call results,$*) ODB=$(ODB) \
	UTILIZATION=$(or $(UTILIZATION),$(check_utilization_$*)) \
	ASPECT=$(or $(ASPECT),$(check_aspect_$*)) \
	TOP_LAYER=$(check_layer_$*) \
	openroad -exit -no_init $(PROJECT)/scripts/check_floorplan.tcl

# CONTINUOUS INTEGRATION
# The lane's flow through global placement, whose own checks fail on unconstrained endpoints, unmatched
# constraints, illegal macros and unconnected supplies, and then the floorplan check on that placement.
ci-place:
	$(call orfs,gla_lane,3_3_place_gp)
	$(MAKE) check-floorplan-gla_lane ODB=$(call results,gla_lane)/3_3_place_gp.odb

clean-flow:
	rm -rf $(WORK_HOME)

# EARLY CHECKS
# The top's early netlist keeps the partitions as black boxes; the gate's comes from the flow's synthesis.
build/early/gla_top.v: $(wildcard rtl/top/*.v rtl/common/*.v) rtl/lane/gla_lane.v rtl/gate/gla_gate.v flow/synth_early.tcl
	mkdir -p build/early
	EARLY_NETLIST=$@ yosys -q -c flow/synth_early.tcl

early-gla_lane:
	signoff run signoff/gla_lane.toml --early $(call results,gla_lane)/3_3_place_gp.odb -j 4

early-gla_gate: synth-gla_gate
	signoff run signoff/gla_gate.toml --early $(call results,gla_gate)/1_2_yosys.v -j 4

early-gla_top: build/early/gla_top.v
	signoff run signoff/gla_top.toml --early $< -j 4

# FOUR-STATE SIMULATION
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

build/xcheck/xcheck.vvp: tb/xcheck/xcheck_tb.sv $(wildcard rtl/*/*.v rtl/*/*.sv) sim/fakeram_256x128.v
	mkdir -p build/xcheck
	iverilog -g2012 -o $@ -s xcheck_tb $^ $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

xcheck: build/xcheck/xcheck.vvp
	vvp -n $<

xcheck-selftest: build/xcheck/xcheck.vvp
	! vvp -n $< +skip_reset

# CONTINUOUS INTEGRATION
ci:
	signoff lock
	signoff run signoff/gla_top.toml --only lock,design,bench,mutants --out build/signoff/ci-gla_top -j 8
	signoff run signoff/gla_lane.toml --only lock,design --out build/signoff/ci-gla_lane
	signoff run signoff/gla_gate.toml --only lock,design --out build/signoff/ci-gla_gate
	$(MAKE) xcheck xcheck-selftest
	$(MAKE) ci-place
	$(MAKE) early-gla_lane early-gla_gate early-gla_top
	@echo "ci: every step passed"

.PHONY: early-gla_lane early-gla_gate early-gla_top xcheck xcheck-selftest ci
