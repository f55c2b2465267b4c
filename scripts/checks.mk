# NETLIST CHECKS
# Scan shift through every chain of each revision's final netlist, the one handed over, whose
# scan_en tree, port buffers and hold buffers come after placement, and the four-state reset
# check on the synthesized netlist and on each final one. The chains are traced in the report that
# stitching writes.
CHECKS := $(BUILD)/checks
CHECK_THREADS := 4
$(foreach block,$(BLOCKS),$(eval SCAN_NETLIST_$(block) := $(BUILD)/flow/$(block)/final/$(TOP).v))
$(foreach block,$(BLOCKS),$(eval SCAN_REPORT_$(block) := $(BUILD)/flow/$(block)/scan_chains.rpt))
$(foreach block,$(BLOCKS),$(eval X_NETLIST_$(block) := $(BUILD)/flow/$(block)/final/$(TOP).v))
X_NETLIST_synth := $(SYNTH_DIR)/$(TOP).v
SCAN_CHECKS := $(addprefix scan-check-,$(BLOCKS))
X_CHECKS := x-check-synth $(addprefix x-check-,$(BLOCKS))

include tools/checks.mk

.PHONY: scan-check x-check $(SCAN_CHECKS) $(X_CHECKS)

scan-check: $(SCAN_CHECKS)

$(foreach block,$(BLOCKS),$(eval scan-check-$(block): $(SCAN_NETLIST_$(block))))

$(SCAN_CHECKS): scan-check-%:
	@rm -rf $(CHECKS)/scan/$* && mkdir -p $(CHECKS)/scan/$*
	python3 scripts/scan_shift.py prepare $(SCAN_NETLIST_$*) $(SCAN_REPORT_$*) $(CHECKS)/scan/$*
	@$(call run_netlist_simulation,$(SCAN_NETLIST_$*),scripts/scan_shift.sv,$(CHECKS)/scan/$*,\
	    +pattern=$(CHECKS)/scan/$*/pattern.mem +shifted=$(CHECKS)/scan/$*/shifted.txt)
	python3 scripts/scan_shift.py judge $(CHECKS)/scan/$*

x-check: $(X_CHECKS)

x-check-synth: synth
$(foreach block,$(BLOCKS),$(eval x-check-$(block): $(X_NETLIST_$(block))))

$(X_CHECKS): x-check-%:
	@rm -rf $(CHECKS)/x/$* && mkdir -p $(CHECKS)/x/$*
	@$(call run_netlist_simulation,$(X_NETLIST_$*),scripts/x_check.sv,$(CHECKS)/x/$*,)
	@grep '^x check' $(CHECKS)/x/$*/simulation.log | sed 's/^/$*: /'
	@grep -q '^x check passed$$' $(CHECKS)/x/$*/simulation.log

# SELF-TEST FAULT CHECK
# The RTL's self-test on our own bank model, fault-free and with a coupling fault in bank 5 that
# only the last read of the March test finds. MBIST_RTL may name a copy of the self-test to run in
# place of the RTL's.
MBIST_RTL := rtl/bdu_mbist.sv
MBIST_SOURCES := $(patsubst rtl/bdu_mbist.sv,$(MBIST_RTL),$(RTL_FILES)) scripts/sram_fault_model.sv
MBIST_FAULTS := none coupling
MBIST_CHECKS := $(addprefix mbist-fault-check-,$(MBIST_FAULTS))

.PHONY: mbist-fault-check $(MBIST_CHECKS)

mbist-fault-check: $(MBIST_CHECKS)

$(MBIST_CHECKS): mbist-fault-check-%:
	@rm -rf $(CHECKS)/mbist/$* && mkdir -p $(CHECKS)/mbist/$*
	@$(call run_rtl_simulation,$(MBIST_SOURCES),scripts/mbist_fault.sv,$(CHECKS)/mbist/$*,+fault=$*)
	@grep '^mbist fault check' $(CHECKS)/mbist/$*/simulation.log | sed 's/^/$*: /'
	@grep -q '^mbist fault check passed: ' $(CHECKS)/mbist/$*/simulation.log

# SAMPLE COUNTS PAST 2^24
# Runs recent, wrapped and wrapped_cancel of the testbench, under a wrapper that sets capture's
# sample count after a reset by hierarchical name. The sign-off bench may not reach into the design,
# so these runs stand apart and take the RTL alone.
COUNT_CHECK := $(CHECKS)/count
COUNT_RUNS := recent wrapped wrapped_cancel
COUNT_CHECKS := $(addprefix count-check-,$(COUNT_RUNS))

.PHONY: count-check $(COUNT_CHECKS)

# Every run goes ahead when one before it fails.
count-check:
	@status=0; \
	for run in $(COUNT_RUNS); do $(MAKE) --no-print-directory count-check-$$run || status=1; done; \
	exit $$status

$(COUNT_CHECKS): count-check-%:
	@rm -rf $(COUNT_CHECK)/$* && mkdir -p $(COUNT_CHECK)/$*
	@$(call run_rtl_bench,$(RTL_FILES) tb/bdu_tb.sv tb/bdu_count_tb.sv,bdu_count_tb,$(COUNT_CHECK)/$*,+test=$*)
	@grep -E '^(checks|BENCH) ' $(COUNT_CHECK)/$*/simulation.log | sed 's/^/$*: /'
	@test "$$(grep -E '^BENCH (PASS|FAIL)' $(COUNT_CHECK)/$*/simulation.log | tail -1)" = "BENCH PASS"

# MUTANT PROOFS
# A mutant that no run can catch is proved equal to the RTL on its own unit, and the same proof must
# find a copy made to differ. Mutant bdu_stream.sv:100 leaves next_words out of the tracker stream's
# reset. Every read of next_words waits for next_valid, which the reset clears, so that copy must
# prove equal. The second copy also leaves next_valid out of the reset and must be found to differ.
PROOF_SOURCES := rtl/bdu_pkg.sv rtl/bdu_word_split.sv
PROOF_SDC := constraints/bdu_unit.sdc
PROOFS := stream-words stream-valid
proof_lost_stream-words := next_words
proof_lost_stream-valid := next_words next_valid
proof_expect_stream-words := equal
proof_expect_stream-valid := differ
PROOF_CHECKS := $(addprefix mutant-proof-,$(PROOFS))
proof_folder = $(CHECKS)/proof/$*
proof_copy = $(proof_folder)/rtl/bdu_stream.sv

.PHONY: mutant-proof $(PROOF_CHECKS)

mutant-proof: $(PROOF_CHECKS)

$(PROOF_CHECKS): mutant-proof-%:
	@rm -rf $(proof_folder) && mkdir -p $(proof_folder)/rtl
	@cp rtl/bdu_stream.sv $(proof_copy)
	@for name in $(proof_lost_$*); do \
	    sed -i "/if (!rst_n) begin/,/end else/{/^ *$$name <= /d}" $(proof_copy); \
	done
	@test $$(diff rtl/bdu_stream.sv $(proof_copy) | grep -c '^<') -eq $(words $(proof_lost_$*)) \
	    || { echo "$*: the copy does not drop exactly the resets of $(proof_lost_$*)"; exit 1; }
	$(call run_unit_equivalence,$(proof_folder),bdu_stream,SLOT=6,$(PROOF_SOURCES) rtl/bdu_stream.sv,\
	    $(PROOF_SOURCES) $(proof_copy),$(PROOF_SDC))
	@echo "$*: $$(cat $(proof_folder)/verdict), $(proof_expect_$*) expected"
	@test "$$(cat $(proof_folder)/verdict)" = $(proof_expect_$*)

# CLOCK INSERTION DELAY
# The latest clk arrival at the register and SRAM clock pins of each final layout, on extracted
# wires, in one timer session for each corner. Only the slow corner is held to the limit.
INSERTION_LIMIT_NS := 3.0
INSERTION_CORNERS := fast typ slow
$(foreach block,$(BLOCKS),$(eval INSERTION_DEF_$(block) := $(BUILD)/flow/$(block)/final/$(TOP).def))
INSERTION_CHECKS := $(addprefix insertion-check-,$(BLOCKS))

.PHONY: insertion-check $(INSERTION_CHECKS)

insertion-check: $(INSERTION_CHECKS)

define insertion_rule
insertion-check-$(1): $(INSERTION_DEF_$(1))
	@rm -rf $(CHECKS)/insertion/$(1) && mkdir -p $(CHECKS)/insertion/$(1)
	@status=0; \
	for corner in $(INSERTION_CORNERS); do \
	    INSERTION_DEF=$(INSERTION_DEF_$(1)) INSERTION_CORNER=$$$$corner INSERTION_DIR=$(CHECKS)/insertion/$(1) \
	    INSERTION_LIMIT_NS=$(INSERTION_LIMIT_NS) openroad -exit -no_splash -threads $(CHECK_THREADS) \
	    scripts/insertion_delay.tcl > $(CHECKS)/insertion/$(1)/$$$$corner.log 2>&1 || status=1; \
	    grep -E '^(insertion|Error)' $(CHECKS)/insertion/$(1)/$$$$corner.log | sed 's/^/$(1): /'; \
	done; \
	exit $$$$status
endef
$(foreach block,$(BLOCKS),$(eval $(call insertion_rule,$(block))))

# CROSSTALK
# The reset, test-control and clock nets of each final layout with their couplings at three corners,
# then the peak glitch and delta delay against the budgets under [vars] of the block's sign-off
# configuration.
CROSSTALK := $(CHECKS)/crosstalk
CROSSTALK_CORNERS := slow typ fast
crosstalk_config = signoff/$(1).toml
CROSSTALK_CHECKS := $(addprefix crosstalk-check-,$(BLOCKS))

.PHONY: crosstalk-check $(CROSSTALK_CHECKS)

crosstalk-check: $(CROSSTALK_CHECKS)

# $(call crosstalk_figure_rules,folder,layout database,DEF,block)
define crosstalk_figure_rules
$(CROSSTALK)/$(1)/data.hash: $(2) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) scripts/crosstalk.tcl scripts/corner_session.tcl scripts/crosstalk.py $(FUNC_SDC))

$(CROSSTALK)/$(1)/figures.json $(CROSSTALK)/$(1)/report.txt &: $(CROSSTALK)/$(1)/data.hash $(call crosstalk_config,$(4))
	@echo "$(1): crosstalk figures"
	@rm -f $(CROSSTALK)/$(1)/figures.json $(CROSSTALK)/$(1)/report.txt
	@status=0; pids=""; \
	for corner in $(CROSSTALK_CORNERS); do \
	    CROSSTALK_DEF=$(3) CROSSTALK_CORNER=$$$$corner CROSSTALK_DIR=$(CROSSTALK)/$(1) \
	    openroad -exit -no_splash -threads 2 scripts/crosstalk.tcl > $(CROSSTALK)/$(1)/$$$$corner.log 2>&1 & \
	    pids="$$$$pids $$$$!"; \
	done; \
	for pid in $$$$pids; do wait $$$$pid || status=1; done; \
	if [ $$$$status != 0 ]; then grep -h '^Error' $(CROSSTALK)/$(1)/*.log; echo "crosstalk data of $(1) failed"; exit 1; fi
	python3 scripts/crosstalk.py judge --block $(4) --config $(call crosstalk_config,$(4)) --dir $(CROSSTALK)/$(1) \
	    --def $(3) --corners $(CROSSTALK_CORNERS) > $(CROSSTALK)/$(1)/judge.log
	@rm -f $(CROSSTALK)/$(1)/*.spef
endef

# $(call crosstalk_rules,block)
define crosstalk_rules
$(call crosstalk_figure_rules,$(1),$(BUILD)/flow/$(1)/final/$(TOP).def,$(BUILD)/flow/$(1)/final/$(TOP).def,$(1))

crosstalk-check-$(1): $(CROSSTALK)/$(1)/report.txt
	@python3 scripts/crosstalk.py verdict --block $(1) $(CROSSTALK)/$(1)/report.txt
endef

# ROUTED DATABASE
# The same figures of each block's routed database, whose quiet nets over 0.8 of the glitch budget
# the ECO stage mends (flow/lib/eco.tcl, crosstalk nets left over).
# $(call crosstalk_route_rules,block)
define crosstalk_route_rules
$(call crosstalk_figure_rules,$(1)_route,$(BUILD)/flow/$(1)/9_route.odb,$(BUILD)/flow/$(1)/9_route.def,$(1))

$(CROSSTALK)/$(1)_route/candidates.txt: $(CROSSTALK)/$(1)_route/figures.json $(call crosstalk_config,$(1))
	python3 scripts/crosstalk.py candidates --config $(call crosstalk_config,$(1)) \
	    --figures $(CROSSTALK)/$(1)_route/figures.json --out $$@
endef
$(foreach block,$(BLOCKS),$(eval $(call crosstalk_route_rules,$(block))))
$(foreach block,$(BLOCKS),$(eval $(call crosstalk_rules,$(block))))

# GLOBAL-ROUTE OVERFLOW
# Overflow at the layers' full capacity on the last global route before detailed routing, as the
# routing stage writes it into 9_route.global.timing, and on a fresh global route of the final
# placement, which the finish writes into 11_finish.global.timing, since the ECO stage routes again
# what it changes.
.PHONY: overflow-check

overflow-check: $(foreach block,$(BLOCKS),$(BUILD)/flow/$(block)/9_route.odb $(BUILD)/flow/$(block)/final/$(TOP).odb)
	python3 scripts/check_overflow.py $(foreach block,$(BLOCKS),$(block) $(BUILD)/flow/$(block)/9_route.global.timing \
	    $(block)_final $(BUILD)/flow/$(block)/11_finish.global.timing)

# CHANNEL B OVERFLOW MAP
# Full-capacity global route on the routed database, and the cut table, edges and nets of channel B
# from it; OVERFLOW_PICTURE names a PNG of the mouth to draw as well.
OVERFLOW_MAPS := $(addprefix overflow-map-,$(BLOCKS))

.PHONY: overflow-map $(OVERFLOW_MAPS)

overflow-map: $(OVERFLOW_MAPS)

$(OVERFLOW_MAPS): overflow-map-%:
	@test -f $(BUILD)/flow/$*/9_route.odb || { echo "missing $(BUILD)/flow/$*/9_route.odb"; exit 1; }
	@rm -rf $(CHECKS)/overflow/$* && mkdir -p $(CHECKS)/overflow/$*/scratch
	@$(call run_overflow_map,$*,$(BUILD)/flow/$*/9_route.odb,$(CHECKS)/overflow/$*)
	python3 scripts/overflow_map.py $(CHECKS)/overflow/$*
	$(if $(OVERFLOW_PICTURE),$(PYTHON_EXE) scripts/overflow_map.py $(CHECKS)/overflow/$* --picture $(OVERFLOW_PICTURE))
