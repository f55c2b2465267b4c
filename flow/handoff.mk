# HAND-OFF VIEWS
# The files that chip integration takes for each revision, written from the routed database in
# final/ into build/handoff/BLOCK/. These rules read final/ as it stands and name no layout stage,
# so a build that holds only final/ is enough and no layout reruns here. make gds writes final/.
HANDOFF := $(BUILD)/handoff
VIEW_CORNERS := slow typ fast
CORNER_VIEWS = $(TOP)_$(1).lib $(TOP).$(1).spef
HANDOFF_FILES := $(TOP).gds $(TOP).lef $(TOP).v $(TOP)_func.sdc $(TOP)_shift.sdc \
    $(foreach corner,$(VIEW_CORNERS),$(call CORNER_VIEWS,$(corner)))

# The slow session also writes the views that do not depend on the corner.
views_written_at_slow := $(TOP).lef $(TOP).v $(TOP)_func.sdc $(TOP)_shift.sdc

# $(call final_file,block,name)
final_file = $(BUILD)/flow/$(1)/final/$(2)

# $(call require_final,block)
define require_final
test -f $(call final_file,$(1),$(TOP).odb) || { echo "$(call final_file,$(1),$(TOP).odb) is missing; make gds builds it"; exit 1; }
endef

# $(call corner_view_rules,block,corner)
# Each corner's timing model and parasitics come from a session of its own.
define corner_view_rules
$(HANDOFF)/$(1)/work/$(2).hash: FORCE
	@$(call require_final,$(1))
	$$(call stamp,$(call final_file,$(1),$(TOP).odb) flow/lib/views.tcl $(call backend_inputs,$(1)))

$(addprefix $(HANDOFF)/$(1)/,$(call CORNER_VIEWS,$(2)) $(if $(filter slow,$(2)),$(views_written_at_slow))) &: $(HANDOFF)/$(1)/work/$(2).hash
	@echo "$(1): views at $(2)"
	@FLOW_CORNER=$(2) FLOW_VIEWS=$(HANDOFF)/$(1) FLOW_WORK=$(HANDOFF)/$(1)/work \
	    $$(call run_layout,$(1),flow/lib/views.tcl,$(HANDOFF)/$(1)/work/$(2).log)

$(HANDOFF)/$(1)/work/ports.$(2).json: $(HANDOFF)/$(1)/$(TOP)_$(2).lib scripts/port_timing.tcl
	@echo "$(1): port timing at $(2)"
	@FLOW_CORNER=$(2) FLOW_VIEWS=$(HANDOFF)/$(1) FLOW_WORK=$(HANDOFF)/$(1)/work \
	    $$(call run_layout,$(1),scripts/port_timing.tcl,$(HANDOFF)/$(1)/work/ports.$(2).log)
endef

# $(call handoff_rules,block)
# The GDS is taken from final/ only when its stamp names the database that stands there now.
define handoff_rules
$(HANDOFF)/$(1)/work/gds.hash: FORCE
	@$(call require_final,$(1))
	$$(call stamp,$(call final_file,$(1),$(TOP).gds) $(call final_file,$(1),gds.hash))

$(HANDOFF)/$(1)/$(TOP).gds: $(HANDOFF)/$(1)/work/gds.hash
	@grep -q "^$$$$(sha256sum < $(call final_file,$(1),$(TOP).odb) | cut -c1-64) " $(call final_file,$(1),gds.hash) \
	    || { echo "$(call final_file,$(1),$(TOP).gds) was not streamed from the database beside it; make gds streams it"; exit 1; }
	cp $(call final_file,$(1),$(TOP).gds) $$@

$(HANDOFF)/$(1)/manifest.txt: $(addprefix $(HANDOFF)/$(1)/,$(HANDOFF_FILES)) FORCE
	@{ echo "# revision $(1)"; \
	   echo "# commit $$$$(git rev-parse HEAD)$$$$(test -z "$$$$(git status --porcelain --untracked-files=no)" || echo ' with local changes')"; \
	   cd $(HANDOFF)/$(1) && sha256sum $(HANDOFF_FILES); } > $$@.new
	@mv $$@.new $$@
	@echo "$(1): hand-off views and $$@"

liberty-check-$(1): $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(1)/work/ports.$(corner).json)
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	    python3 scripts/check_liberty.py $(HANDOFF)/$(1)/$(TOP)_$$$$corner.lib $(HANDOFF)/$(1)/work/ports.$$$$corner.json \
	        > $(HANDOFF)/$(1)/work/liberty_check.$$$$corner.txt || status=1; \
	    sed "s/^/$(1) $$$$corner: /" $(HANDOFF)/$(1)/work/liberty_check.$$$$corner.txt; \
	done; \
	exit $$$$status
endef

$(foreach block,$(BLOCKS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_view_rules,$(block),$(corner)))))
$(foreach block,$(BLOCKS),$(eval $(call handoff_rules,$(block))))

.PHONY: views handoff liberty-check compare-abstracts compare-placed-pins $(addprefix liberty-check-,$(BLOCKS))

views: $(foreach block,$(BLOCKS),$(addprefix $(HANDOFF)/$(block)/,$(HANDOFF_FILES)))

liberty-check: $(addprefix liberty-check-,$(BLOCKS))

# ABSTRACT COMPARISON
# The narrow revision's pins against the full one's, on the abstracts and, in CI, on the placed
# layouts. The cut that they must show comes from each revision's east_cut_share. Each revision's
# abstract is also held to the pin table of the abstract that release 1.3 delivered for it (bdu_si
# and bdu_narrow_si), and every comparison runs before the rule fails.
PIN_TABLES := tests/cases/pins
pin_table = $(PIN_TABLES)/release_1.3_$(1).txt

compare-abstracts: $(foreach block,$(BLOCKS),$(HANDOFF)/$(block)/$(TOP).lef $(call pin_table,$(block)))
	@status=0; \
	python3 scripts/compare_abstracts.py --blocks $(BLOCKS) $(foreach block,$(BLOCKS),$(HANDOFF)/$(block)/$(TOP).lef) || status=1; \
	$(foreach block,$(BLOCKS),python3 scripts/compare_abstracts.py --table $(call pin_table,$(block)) $(HANDOFF)/$(block)/$(TOP).lef || status=1;) \
	exit $$status

compare-placed-pins: $(foreach block,$(BLOCKS),$(BUILD)/flow/$(block)/6_detail.def)
	python3 scripts/compare_abstracts.py --def --blocks $(BLOCKS) $^

handoff: $(foreach block,$(BLOCKS),$(HANDOFF)/$(block)/manifest.txt) liberty-check compare-abstracts
