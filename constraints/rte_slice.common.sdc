# Slice clocks, budgets and exceptions

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10% instead, because their Liberty has only a typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Drive every input from a BUFx4.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Load each output group with its worst wire and end pin in top back end 7 after global routing.
set_load 24 [get_ports blk_*]
set_load 25 [get_ports crd_*]
set_load 17 [get_ports evt_*]
set_load 14 [get_ports -filter "direction == output" ret_*]
set_load 16 [get_ports -filter "direction == output" rpl_*]
set_load 25 [get_ports scan_out*]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# The top spends about 330 ps on its register and up to 330 um of M7 to the slice pin, so it keeps 600 ps of the cycle.
set top_share 600

# record and ACK inputs
set_input_delay {*}$core -max $top_share [get_ports {rec_* ack_*}]
set_input_delay {*}$core -min 0 [get_ports {rec_* ack_*}]

# replay heads and credit
set_output_delay {*}$core -max $top_share [get_ports -filter "direction == output" rpl_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" rpl_*]
set_input_delay {*}$core -max $top_share [get_ports rpl_credit]
set_input_delay {*}$core -min 0 [get_ports rpl_credit]

# entry and ACK queue credits
set_output_delay {*}$core -max $top_share [get_ports crd_*]
set_output_delay {*}$core -min 0 [get_ports crd_*]

# retire records and credit
set_output_delay {*}$core -max $top_share [get_ports -filter "direction == output" ret_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" ret_*]
set_input_delay {*}$core -max $top_share [get_ports ret_credit]
set_input_delay {*}$core -min 0 [get_ports ret_credit]

# blocked-vector set and clear requests
set_output_delay {*}$core -max $top_share [get_ports blk_*]
set_output_delay {*}$core -min 0 [get_ports blk_*]

# configuration
set_input_delay {*}$core -max $top_share [get_ports cfg_*]
set_input_delay {*}$core -min 0 [get_ports cfg_*]

# event pulses
set_output_delay {*}$core -max $top_share [get_ports evt_*]
set_output_delay {*}$core -min 0 [get_ports evt_*]

# The top's scan wires take the same share of the cycle in every mode as a data wire does at speed.
set scan_share [expr {0.48 * $clk_period}]
set_input_delay {*}$core -max $scan_share [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $scan_share [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# The raw reset is asynchronous and reaches the reset synchronizer, and every register through the
# synchronizer's bypass in test mode. Bound it to the core cycle less the top's share, and check no hold,
# since the synchronizer releases it in func mode and the tester moves it with the clock stopped.
# Reference the asynchronous inputs to the ideal edge, since the bound below ignores clock latency
# and a reference to the mean clock arrival would take that latency out of the bound once the tree exists.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay [expr {1250 - $top_share}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
