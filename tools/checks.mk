# NETLIST SIMULATION
# poppy runs the netlist checks in four states, from X, with the kit's cell and SRAM models in their
# functional form. Their specify blocks are off, so every cell is without delay.
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := \
    $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := \
    $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v
NETLIST_MODELS := $(CELL_MODELS) $(SRAM_MODELS)

# $(call run_netlist_simulation,netlist,testbench,folder,plusargs)
# The testbench's module is named after its file; the log is FOLDER/simulation.log.
define run_netlist_simulation
for file in $(NETLIST_MODELS) $(1) $(2); do test -f $$file || { echo "missing $$file"; exit 1; }; done
printf '%s\n' +define+FUNCTIONAL -nospecify $(NETLIST_MODELS) $(1) $(2) > $(3)/files.f
poppy sim -f $(3)/files.f --top $(basename $(notdir $(2))) --seed 1 \
    --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) $(4) > $(3)/simulation.log 2>&1 \
    || { tail -30 $(3)/simulation.log; echo "simulation of $(1) failed"; exit 1; }
endef

# RTL SIMULATION
# poppy runs the RTL in four states with the kit's cell models, which the clock gate wrappers
# instantiate. The SRAM macro's model comes with the sources, in place of the kit's.
# $(call run_rtl_simulation,sources,testbench,folder,plusargs)
define run_rtl_simulation
for file in $(CELL_MODELS) $(1) $(2); do test -f $$file || { echo "missing $$file"; exit 1; }; done
printf '%s\n' +define+FUNCTIONAL -nospecify $(CELL_MODELS) $(1) $(2) > $(3)/files.f
poppy sim -f $(3)/files.f --top $(basename $(notdir $(2))) --seed 1 \
    --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) $(4) > $(3)/simulation.log 2>&1 \
    || { tail -30 $(3)/simulation.log; echo "simulation of $(2) failed"; exit 1; }
endef

# RTL TESTBENCH
# poppy runs the testbench on the RTL with the kit's cell and SRAM models. Registers start at zero,
# as in the sign-off bench's runs, because the testbench judges the outputs from the first clock
# edge, before the reset has acted in four states. The testbench prints its verdict and exits 0
# either way.
# $(call run_rtl_bench,sources,top,folder,plusargs)
define run_rtl_bench
for file in $(CELL_MODELS) $(SRAM_MODELS) $(1); do test -f $$file || { echo "missing $$file"; exit 1; }; done
printf '%s\n' +define+FUNCTIONAL -nospecify $(CELL_MODELS) $(SRAM_MODELS) $(1) > $(3)/files.f
poppy sim -f $(3)/files.f --top $(2) --seed 1 --x-initial 0 \
    --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) $(4) > $(3)/simulation.log 2>&1 \
    || { tail -30 $(3)/simulation.log; echo "simulation of $(2) failed"; exit 1; }
endef

# UNIT EQUIVALENCE
# A mutant that no run can catch is judged on its own unit. gatesyn writes the unit's reference from
# the RTL and synthesizes the mutated copy with tools/synth.tcl, and eqcheck compares the two after
# a reset held for two clk ticks. A register that the copy leaves out of the reset may then hold any
# value, which takes in the state after a reset in mid-run. Registers are not paired.
# race: hold lets an edge that meets the end of the reset go unseen. The block releases its units'
# reset from a synchronizer flop, after an edge. Without it a register with a clear may take or miss
# that edge, while the copy's register without a reset always takes it, and the check reported a
# difference at message_valid in the frame after that edge. The unmutated unit proves equal either
# way.
# control_rule: off because the copy's register without partner has its clear tied off, so there is
# no pulse to judge. The verdict goes to FOLDER/verdict as equal, differ or open (no answer).
UNIT_BUDGET_S := 900

# $(call run_unit_equivalence,folder,unit,parameters,reference sources,candidate sources,sdc)
define run_unit_equivalence
@mkdir -p $(1)/in $(1)/synth
@gatesyn ref --top $(2) --lib $(SLOW_LIB) $(foreach p,$(3),-G $(p)) --findings $(1)/in/findings.txt \
    -o $(1)/in/ref.v $(4) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
@SYNTH_TOP=$(2) SYNTH_OUT=$(1)/synth SYNTH_THREADS=$(CHECK_THREADS) SYNTH_PARAMETERS="$(3)" \
SYNTH_SDC=$(6) SYNTH_FILES="$(5)" gatesyn tools/synth.tcl > $(1)/synth/synth.log 2>&1 \
    || { tail -20 $(1)/synth/synth.log; exit 1; }
@cp -r $(1)/synth/stages $(1)/in/stages
@cp $(1)/synth/$(2).v $(1)/in/net.v
@printf '%s\n' \
    "input_paths:" \
    "  - ['in/ref.v', 'in/ref.v.boxes']" \
    "  - ['in/net.v', 'in/ref.v.boxes']" \
    "verilog_design1_top: '$(2)'" \
    "verilog_design2_top: '$(2)'" \
    "liberty_files: ['$(SLOW_LIB)']" \
    "mode: reset" \
    "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/findings.txt && echo dont_care || echo free)" \
    "coarse_cells: true" \
    "clock: ['clk']" \
    "reset: {rst_n: 0}" \
    "reset_cycles: 2" \
    "race: hold" \
    "control_rule: off" \
    "hints: ['in/stages']" \
    "report_json: 'report.json'" \
    "threads: $(CHECK_THREADS)" \
    "budget_wall_s: $(UNIT_BUDGET_S)" > $(1)/job.yaml
@cd $$(realpath $(1)) && { eqcheck --config job.yaml > eqcheck.log 2>&1; \
    case $$? in 0) echo equal;; 1) echo differ;; *) echo open;; esac > verdict; }
@tail -1 $(1)/eqcheck.log
endef

# OVERFLOW MAP
# $(call run_overflow_map,block,database,folder)
define run_overflow_map
FLOW_BLOCK=$(1) FLOW_DIR=$(3)/scratch FLOW_THREADS=$(CHECK_THREADS) OVERFLOW_DB=$(2) OVERFLOW_DIR=$(3) \
laypnr -exit -no_splash -threads $(CHECK_THREADS) scripts/overflow_map.tcl > $(3)/overflow_map.log 2>&1 \
    || { grep -v '^read ' $(3)/overflow_map.log | tail -20; exit 1; }
endef
