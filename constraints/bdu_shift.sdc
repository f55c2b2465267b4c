# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.33 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift: every chain shifts and the clock gates are held open by their test enable.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: the reset synchronizers are bypassed, so the reset ports act directly.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Chains 0 to 6 on clk, with every other main-clock port
set main_inputs [get_ports {rst_n smp_valid smp_data[*] epoch rpt_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] mbist_start}]
set main_outputs [get_ports {rpt_valid rpt_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] mbist_done mbist_fail}]
set_input_delay {*}$main -max 18.0 $main_inputs
set_input_delay {*}$main -min 0.0 $main_inputs
set_output_delay {*}$main -max 18.0 $main_outputs
set_output_delay {*}$main -min 0.0 $main_outputs

# Chain 7 on ring_clk, with the ring's ports
set ring_inputs [get_ports {ring_rst_n cfg_in[*] cfg_shift cfg_update cfg_capture scan_in[7]}]
set ring_outputs [get_ports {cfg_out[*] scan_out[7]}]
set_input_delay {*}$ring -max 18.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 18.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# CROSSINGS
# No chain mixes the clocks, so the only paths between them are the ring's handshake crossings,
# which two-flop synchronizers qualify; their data only has to settle within the functional clk period.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold is meaningless between the asynchronous clocks; the synchronizer qualifies the data.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Status capture runs the other way under the same handshake.
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold is meaningless between the asynchronous clocks; the synchronizer qualifies the data.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
