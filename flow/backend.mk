# STAGES BEHIND PLACEMENT
# Clock tree, routing, the ECO round on the routed database and the finish, each reading the stage
# before it and writing NAME.odb with NAME.def beside it, as the placement stages do. A stage reruns
# when the content of its inputs changes: its scripts, the block's settings, the constraints, the
# stage before it and the tool versions.
BACKEND_STAGES := 8_cts 9_route 10_eco 11_finish
BACKEND_LIBRARY := flow/lib/common.tcl tools/layout.tcl flow/lib/backend.tcl
backend_script_8_cts := flow/lib/cts.tcl
backend_script_9_route := flow/lib/route.tcl
backend_script_10_eco := flow/lib/eco.tcl
backend_script_11_finish := flow/lib/finish.tcl
backend_before_8_cts := 6_detail
backend_before_9_route := 8_cts
backend_before_10_eco := 9_route
backend_before_11_finish := 10_eco

# The ECO stage also reads the reset and test-control nets of the routed database that come near the
# crosstalk budget (scripts/checks.mk, routed database).
backend_extra_10_eco = $(BUILD)/checks/crosstalk/$(1)_route/candidates.txt $(call block_eco,$(1))
backend_env_10_eco = FLOW_CROSSTALK_NETS=$(BUILD)/checks/crosstalk/$(1)_route/candidates.txt

# $(call backend_inputs,block)
backend_inputs = $(BACKEND_LIBRARY) $(call block_settings,$(1)) $(FUNC_SDC) constraints/bdu_shift.sdc

# $(call backend_stage_rules,block,stage)
define backend_stage_rules
$(BUILD)/flow/$(1)/$(2).hash: $(BUILD)/flow/$(1)/$(backend_before_$(2)).odb $(call backend_extra_$(2),$(1)) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $(backend_script_$(2)) $(call backend_inputs,$(1)))

$(BUILD)/flow/$(1)/$(2).odb: $(BUILD)/flow/$(1)/$(2).hash
	@echo "$(1): $(2)"
	@$(call backend_env_$(2),$(1)) $$(call run_layout,$(1),$(backend_script_$(2)),$(BUILD)/flow/$(1)/$(2).log)
endef

# $(call final_rules,block)
# The finish writes the block's final database, DEF and netlist beside its stage database.
define final_rules
$(BUILD)/flow/$(1)/final/$(TOP).odb $(BUILD)/flow/$(1)/final/$(TOP).def $(BUILD)/flow/$(1)/final/$(TOP).v: $(BUILD)/flow/$(1)/11_finish.odb
	@test -f $$@ || { echo "$$@ was not written by the finish"; exit 1; }

$(BUILD)/flow/$(1)/final/gds.hash: $(BUILD)/flow/$(1)/final/$(TOP).odb FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/lib/common.tcl tools/layout.tcl flow/lib/gds.tcl $(call block_settings,$(1)))

$(BUILD)/flow/$(1)/final/$(TOP).gds: $(BUILD)/flow/$(1)/final/gds.hash
	@echo "$(1): gds"
	@$$(call run_layout,$(1),flow/lib/gds.tcl,$(BUILD)/flow/$(1)/final/gds.log)
endef

$(foreach block,$(BLOCKS),$(foreach stage,$(BACKEND_STAGES),$(eval $(call backend_stage_rules,$(block),$(stage)))))
$(foreach block,$(BLOCKS),$(eval $(call final_rules,$(block))))

.PHONY: cts detailed-route final gds signoff-files routed-picture floorplan-picture

cts: $(foreach block,$(BLOCKS),$(BUILD)/flow/$(block)/8_cts.odb)
detailed-route: $(foreach block,$(BLOCKS),$(BUILD)/flow/$(block)/9_route.odb)
final: $(foreach block,$(BLOCKS),$(BUILD)/flow/$(block)/final/$(TOP).def)
gds: $(foreach block,$(BLOCKS),$(BUILD)/flow/$(block)/final/$(TOP).gds)

# The files that signoff/NAME.toml names under [files].
signoff-files: final gds

# ROUTED PICTURE
$(BUILD)/flow/bdu/routed.png: $(BUILD)/flow/bdu/final/$(TOP).def flow/lib/routed_picture.tcl
	@$(call run_picture,bdu,flow/lib/routed_picture.tcl,$(BUILD)/flow/bdu/routed_picture.log)

routed-picture: $(BUILD)/flow/bdu/routed.png
	python3 flow/lib/shrink_png.py $< doc/bdu_routed.png

# FLOORPLAN PICTURE
# Strips, channels, gutter and fences of the placed block, drawn from its DEF with the klayout module.
floorplan-picture: $(BUILD)/flow/bdu/6_detail.def scripts/floorplan_picture.py
	$(or $(PYTHON_EXE),python3) scripts/floorplan_picture.py $< doc/bdu_floorplan.png \
	    --lef $(PLATFORM)/lef/sg13g2_stdcell.lef --lef $(PLATFORM)/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef
