# CLOCKS
# A unit synthesized alone for a mutant proof runs on the block's main clock.
create_clock -name clk -period 11.111 [get_ports clk]
