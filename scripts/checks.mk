# NETLIST CHECKS
# Scan shift through every chain of each placed netlist, and the four-state reset check on the
# synthesized netlist and on each placed one.
CHECKS := $(BUILD)/checks
CHECK_THREADS := 4
$(foreach block,$(BLOCKS),$(eval SCAN_NETLIST_$(block) := $(BUILD)/flow/$(block)/6_detail.v))
$(foreach block,$(BLOCKS),$(eval SCAN_REPORT_$(block) := $(BUILD)/flow/$(block)/scan_chains.rpt))
$(foreach block,$(BLOCKS),$(eval X_NETLIST_$(block) := $(BUILD)/flow/$(block)/6_detail.v))
X_NETLIST_synth := $(SYNTH_DIR)/$(TOP).v
SCAN_CHECKS := $(addprefix scan-check-,$(BLOCKS))
X_CHECKS := x-check-synth $(addprefix x-check-,$(BLOCKS))

include tools/checks.mk

.PHONY: scan-check x-check $(SCAN_CHECKS) $(X_CHECKS)

scan-check: $(SCAN_CHECKS)

$(SCAN_CHECKS): scan-check-%: place
	@rm -rf $(CHECKS)/scan/$* && mkdir -p $(CHECKS)/scan/$*
	python3 scripts/scan_shift.py prepare $(SCAN_NETLIST_$*) $(SCAN_REPORT_$*) $(CHECKS)/scan/$*
	@$(call run_netlist_simulation,$(SCAN_NETLIST_$*),scripts/scan_shift.sv,$(CHECKS)/scan/$*,\
	    +pattern=$(CHECKS)/scan/$*/pattern.mem +shifted=$(CHECKS)/scan/$*/shifted.txt)
	python3 scripts/scan_shift.py judge $(CHECKS)/scan/$*

x-check: $(X_CHECKS)

x-check-synth: synth
$(addprefix x-check-,$(BLOCKS)): place

$(X_CHECKS): x-check-%:
	@rm -rf $(CHECKS)/x/$* && mkdir -p $(CHECKS)/x/$*
	@$(call run_netlist_simulation,$(X_NETLIST_$*),scripts/x_check.sv,$(CHECKS)/x/$*,)
	@grep '^x check' $(CHECKS)/x/$*/simulation.log | sed 's/^/$*: /'
	@grep -q '^x check passed$$' $(CHECKS)/x/$*/simulation.log
