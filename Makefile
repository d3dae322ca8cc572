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
# A level's result is its routed database after the threshold-swap ECO (make eco-LEVEL, flow variant eco), and
# after the routed ECO as well (make eco-route-LEVEL, flow variant eco_route): sign-off, the views, the scan
# simulation and the hand-off read it.
ROUTED_ECO := gla_lane gla_gate gla_top
result_stage = $(if $(filter $(1),$(ROUTED_ECO)),eco-route,eco)
result_variant = $(if $(filter $(1),$(ROUTED_ECO)),eco_route,eco)
signed = $(WORK_HOME)/results/asap7/$(1)/$(call result_variant,$(1))

.PHONY: all $(addprefix synth-,$(LEVELS)) $(addprefix floorplan-,$(LEVELS)) \
	$(addprefix place-,$(LEVELS)) $(addprefix check-floorplan-,$(LEVELS)) \
	$(addprefix cts-,$(LEVELS)) $(addprefix route-,$(LEVELS)) $(addprefix final-,$(LEVELS)) \
	$(addprefix views-,$(PARTITIONS)) $(addprefix ir-,$(PARTITIONS)) ci-place clean-flow

all: $(addprefix place-,$(LEVELS))

# SYNTHESIS, FLOORPLAN AND PLACEMENT
$(addprefix synth-,$(LEVELS)): synth-%:
	$(call orfs,$*,synth)

$(addprefix floorplan-,$(LEVELS)): floorplan-%:
	$(call orfs,$*,floorplan)

$(addprefix place-,$(LEVELS)): place-%:
	$(call orfs,$*,place)

# CLOCK TREE, ROUTING AND GDS
$(addprefix cts-,$(LEVELS)): cts-%:
	$(call orfs,$*,cts)

$(addprefix route-,$(LEVELS)): route-%:
	$(call orfs,$*,route)

$(addprefix final-,$(LEVELS)): final-%:
	$(call orfs,$*,finish)

# The top reads its partitions as macros, so their views must exist first.
synth-gla_top floorplan-gla_top place-gla_top: views-gla_lane views-gla_gate

# PARTITION VIEWS
# One session a corner, because a second loaded corner gives every view the slow clock-to-output.
# VIEW_SOURCE=3_place gives estimated views of a placed partition in the base variant, for an early start of
# the top, which then needs LANE_VARIANT=base GATE_VARIANT=base.
VIEW_SOURCE ?= 6_final
view_stage_6_final = $(call result_stage,$(1))
view_stage_3_place = place
view_variant_6_final = $(call result_variant,$(1))
view_variant_3_place = base
view_results = $(WORK_HOME)/results/asap7/$(1)/$(call view_variant_$(VIEW_SOURCE),$(1))

# The views are written again only when the database that they come from is newer than the stamp of their
# last writing. A view whose content comes out unchanged keeps its date, so that the top, whose flow stages
# depend on the views' dates, is not rebuilt for nothing.
view_source_6_final = $(WORK_HOME)/results/asap7/$(1)/$(call result_variant,$(1))/6_final.odb
view_source_3_place = $(WORK_HOME)/results/asap7/$(1)/base/3_place.odb
view_files = $(1).lef $(1)_WC.lib $(1)_TC.lib $(1)_BC.lib

$(addprefix views-,$(PARTITIONS)): views-%:
	$(MAKE) $(call view_stage_$(VIEW_SOURCE),$*)-$*
	$(MAKE) $(call view_results,$*)/views.stamp

.SECONDEXPANSION:
$(WORK_HOME)/results/asap7/%/views.stamp: $$(call view_source_$$(VIEW_SOURCE),$$(firstword $$(subst /, ,$$*)))
	cd $(@D) && for file in $(call view_files,$(firstword $(subst /, ,$*))); do \
		if [ -f $$file ]; then cp -p $$file $$file.previous; fi; \
	done
	for corner in WC TC BC; do \
		$(call orfs,$(firstword $(subst /, ,$*)),run RUN_SCRIPT=$(PROJECT)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner VIEW_SOURCE=$(VIEW_SOURCE) FLOW_VARIANT=$(call view_variant_$(VIEW_SOURCE),$(firstword $(subst /, ,$*)))) || exit 1; \
	done
	cd $(@D) && for file in $(call view_files,$(firstword $(subst /, ,$*))); do \
		test -s $$file || exit 1; \
		if [ -f $$file.previous ] && cmp -s $$file $$file.previous; then touch -r $$file.previous $$file; fi; \
		rm -f $$file.previous; \
	done
	touch $@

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

# SCAN SHIFT SIMULATION
# Every chain of a level's final netlist, the top's through its partitions' own netlists.
scan_blocks_gla_top := --block gla_lane=$(call signed,gla_lane)/6_final.v:$(call signed,gla_lane)/scan_chains.txt \
	--block gla_gate=$(call signed,gla_gate)/6_final.v:$(call signed,gla_gate)/scan_chains.txt

$(addprefix scan-,$(LEVELS)): scan-%:
	python3 tb/scan/scan_shift.py --top $* --netlist $(call signed,$*)/6_final.v \
		--chains $(call signed,$*)/scan_chains.txt $(scan_blocks_$*)

scan-selftest:
	! python3 tb/scan/scan_shift.py --top gla_gate --netlist $(call signed,gla_gate)/6_final.v \
		--chains $(call signed,gla_gate)/scan_chains.txt --break-chain

# SIGN-OFF
# Every level to GDS, the partitions first, then the sign-off command on each and the project's own checks.
# A level whose misses all stand in signoff/pending ends OPEN, with exit 0.
final-gla_top cts-gla_top route-gla_top: views-gla_lane views-gla_gate

signoff: $(addprefix eco-route-,$(LEVELS))
	status=0; \
	for level in $(LEVELS); do signoff run signoff/$$level.toml -j 8 || status=1; done; \
	for level in $(LEVELS); do $(MAKE) check-floorplan-$$level ODB=$(call signed,$$level)/6_final.odb || status=1; done; \
	$(MAKE) $(addprefix scan-,$(LEVELS)) scan-selftest xcheck xcheck-selftest flat-timing flat-stitch-selftest || status=1; \
	exit $$status

# TIMING ECO
# The last setup, hold and slew misses of a routed level are mended by threshold swaps on its final database,
# which need no routing, in the flow variant eco. Its final report and GDS then stand for the level. The stage
# runs again only when the routed database has changed: the flow merges the base GDS again on every call of
# its finish target, so the stage follows the database, not that GDS.
ECO_SETUP_MARGIN := 5
ECO_HOLD_MARGIN := 3
ECO_CLOCK_SLEW := 60
eco_settings = ECO_PARASITICS=../base/6_final ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW)

$(WORK_HOME)/results/asap7/%/eco/6_final.gds: $(WORK_HOME)/results/asap7/%/base/6_final.odb
	rm -f $(@D)/6_1_fill.odb $(@D)/6_final.*
	$(call orfs,$*,run RUN_SCRIPT=$(PROJECT)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=6_eco FLOW_VARIANT=eco \
		$(eco_settings) ECO_SOURCE=../base/6_final ECO_RESULT=6_1_fill)
	test -s $(@D)/6_1_fill.odb
	$(call orfs,$*,do-6_report do-gds FLOW_VARIANT=eco)
	cp $(@D)/6_1_fill.sdc $(@D)/6_final.sdc
	cp $(call results,$*)/scan_chains.txt $(@D)/
	test -s $@

$(addprefix eco-,$(LEVELS)): eco-%: final-%
	$(MAKE) $(call signed,$*)/6_final.gds

# Each routing attempt of an ECO runs in a session of its own, and one that stops on pins without access
# (DRT-1231) or with markers on a few nets (FLW-1117) has saved the database with those nets unrouted for the
# next. $(1): level, $(2): settings, $(3): flow variant, $(4): log name stem (6_eco_route if empty).
route_attempts = for attempt in 1 2 3; do \
		$(call orfs,$(1),run RUN_SCRIPT=$(PROJECT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=$(or $(4),6_eco_route)_$$attempt ECO_STEP=route $(2)) && break; \
		grep -qE 'DRT-1231|FLW-1117' $(WORK_HOME)/logs/asap7/$(1)/$(3)/$(or $(4),6_eco_route)_$$attempt.log && test $$attempt -lt 3 || exit 1; \
	done

# CLOCK ECO
# At the top, what the tree builder left on the clock tree (clock gates on the partitions' macro tree, port
# registers on late leaves at the die's edge) is mended in the flow variant eco_clock (flow/gla_top/eco_clock.tcl),
# between the threshold swaps and the routing ECO. It starts from the eco variant's files, edits the clock
# nets, and routes them with the routing ECO's routing step. Its extraction then serves the routing ECO.
CLOCK_ECO := gla_top
route_source = $(if $(filter $(1),$(CLOCK_ECO)),eco_clock,eco)
route_parasitics = $(if $(filter $(1),$(CLOCK_ECO)),../eco_clock/6_final,../base/6_final)
clock_results = $(WORK_HOME)/results/asap7/$(1)/eco_clock
clock_settings = FLOW_VARIANT=eco_clock ECO_PARASITICS=../base/6_final ECO_SOURCE=6_eco_vt ECO_EDITED=6_clock_edit \
	ECO_RESULT=6_1_fill

$(addprefix eco-clock-,$(CLOCK_ECO)): eco-clock-%: eco-%
	$(MAKE) $(call clock_results,$*)/6_final.gds

$(WORK_HOME)/results/asap7/%/eco_clock/6_final.gds: $(WORK_HOME)/results/asap7/%/eco/6_final.gds
	mkdir -p $(call clock_results,$*)
	rm -f $(call clock_results,$*)/6_clock_edit.odb $(call clock_results,$*)/6_1_fill.* $(call clock_results,$*)/6_final.*
	cp $(WORK_HOME)/results/asap7/$*/eco/6_1_fill.odb $(call clock_results,$*)/6_eco_vt.odb
	cp $(WORK_HOME)/results/asap7/$*/eco/6_1_fill.sdc $(call clock_results,$*)/6_eco_vt.sdc
	$(call orfs,$*,run RUN_SCRIPT=$(PROJECT)/flow/$*/eco_clock.tcl RUN_LOG_NAME_STEM=6_clock_edit CORNERS="WC BC" $(clock_settings))
	test -s $(call clock_results,$*)/6_clock_edit.odb
	$(call route_attempts,$*,$(clock_settings),eco_clock)
	test -s $(call clock_results,$*)/6_1_fill.odb
	$(call orfs,$*,do-6_report do-gds FLOW_VARIANT=eco_clock)
	cp $(call clock_results,$*)/6_1_fill.sdc $(call clock_results,$*)/6_final.sdc
	cp $(call results,$*)/scan_chains.txt $(call clock_results,$*)/
	test -s $(call clock_results,$*)/6_final.gds

# ROUTING ECO
# What the swaps leave (hold on a path with no slower flavour, slew on a long net, a clock pin over its
# slew limit) takes new cells and a routing of their nets, in the flow variant eco_route. The step starts from
# the eco variant's files (the eco_clock variant's at the top), because the base's finish target merges its
# GDS again on every call. The edit step also loads the typical corner, at which sign-off judges clock slew.
route_results = $(WORK_HOME)/results/asap7/$(1)/eco_route
route_settings = ECO_PARASITICS=$(call route_parasitics,$(1)) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) \
	FLOW_VARIANT=eco_route ECO_SOURCE=6_eco_vt ECO_EDITED=6_eco_edit ECO_RESULT=6_1_fill

# PORT WINDOW TRIM
# At the top, the routed result's final report and extraction are read once more by flow/eco_trim.tcl, which sets
# the last ps of the port paths' setup and hold windows by threshold swaps (no routing), and the report and GDS
# are then made from its database.
TRIM_ECO := gla_top
ECO_TRIM_MARGIN := 1
trim_settings = FLOW_VARIANT=eco_route ECO_SOURCE=6_final ECO_PARASITICS=6_final ECO_RESULT=6_1_fill \
	ECO_TRIM_MARGIN=$(ECO_TRIM_MARGIN)
trim_step = $(call orfs,$(1),do-6_report FLOW_VARIANT=eco_route) && \
	cp $(call route_results,$(1))/6_1_fill.sdc $(call route_results,$(1))/6_final.sdc && \
	$(call orfs,$(1),run RUN_SCRIPT=$(PROJECT)/flow/eco_trim.tcl RUN_LOG_NAME_STEM=$(or $(2),6_eco_trim) CORNERS="WC BC" $(trim_settings)) && \
	test -s $(call route_results,$(1))/6_1_fill.odb

# PARTITION PIN REPEATERS
# At the top, a partition pin whose slew at SS is over ECO_REPEAT_SLEW (ps), which the partitions' views do not
# judge, takes a buffer: an input pin a repeater halfway along its net's route, an output pin a buffer where the
# route leaves the partition; any other pin still over the slew limit takes a repeater too (flow/eco_repeat.tcl).
# The floor leaves room for the partition's own wire behind the pin: in flat timing of run s17's data, lane 1's
# first cell behind scan_in[0] saw 438 ps where the pin saw 312, and lane 2's behind scan_in[3] 373 ps where the
# pin saw 244. The step works on the trimmed database; the new nets are routed by the routing step, and the window
# trim then runs again on the new routing.
REPEAT_ECO := gla_top
ECO_REPEAT_SLEW := 200
ECO_REPEAT_CELL := BUFx8_ASAP7_75t_L
repeat_settings = FLOW_VARIANT=eco_route ECO_SOURCE=6_trimmed ECO_PARASITICS=6_final ECO_EDITED=6_repeat_edit \
	ECO_RESULT=6_1_fill ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_REPEAT_SLEW=$(ECO_REPEAT_SLEW) ECO_REPEAT_CELL=$(ECO_REPEAT_CELL)
repeat_step = cp $(call route_results,$(1))/6_1_fill.odb $(call route_results,$(1))/6_trimmed.odb && \
	cp $(call route_results,$(1))/6_1_fill.sdc $(call route_results,$(1))/6_trimmed.sdc && \
	$(call orfs,$(1),run RUN_SCRIPT=$(PROJECT)/flow/eco_repeat.tcl RUN_LOG_NAME_STEM=6_repeat_edit CORNERS="WC BC" $(repeat_settings)) && \
	test -s $(call route_results,$(1))/6_repeat_edit.odb && \
	rm -f $(call route_results,$(1))/6_1_fill.odb && \
	{ $(call route_attempts,$(1),$(repeat_settings),eco_route,6_repeat_route); } && \
	test -s $(call route_results,$(1))/6_1_fill.odb

# The step runs again only when its source variant's result is newer than its own.
$(addprefix eco-route-,$(LEVELS)): eco-route-%: eco-%
	$(if $(filter $*,$(CLOCK_ECO)),$(MAKE) eco-clock-$*)
	$(MAKE) $(call route_results,$*)/6_final.gds

$(WORK_HOME)/results/asap7/%/eco_route/6_final.gds: $(WORK_HOME)/results/asap7/%/$$(call route_source,$$*)/6_final.gds
	mkdir -p $(call route_results,$*)
	rm -f $(call route_results,$*)/6_eco_edit.odb $(call route_results,$*)/6_repeat_edit.odb $(call route_results,$*)/6_trimmed.* \
		$(call route_results,$*)/6_1_fill.* $(call route_results,$*)/6_final.*
	cp $(WORK_HOME)/results/asap7/$*/$(call route_source,$*)/6_1_fill.odb $(call route_results,$*)/6_eco_vt.odb
	cp $(WORK_HOME)/results/asap7/$*/$(call route_source,$*)/6_1_fill.sdc $(call route_results,$*)/6_eco_vt.sdc
	$(call orfs,$*,run RUN_SCRIPT=$(PROJECT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_edit ECO_STEP=edit CORNERS="WC BC TC" $(call route_settings,$*))
	test -s $(call route_results,$*)/6_1_fill.odb || { $(call route_attempts,$*,$(call route_settings,$*),eco_route); }
	test -s $(call route_results,$*)/6_1_fill.odb
	$(if $(filter $*,$(TRIM_ECO)),$(call trim_step,$*))
	$(if $(filter $*,$(REPEAT_ECO)),$(call repeat_step,$*) && $(call trim_step,$*,6_repeat_trim))
	$(call orfs,$*,do-6_report do-gds FLOW_VARIANT=eco_route)
	cp $(call route_results,$*)/6_1_fill.sdc $(call route_results,$*)/6_final.sdc
	cp $(call results,$*)/scan_chains.txt $(call route_results,$*)/
	test -s $(call route_results,$*)/6_final.gds

# The threshold-swap and clock ECO results are sources of the routing ECO, reached by a chain of pattern rules,
# which makes them intermediate files: make would delete them once the routing ECO is done, or when it is stopped,
# and build them again on its next call.
.PRECIOUS: $(WORK_HOME)/results/asap7/%/eco/6_final.gds $(WORK_HOME)/results/asap7/%/eco_clock/6_final.gds

.PHONY: $(addprefix eco-,$(LEVELS)) $(addprefix eco-clock-,$(CLOCK_ECO)) $(addprefix eco-route-,$(LEVELS))

# HAND-OFF VIEWS
# Every level is handed off from its routed ECO result: GDS, netlist, SPEF, abstract, Liberty at each corner,
# and its constraints in each mode as sign-off reads them.
HANDOFF := build/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := WC TC BC

# The top's views are written by the partitions' views rule, one session a corner.

views-gla_top: eco-route-gla_top
	$(MAKE) $(call signed,gla_top)/views.stamp VIEW_SOURCE=6_final

# RESOLVED CONSTRAINTS
# Each mode's SDC is read in one session for each corner, on the final database and its extraction, and is
# written out with the reference pin of each port budget named (flow/resolve_sdc.tcl). at_mean_arrival picks
# that register at each corner on its own, and the gate's picks differed at all three, so each mode has one
# file a corner.
resolved_sdc = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).sdc))
stamp_level = $(firstword $(subst /, ,$(1)))

$(addprefix sdc-,$(LEVELS)): sdc-%: eco-route-%
	$(MAKE) $(call signed,$*)/sdc.stamp

$(WORK_HOME)/results/asap7/%/sdc.stamp: $(WORK_HOME)/results/asap7/%/6_final.odb $(WORK_HOME)/results/asap7/%/6_final.spef \
		$$(foreach mode,$(HANDOFF_MODES),constraints/$$(call stamp_level,$$*)_$$(mode).sdc) flow/resolve_sdc.tcl
	cd $(@D) && rm -f $(call resolved_sdc,$(call stamp_level,$*))
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		$(call orfs,$(call stamp_level,$*),run RUN_SCRIPT=$(PROJECT)/flow/resolve_sdc.tcl RUN_LOG_NAME_STEM=sdc_$${mode}_$$corner SDC_MODE=$$mode CORNERS=$$corner FLOW_VARIANT=$(lastword $(subst /, ,$*))) || exit 1; \
	done; done
	cd $(@D) && for file in $(call resolved_sdc,$(call stamp_level,$*)); do test -s $$file || exit 1; done
	touch $@

# HAND-OFF
level_views = $(call view_files,$(1)) $(call resolved_sdc,$(1))
handoff_files = $(foreach level,$(1),$(addprefix $(level),.gds .v .spef) $(call level_views,$(level)))

handoff: $(addprefix eco-route-,$(LEVELS)) $(addprefix views-,$(LEVELS)) $(addprefix sdc-,$(LEVELS))
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	$(foreach level,$(LEVELS),$(foreach kind,gds v spef,cp $(call signed,$(level))/6_final.$(kind) $(HANDOFF)/$(level).$(kind) && ) \
		cp $(addprefix $(call signed,$(level))/,$(call level_views,$(level))) $(HANDOFF)/ && ) true
	$(MAKE) handoff-check

# Every view must be there and hold something, and no constraint file may still source the sign-off command's
# procedures or call them. HANDOFF_LEVELS names the levels whose views are looked for.
HANDOFF_LEVELS = $(LEVELS)

handoff-check:
	@cd $(HANDOFF) && status=0; \
	for file in $(call handoff_files,$(HANDOFF_LEVELS)); do \
		test -s $$file || { echo "HANDOFF FAIL: $$file is missing or empty"; status=1; }; \
	done; \
	for file in *.sdc; do \
		if grep -nE 'sdc\.tcl|at_mean_arrival|mean_clock_arrival|clock_arrival::' $$file; then echo "HANDOFF FAIL: $$file is not resolved"; status=1; fi; \
	done; \
	test $$status = 0 && echo "handoff: $(words $(call handoff_files,$(HANDOFF_LEVELS))) files in $(HANDOFF)"; \
	exit $$status

# The check must refuse each broken copy of the hand-off: an empty Liberty view, a missing abstract, and
# constraints that source the sign-off command's procedures or call one. The copies link to the hand-off's files.
HANDOFF_SELFTEST := build/handoff-selftest
selftest_level = $(lastword $(HANDOFF_LEVELS))
handoff_refused = rm -rf $(HANDOFF_SELFTEST)/$(1) && mkdir -p $(HANDOFF_SELFTEST)/$(1) && \
	cp -s $(abspath $(HANDOFF))/* $(HANDOFF_SELFTEST)/$(1)/ && cd $(HANDOFF_SELFTEST)/$(1) && $(2) && cd $(PROJECT) && \
	! $(MAKE) --no-print-directory handoff-check HANDOFF=$(HANDOFF_SELFTEST)/$(1) > $(HANDOFF_SELFTEST)/$(1).log 2>&1 && \
	grep -H "HANDOFF FAIL: $(3)" $(HANDOFF_SELFTEST)/$(1).log

handoff-selftest:
	$(call handoff_refused,empty,rm $(selftest_level)_BC.lib && touch $(selftest_level)_BC.lib,$(selftest_level)_BC.lib is missing or empty)
	$(call handoff_refused,missing,rm $(selftest_level).lef,$(selftest_level).lef is missing or empty)
	$(call handoff_refused,source,{ grep -h -m1 '^source' $(PROJECT)/constraints/$(selftest_level)_func.sdc && cat $(selftest_level)_func_WC.sdc; } > resolved.tmp && \
		rm $(selftest_level)_func_WC.sdc && mv resolved.tmp $(selftest_level)_func_WC.sdc,$(selftest_level)_func_WC.sdc is not resolved)
	$(call handoff_refused,call,{ echo 'set outside [at_mean_arrival clk]' && cat $(selftest_level)_shift_BC.sdc; } > resolved.tmp && \
		rm $(selftest_level)_shift_BC.sdc && mv resolved.tmp $(selftest_level)_shift_BC.sdc,$(selftest_level)_shift_BC.sdc is not resolved)

.PHONY: views-gla_top $(addprefix sdc-,$(LEVELS)) handoff-check handoff-selftest

.PHONY: $(addprefix scan-,$(LEVELS)) scan-selftest signoff handoff

# CONTINUOUS INTEGRATION
ci:
	signoff lock
	signoff run signoff/gla_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-gla_top -j 8
	signoff run signoff/gla_lane.toml --only lock,design --out build/signoff/ci-gla_lane
	signoff run signoff/gla_gate.toml --only lock,design --out build/signoff/ci-gla_gate
	$(MAKE) xcheck xcheck-selftest
	$(MAKE) ci-place
	$(MAKE) early-gla_lane early-gla_gate early-gla_top
	@echo "ci: every step passed"

.PHONY: early-gla_lane early-gla_gate early-gla_top xcheck xcheck-selftest ci

# FLAT TIMING
# Every level's final netlist and extracted parasitics come from its own sign-off run. The stitch joins each net
# that crosses a partition's edge into one *D_NET of the top's SPEF and writes every copy's partition SPEF without
# those nets. The copies read theirs under their instance paths, and each corner and mode is timed in a session of
# its own.
FLAT_RUNS := build/signoff
FLAT_OUT := build/flat
FLAT_CASES := slow-func slow-shift fast-func fast-shift
FLAT_STITCHED := $(FLAT_OUT)/stitched/$(notdir $(FLAT_RUNS))
flat_corner_slow := SS
flat_corner_fast := FF
flat_case = STAGE=$(1) CORNER=$(word 1,$(subst -, ,$(2))) MODE=$(word 2,$(subst -, ,$(2)))
flat_spef = $(FLAT_RUNS)/$(1)/parasitics/$(2).spef
flat_stitch = python3 scripts/stitch_spef.py --top gla_top=$(1) --partition gla_lane=$(2) --partition gla_gate=$(3) --out $(4)

$(FLAT_STITCHED)/%/spefs.txt: $(foreach level,$(LEVELS),$(call flat_spef,$(level),%)) scripts/stitch_spef.py
	$(call flat_stitch,$(call flat_spef,gla_top,$*),$(call flat_spef,gla_lane,$*),$(call flat_spef,gla_gate,$*),$(@D))

flat-timing-slow-func flat-timing-slow-shift: $(FLAT_STITCHED)/SS/spefs.txt
flat-timing-fast-func flat-timing-fast-shift: $(FLAT_STITCHED)/FF/spefs.txt

$(addprefix flat-timing-,$(FLAT_CASES)): flat-timing-%:
	$(call flat_case,final,$*) \
	NETLISTS="$(foreach level,$(LEVELS),$(FLAT_RUNS)/$(level)/layout/final.v)" \
	SPEFS="$$(cat $(FLAT_STITCHED)/$(flat_corner_$(word 1,$(subst -, ,$*)))/spefs.txt)" \
	sta -no_init -exit scripts/flat_timing.tcl

flat-timing:
	status=0; for case in $(FLAT_CASES); do $(MAKE) --no-print-directory flat-timing-$$case || status=1; done; exit $$status

# The stitch must refuse each broken copy of its inputs: the gate's capacitance in fF, a gate pin of the top
# renamed, and the gate's first port net left out.
FLAT_SELFTEST := $(FLAT_OUT)/selftest
flat_refused = ! $(call flat_stitch,$(1),$(call flat_spef,gla_lane,SS),$(2),$(FLAT_SELFTEST)/out) > $(FLAT_SELFTEST)/$(3).log && \
	grep -H "SPEF STITCH FAIL: .*$(4)" $(FLAT_SELFTEST)/$(3).log

flat-stitch-selftest:
	mkdir -p $(FLAT_SELFTEST)
	sed '/^\*C_UNIT/s/PF/FF/' $(call flat_spef,gla_gate,SS) > $(FLAT_SELFTEST)/gate_units.spef
	sed -E '0,/^(\*I [^ ]+:)([^ ]+)( .* \*D gla_gate)$$/s//\1\2_renamed\3/' $(call flat_spef,gla_top,SS) > $(FLAT_SELFTEST)/top_pin.spef
	awk '/^\*D_NET/ { block = ""; held = 1 } \
		held { block = block $$0 "\n"; if (/^\*P / && !dropped) dropped = skip = 1; if (/^\*END/) { if (!skip) printf "%s", block; held = skip = 0 }; next } \
		{ print }' $(call flat_spef,gla_gate,SS) > $(FLAT_SELFTEST)/gate_net.spef
	$(call flat_refused,$(call flat_spef,gla_top,SS),$(FLAT_SELFTEST)/gate_units.spef,units,mismatched units)
	$(call flat_refused,$(FLAT_SELFTEST)/top_pin.spef,$(call flat_spef,gla_gate,SS),pin,unknown pin)
	$(call flat_refused,$(call flat_spef,gla_top,SS),$(FLAT_SELFTEST)/gate_net.spef,net,no \*D_NET)

# An estimate before routing, from the placed databases with wires estimated from placement and ideal clocks.
FLAT_PLACED_gla_lane := $(call results,gla_lane)/3_place.odb
FLAT_PLACED_gla_gate := $(call results,gla_gate)/3_place.odb
FLAT_PLACED_gla_top := $(call results,gla_top)/3_place.odb
# One Liberty file gives the session its units. The estimate needs no cell timing.
FLAT_UNITS_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

$(addprefix flat-export-,$(LEVELS)): flat-export-%:
	mkdir -p $(FLAT_OUT)
	rm -f $(FLAT_OUT)/$*_placed.v $(FLAT_OUT)/$*_placed.spef
	printf '%s\n' "read_liberty $(FLAT_UNITS_LIB)" "read_db $(FLAT_PLACED_$*)" "source $(FLOW_HOME)/platforms/asap7/setRC.tcl" \
		"estimate_parasitics -placement -spef_file $(FLAT_OUT)/$*_placed.spef" \
		"write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(FLAT_OUT)/$*_placed.v" | openroad -no_init -no_splash > $(FLAT_OUT)/$*_export.log 2>&1
	test -s $(FLAT_OUT)/$*_placed.v && test -s $(FLAT_OUT)/$*_placed.spef

$(addprefix flat-placed-,$(FLAT_CASES)): flat-placed-%:
	$(call flat_case,placed,$*) \
	NETLISTS="$(foreach level,$(LEVELS),$(FLAT_OUT)/$(level)_placed.v)" \
	SPEFS="$(foreach level,$(LEVELS),$(level)=$(FLAT_OUT)/$(level)_placed.spef)" \
	sta -no_init -exit scripts/flat_timing.tcl

flat-timing-placed: $(addprefix flat-export-,$(LEVELS))
	status=0; for case in $(FLAT_CASES); do $(MAKE) --no-print-directory flat-placed-$$case || status=1; done; exit $$status

.PHONY: flat-timing flat-timing-placed $(addprefix flat-timing-,$(FLAT_CASES)) $(addprefix flat-placed-,$(FLAT_CASES)) \
	$(addprefix flat-export-,$(LEVELS)) flat-stitch-selftest
