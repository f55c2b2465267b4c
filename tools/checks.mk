# NETLIST SIMULATION
# poppy runs the netlist checks in four states, from X, with the kit's cell and SRAM models in their
# functional form. Their specify blocks are off, so every cell is without delay.
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := \
    $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
NETLIST_MODELS := $(CELL_MODELS) \
    $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v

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
