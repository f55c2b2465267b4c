# SYNTHESIS
# gatesyn runs tools/synth.tcl; its settings come through the environment.
SYNTHESIS = gatesyn
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)

define run_synthesis
SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
SYNTH_PARAMETERS="$(PARAMETERS)" SYNTH_SDC=$(FUNC_SDC) SYNTH_FILES="$(RTL_FILES)" \
gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
endef

# LAYOUT
# laypnr runs the flow's OpenROAD scripts; FLOW_* variables name the block's settings, its stage
# folder and the netlist.
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)

# $(call run_layout,block,script,log)
define run_layout
FLOW_BLOCK=$(1) FLOW_DIR=$(BUILD)/flow/$(1) FLOW_NETLIST=$(SYNTH_DIR)/$(TOP).v FLOW_THREADS=$(THREADS) \
laypnr -exit -no_splash -threads $(THREADS) $(2) > $(3) 2>&1 || { grep -v '^read ' $(3) | tail -30; exit 1; }
endef

# PICTURES
# laypnr draws none, so OpenROAD renders the placed DEF.
# $(call run_picture,block,script,log)
define run_picture
FLOW_BLOCK=$(1) FLOW_DIR=$(BUILD)/flow/$(1) QT_QPA_PLATFORM=offscreen \
openroad -exit -no_splash -threads $(THREADS) $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# EQUIVALENCE
# eqcheck refuses inputs reached through a symbolic link or lying in its working folder, so it runs
# in the real folder behind build/ with its inputs one folder below. The scan outputs are taken off
# both sides and scan_en is held low: the chains exist only in the layout. Where the reference's
# findings name an x (a read past the end of an array, say), an x of the RTL may take any value.
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null)
EQ_BUDGET_S := 1500

# $(call run_equivalence,block,netlist)
define run_equivalence
@rm -rf $(BUILD)/eq/$(1) && mkdir -p $(BUILD)/eq/$(1)/in
@cp -r $(SYNTH_DIR)/stages $(BUILD)/eq/$(1)/in/stages
@cp $(2) $(BUILD)/eq/$(1)/in/net.v
@gatesyn ref --top $(TOP) --lib $(SLOW_LIB) --lib $(SRAM_SLOW_LIB) $(foreach p,$(PARAMETERS),-G $(p)) \
    --remove-port scan_out --findings $(BUILD)/eq/$(1)/in/findings.txt -o $(BUILD)/eq/$(1)/in/ref.v \
    $(RTL_FILES) > $(BUILD)/eq/$(1)/ref.log 2>&1 || { tail -20 $(BUILD)/eq/$(1)/ref.log; exit 1; }
@printf '%s\n' \
    "input_paths:" \
    "  - ['in/ref.v', 'in/ref.v.boxes']" \
    "  - ['in/net.v', 'in/ref.v.boxes']" \
    "verilog_design1_top: '$(TOP)'" \
    "verilog_design2_top: '$(TOP)'" \
    "liberty_files: ['$(SLOW_LIB)', '$(SRAM_SLOW_LIB)']" \
    "mode: replace" \
    "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(BUILD)/eq/$(1)/in/findings.txt && echo dont_care || echo free)" \
    "coarse_cells: true" \
    "clock: ['clk', 'ring_clk']" \
    "control_rule: off" \
    "constants: {scan_en: 0}" \
    "reset: {rst_n: 0, ring_rst_n: 0}" \
    "reset_cycles: 4" \
    "hints: ['in/stages']" \
    "report_json: 'report.json'" \
    "threads: $(THREADS)" \
    "budget_wall_s: $(EQ_BUDGET_S)" > $(BUILD)/eq/$(1)/job.yaml
@cd $$(realpath $(BUILD)/eq/$(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1 \
    || { tail -20 eqcheck.log; exit 1; }
@tail -3 $(BUILD)/eq/$(1)/eqcheck.log
endef

# $(call run_netlist_equivalence,block,golden netlist,netlist)
# The final netlist against the placed one, which make eq proves equal to the RTL. The layout copies
# clock gates, and eqcheck takes a copy for its gate only where registers are paired one to one,
# which it refuses against the RTL reference under golden_x: dont_care. Against the RTL the final
# netlists ended INCONCLUSIVE after 1,500 s (run 020), the copies among 504 registers without
# partner. Between the two netlists, mode strict pairs every register, and cloned_gates: allow lets
# a copy stand for its gate, on the assumption that copies power up alike; copies are found by what
# they do, not by name. The fill cells, which only the final netlist holds, are dropped, and the
# diodes, which only load their nets, are let off.
define run_netlist_equivalence
@rm -rf $(BUILD)/eq/$(1) && mkdir -p $(BUILD)/eq/$(1)/in
@cp $(2) $(BUILD)/eq/$(1)/in/golden.v
@cp $(3) $(BUILD)/eq/$(1)/in/net.v
@gatesyn ref --top $(TOP) --lib $(SLOW_LIB) --lib $(SRAM_SLOW_LIB) $(foreach p,$(PARAMETERS),-G $(p)) \
    --remove-port scan_out --findings $(BUILD)/eq/$(1)/in/findings.txt -o $(BUILD)/eq/$(1)/in/ref.v \
    $(RTL_FILES) > $(BUILD)/eq/$(1)/ref.log 2>&1 || { tail -20 $(BUILD)/eq/$(1)/ref.log; exit 1; }
@printf '%s\n' \
    "input_paths:" \
    "  - ['in/golden.v', 'in/ref.v.boxes']" \
    "  - ['in/net.v', 'in/ref.v.boxes']" \
    "verilog_design1_top: '$(TOP)'" \
    "verilog_design2_top: '$(TOP)'" \
    "liberty_files: ['$(SLOW_LIB)', '$(SRAM_SLOW_LIB)']" \
    "mode: strict" \
    "clock: ['clk', 'ring_clk']" \
    "control_rule: off" \
    "constants: {scan_en: 0}" \
    "cloned_gates: allow" \
    "report_json: 'report.json'" \
    "threads: $(THREADS)" \
    "budget_wall_s: $(EQ_BUDGET_S)" > $(BUILD)/eq/$(1)/job.yaml
@cd $$(realpath $(BUILD)/eq/$(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1 \
    || { tail -20 eqcheck.log; exit 1; }
@tail -3 $(BUILD)/eq/$(1)/eqcheck.log
endef

TOOL_VERSIONS = $(SYNTHESIS_VERSION) $(LAYOUT_VERSION)
