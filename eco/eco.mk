# CROSSTALK ECO
# bdu_si and bdu_narrow_si are the released revisions after the crosstalk ECO. The RTL and the flow
# stay as released, so that make rebuilds the released databases; eco/crosstalk.tcl then works on a
# copy of each released final database and writes build/flow/REVISION/final/. The crosstalk check's
# figures of the released database (scripts/checks.mk) choose the nets that the ECO treats.
eco_base = $(patsubst %_si,%,$(1))

# THE ECO
# $(call eco_rules,revision)
define eco_rules
$(CROSSTALK)/$(call eco_base,$(1))/candidates.txt: $(CROSSTALK)/$(call eco_base,$(1))/figures.json $(call crosstalk_config,$(1))
	python3 scripts/crosstalk.py candidates --config $(call crosstalk_config,$(1)) \
	    --figures $(CROSSTALK)/$(call eco_base,$(1))/figures.json --out $$@

# The released revision's worst hold slack at sign-off, from the committed record.
$(BUILD)/flow/$(1)/released_hold.txt: FORCE
	@mkdir -p $$(@D)
	@grep '^$(call eco_base,$(1)),hold_slack_ns,' runs/signoff.csv | cut -d, -f3 > $$@.new \
	    && test -s $$@.new || { echo "runs/signoff.csv gives no hold_slack_ns of $(call eco_base,$(1))"; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/flow/$(1)/eco.hash: $(BUILD)/flow/$(call eco_base,$(1))/final/$(TOP).odb $(CROSSTALK)/$(call eco_base,$(1))/candidates.txt \
    $(BUILD)/flow/$(1)/released_hold.txt FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) eco/crosstalk.tcl tools/eco.tcl $(call backend_inputs,$(call eco_base,$(1))))

$(BUILD)/flow/$(1)/final/$(TOP).odb $(BUILD)/flow/$(1)/final/$(TOP).def $(BUILD)/flow/$(1)/final/$(TOP).v &: $(BUILD)/flow/$(1)/eco.hash
	@echo "$(1): crosstalk ECO on the final database of $(call eco_base,$(1))"
	@ECO_START=$(BUILD)/flow/$(call eco_base,$(1))/final/$(TOP).odb ECO_NETS=$(CROSSTALK)/$(call eco_base,$(1))/candidates.txt \
	    ECO_RELEASED_HOLD=$(BUILD)/flow/$(1)/released_hold.txt \
	    $$(call run_layout,$(1),eco/crosstalk.tcl,$(BUILD)/flow/$(1)/eco.log)

$(BUILD)/flow/$(1)/final/gds.hash: $(BUILD)/flow/$(1)/final/$(TOP).odb FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/lib/common.tcl tools/layout.tcl flow/lib/gds.tcl $(call backend_inputs,$(call eco_base,$(1))))

$(BUILD)/flow/$(1)/final/$(TOP).gds: $(BUILD)/flow/$(1)/final/gds.hash
	@echo "$(1): gds"
	@$$(call run_layout,$(1),flow/lib/gds.tcl,$(BUILD)/flow/$(1)/final/gds.log)
endef

$(foreach block,$(ECO_BLOCKS),$(eval $(call eco_rules,$(block))))

.PHONY: eco

eco: $(foreach block,$(ECO_BLOCKS),$(BUILD)/flow/$(block)/final/$(TOP).gds)

# EQUIVALENCE OF THE ECO NETLISTS
# Each ECO netlist against the released final netlist of its revision.
define eco_equivalence_rule
eq_eco_$(1): $(BUILD)/flow/$(1)/final/$(TOP).v $(BUILD)/flow/$(call eco_base,$(1))/final/$(TOP).v
	$$(call run_netlist_equivalence,$(1),$(BUILD)/flow/$(call eco_base,$(1))/final/$(TOP).functional.v,$(BUILD)/flow/$(1)/final/$(TOP).functional.v)
endef
$(foreach block,$(ECO_BLOCKS),$(eval $(call eco_equivalence_rule,$(block))))

.PHONY: eq-eco $(addprefix eq_eco_,$(ECO_BLOCKS))
eq-eco: $(addprefix eq_eco_,$(ECO_BLOCKS))

# FLOORPLAN CHECK OF THE ECO REVISIONS
# The ECO changes neither the floorplan nor the placement stages, and sign-off's frozen check holds
# its final layout to the released one's outline, pins, placement and logic. The check reads the
# released stage layouts under the ECO revision's name; its chain tracing follows placed netlists,
# not final ones with hold buffers on the scan paths.
ECO_FLOORPLAN := $(BUILD)/checks/floorplan

define eco_floorplan_rule
$(ECO_FLOORPLAN)/$(1)/6_detail.def: $(BUILD)/flow/$(1)/final/$(TOP).def place
	@mkdir -p $(ECO_FLOORPLAN)/$(1)
	@for stage in 3_grid 4_global 6_detail; do \
	    ln -sfn $(abspath $(BUILD)/flow/$(call eco_base,$(1)))/$$$$stage.def $(ECO_FLOORPLAN)/$(1)/$$$$stage.def; \
	done
endef
$(foreach block,$(ECO_BLOCKS),$(eval $(call eco_floorplan_rule,$(block))))

.PHONY: eco-floorplan-check
eco-floorplan-check: $(foreach block,$(ECO_BLOCKS),$(ECO_FLOORPLAN)/$(block)/6_detail.def)
	python3 scripts/check_floorplan.py $(foreach block,$(ECO_BLOCKS),$(ECO_FLOORPLAN)/$(block))

# ABSTRACTS OF THE ECO REVISIONS
# The two ECO revisions against each other as the released ones are compared, and each against its
# released revision, where every pin must be unchanged.
.PHONY: eco-compare-abstracts
eco-compare-abstracts: $(foreach block,$(BLOCKS) $(ECO_BLOCKS),$(HANDOFF)/$(block)/$(TOP).lef)
	python3 scripts/compare_abstracts.py --blocks $(BLOCKS) $(foreach block,$(ECO_BLOCKS),$(HANDOFF)/$(block)/$(TOP).lef)
	$(foreach block,$(ECO_BLOCKS),python3 scripts/compare_abstracts.py --blocks $(call eco_base,$(block)) $(call eco_base,$(block)) \
	    $(HANDOFF)/$(call eco_base,$(block))/$(TOP).lef $(HANDOFF)/$(block)/$(TOP).lef &&) true

# ROUTED PICTURE OF THE DELIVERED FULL REVISION
$(BUILD)/flow/bdu_si/routed.png: $(BUILD)/flow/bdu_si/final/$(TOP).def flow/lib/routed_picture.tcl
	@$(call run_picture,bdu_si,flow/lib/routed_picture.tcl,$(BUILD)/flow/bdu_si/routed_picture.log)

.PHONY: eco-routed-picture
eco-routed-picture: $(BUILD)/flow/bdu_si/routed.png
	python3 flow/lib/shrink_png.py $< doc/bdu_si_routed.png
