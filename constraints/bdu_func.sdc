# CLOCKS
create_clock -name clk -period 11.111 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.33 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode holds the scan enable and the test bypasses off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode uses the reset synchronizers and the clock gates' own enables.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Samples and epoch
set_input_delay {*}$main -max 4.4 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$main -min 0.0 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$main -max 3.9 [get_ports epoch]
set_input_delay {*}$main -min 0.0 [get_ports epoch]

# Reports
set_output_delay {*}$main -max 5.6 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$main -min 0.0 [get_ports {rpt_valid rpt_data[*]}]
set_input_delay {*}$main -max 5.6 [get_ports rpt_ready]
set_input_delay {*}$main -min 0.0 [get_ports rpt_ready]

# Configuration ring
set_input_delay {*}$ring -max 18.0 [get_ports {cfg_in[*] cfg_shift cfg_update cfg_capture}]
set_input_delay {*}$ring -min 0.0 [get_ports {cfg_in[*] cfg_shift cfg_update cfg_capture}]
set_output_delay {*}$ring -max 18.0 [get_ports {cfg_out[*]}]
set_output_delay {*}$ring -min 0.0 [get_ports {cfg_out[*]}]

# Resets, self-test and scan ports
# Chain 7 is the ring's and runs on ring_clk, the other chains on clk.
set main_test_inputs [get_ports {rst_n mbist_start scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set main_test_outputs [get_ports {mbist_done mbist_fail scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$main -max 5.6 $main_test_inputs
set_input_delay {*}$main -min 0.0 $main_test_inputs
set_output_delay {*}$main -max 5.6 $main_test_outputs
set_output_delay {*}$main -min 0.0 $main_test_outputs
set_input_delay {*}$ring -max 5.6 [get_ports {ring_rst_n scan_in[7]}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_rst_n scan_in[7]}]
set_output_delay {*}$ring -max 5.6 [get_ports scan_out[7]]
set_output_delay {*}$ring -min 0.0 [get_ports scan_out[7]]

# RESETS
# Both resets assert asynchronously into two-flop synchronizers of their own domain, which also
# time the release, so their assertion only needs to arrive within one main-clock period at the
# registers. The bound ends at registers: the pins also reach the test-mode inputs of the
# synchronizers' bypass multiplexers, which test_mode at 0 deselects, and a bound from the pins
# alone ended at those inputs too (ring_rst_n to the ring's handshake bypass, -0.18 ns on a layout
# of the narrow outline, through the repair buffers of a net that carries the reset only in test).
set_max_delay 11.111 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to [all_registers]
# Removal against the clock is meaningless for them: the synchronizers take the release.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CROSSINGS
# The ring hands its shadow copy to the clk domain behind a toggle that two clk flops synchronize,
# so the data only has to settle within one clk period.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold is meaningless between the asynchronous clocks; the synchronizer qualifies the data.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Status capture runs the other way under the same handshake.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold is meaningless between the asynchronous clocks; the synchronizer qualifies the data.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
