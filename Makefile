TOP := bdu
BLOCKS := bdu bdu_narrow
BUILD := build
SYNTH_DIR := $(BUILD)/flow/$(TOP)/synth
# Every tool run takes the same fixed thread count, so that runs repeat.
THREADS := 8
# Parameter overrides for synthesis, as NAME=VALUE words; empty keeps the RTL's defaults.
PARAMETERS :=

PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_LIB := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIB := $(PLATFORM)/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
FUNC_SDC := constraints/bdu_func.sdc

# The integrator's file list, else every RTL file with the package first.
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/bdu_pkg.sv $(filter-out rtl/bdu_pkg.sv,$(wildcard rtl/*.sv))
endif

include tools/tools.mk

# A block's settings, which every layout stage reads, and its ECO file, which only the ECO stage reads.
block_settings = $(filter-out %/eco.tcl,$(wildcard flow/$(1)/*.tcl) $(wildcard flow/bdu/*.tcl))
block_eco = $(wildcard flow/$(1)/eco.tcl flow/bdu/eco.tcl)

.PHONY: all synth floorplan place route flow picture check_floorplan eq $(foreach block,$(BLOCKS),eq_$(block)) eq-final $(foreach block,$(BLOCKS),eq_final_$(block)) early ci FORCE
.DELETE_ON_ERROR:

all: route

# CONTENT STAMPS
# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so a stage
# reruns on a change of content, never of dates alone.
# $(call stamp,inputs)
define stamp
@mkdir -p $(@D)
@{ echo "$(TOOL_VERSIONS) $(PARAMETERS) $(THREADS)"; sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
$(SYNTH_DIR)/inputs.hash: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(FUNC_SDC))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.hash
	@mkdir -p $(SYNTH_DIR)
	@$(run_synthesis)
	@cat $(SYNTH_DIR)/summary.txt

synth: $(SYNTH_DIR)/$(TOP).v

# LAYOUT STAGES
# Each stage reads the one before and writes NAME.odb with NAME.def beside it.
STAGES := 1_floorplan 2_scan 3_grid 4_global 5_stitch 6_detail 7_route
script_1_floorplan := flow/lib/floorplan.tcl
script_2_scan := flow/lib/scan_swap.tcl
script_3_grid := flow/lib/grid.tcl
script_4_global := flow/lib/place_global.tcl
script_5_stitch := flow/lib/scan_stitch.tcl
script_6_detail := flow/lib/place_detail.tcl
script_7_route := flow/lib/route_global.tcl
before_1_floorplan := $(SYNTH_DIR)/$(TOP).v
before_2_scan := 1_floorplan
before_3_grid := 2_scan
before_4_global := 3_grid
before_5_stitch := 4_global
before_6_detail := 5_stitch
before_7_route := 6_detail

# $(call stage_rules,block,stage)
define stage_rules
$(BUILD)/flow/$(1)/$(2).hash: $(if $(filter 1_floorplan,$(2)),$(before_1_floorplan),$(BUILD)/flow/$(1)/$(before_$(2)).odb) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/lib/common.tcl tools/layout.tcl $(script_$(2)) $(call block_settings,$(1)) $(FUNC_SDC))

$(BUILD)/flow/$(1)/$(2).odb: $(BUILD)/flow/$(1)/$(2).hash
	@echo "$(1): $(2)"
	@$$(call run_layout,$(1),$(script_$(2)),$(BUILD)/flow/$(1)/$(2).log)
endef
$(foreach block,$(BLOCKS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(block),$(stage)))))

floorplan: $(foreach block,$(BLOCKS),$(BUILD)/flow/$(block)/3_grid.odb)
place: $(foreach block,$(BLOCKS),$(BUILD)/flow/$(block)/6_detail.odb)
route: $(foreach block,$(BLOCKS),$(BUILD)/flow/$(block)/7_route.odb)
flow: route

# PICTURE
# The picture of the placed block for the README, drawn large and halved.
$(BUILD)/flow/bdu/placed.png: $(BUILD)/flow/bdu/6_detail.odb flow/lib/picture.tcl
	@$(call run_picture,bdu,flow/lib/picture.tcl,$(BUILD)/flow/bdu/picture.log)

picture: $(BUILD)/flow/bdu/placed.png
	python3 flow/lib/shrink_png.py $< doc/bdu_placed.png

# CHECKS
check_floorplan: place
	python3 scripts/check_floorplan.py $(foreach block,$(BLOCKS),$(BUILD)/flow/$(block))

eq: $(foreach block,$(BLOCKS),eq_$(block))

define equivalence_rule
eq_$(1): place
	$$(call run_equivalence,$(1),$(BUILD)/flow/$(1)/6_detail.functional.v)
endef
$(foreach block,$(BLOCKS),$(eval $(call equivalence_rule,$(block))))

# The final netlists, routed with their clock gate copies and trees, against the RTL in two steps:
# the placed netlist against the RTL, and the final netlist against the placed one.
eq-final: $(foreach block,$(BLOCKS),eq_final_$(block))

define final_equivalence_rule
eq_final_$(1): $(BUILD)/flow/$(1)/final/$(TOP).v eq_$(1)
	$$(call run_netlist_equivalence,$(1)_final,$(BUILD)/flow/$(1)/6_detail.functional.v,$(BUILD)/flow/$(1)/final/$(TOP).functional.v)
endef
$(foreach block,$(BLOCKS),$(eval $(call final_equivalence_rule,$(block))))

early: place
	$(foreach block,$(BLOCKS),signoff run signoff/$(block).toml --early $(BUILD)/flow/$(block)/6_detail.def &&) true

# CI
# The register-transfer checks with the bench's figures, mutants and coverage, the flow through
# stitched detailed placement in both outlines, the equivalence of its netlist, the early sign-off of
# both, the floorplan check, the comparison of the two outlines' pins, the self-test on a faulty
# SRAM model, the runs at sample counts past 2^24 and across their wrap, and the unit proof of a
# mutant that no run can catch (a few seconds each). The mutants take most of the time: 21 minutes
# at four cores. The goals stay with the whole sign-off run: since the limits carry the outline's
# die area as a goal, a run without a layout measures no figure for it and fails the check.
CI_CORES := 8
ci:
	signoff run signoff/bdu.toml --only lock,design,bench,mutants,coverage -j $(CI_CORES)
	$(MAKE) place
	$(MAKE) eq
	$(MAKE) early
	$(MAKE) check_floorplan
	$(MAKE) compare-placed-pins
	$(MAKE) mbist-fault-check
	$(MAKE) count-check
	$(MAKE) mutant-proof

# BACK END AND NETLIST CHECKS
include flow/backend.mk
include flow/handoff.mk
include scripts/checks.mk

# MODEL CHECKING
# The sample buffer's Murphi models, outside CI.
.PHONY: model signoff
model:
	model/murphi/run

# SIGN-OFF
# Every level from the checkout to GDS, then the sign-off command on both revisions with --record
# and, beside them, the project's own netlist, floorplan, insertion delay, overflow and crosstalk
# checks, the equivalence of the final netlists, and the hand-off views with their checks, which
# only read the final layouts. Every part runs even when one before it fails, and the target fails
# if any did. The release run ('make release') is another whole run with the release bars, which
# compares its figures with the record that this one wrote and committed; the sign-off command
# refuses --release and --record in one run.
SIGNOFF_WAVES := "$(BLOCKS)"
SIGNOFF_CORES := 6
PROJECT_CHECKS := check_floorplan scan-check x-check mbist-fault-check count-check mutant-proof insertion-check overflow-check \
    crosstalk-check eq-final handoff
# $(call signoff_all,options)
define signoff_all
$(MAKE) gds
status=0; \
$(MAKE) -k $(PROJECT_CHECKS) > $(BUILD)/project_checks.log 2>&1 & checks=$$!; \
for wave in $(SIGNOFF_WAVES); do \
    pids=""; \
    for level in $$wave; do \
        signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) $(1) > $(BUILD)/signoff_$$level.log 2>&1 & \
        pids="$$pids $$!"; \
    done; \
    for pid in $$pids; do wait $$pid || status=1; done; \
done; \
wait $$checks || { status=1; echo "project checks failed:"; grep -E '^(FAIL|make.*Error)' $(BUILD)/project_checks.log; }; \
for level in $(BLOCKS); do tail -40 $(BUILD)/signoff_$$level.log; done; \
exit $$status
endef

.PHONY: release
signoff:
	$(call signoff_all,--record)

release:
	$(call signoff_all,--release)
