# Top clocks, budgets and exceptions

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 80 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the egress banks by 10% instead, because their Liberty has only a typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Derate the context tables alike where the slices are read flat; the slice views hide them otherwise.
if {[llength [get_lib_cells -quiet */fakeram_256x64]]} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
}

# The derate above applies to the slice views' arcs too. write_timing_model sets
# the SDC's derates aside while it writes a model: a slice view written with
# the slice's 5% and one written with none came out identical. A view also
# keeps only the slow clock-to-output delay, which the early derate lowers for
# hold, as flat timing reads it.

# Drive every input from a BUFx4 and load every output with a BUFx4 input at the end of 30 um of wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [all_outputs]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# scheduler
set_input_delay {*}$core -max 500 [get_ports -filter "direction == input" sch_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" sch_*]
set_output_delay {*}$core -max 500 [get_ports sch_ready]
set_output_delay {*}$core -min 0 [get_ports sch_ready]

# packet engine
set_input_delay {*}$core -max 550 [get_ports pe_ready]
set_input_delay {*}$core -min 0 [get_ports pe_ready]
set_output_delay {*}$core -max 550 [get_ports -filter "direction == output" pe_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" pe_*]

# ACK and NACK
set_input_delay {*}$core -max 625 [get_ports -filter "direction == input" an_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" an_*]
set_output_delay {*}$core -max 625 [get_ports an_ready]
set_output_delay {*}$core -min 0 [get_ports an_ready]

# retire
set_input_delay {*}$core -max 450 [get_ports ret_ready]
set_input_delay {*}$core -min 0 [get_ports ret_ready]
set_output_delay {*}$core -max 450 [get_ports -filter "direction == output" ret_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" ret_*]

# AHB-Lite
set_input_delay {*}$fabric -max 1100 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fabric -max 1100 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric -min 0 [get_ports -filter "direction == output" ahb_*]

# Give the tester 40% of the cycle on each scan port. Chains 0 to 49 shift on clk and chain 50 on hclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 50} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max [expr {0.4 * $clk_period}] [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max [expr {0.4 * $clk_period}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max [expr {0.4 * $hclk_period}] [get_ports {scan_in[50]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[50]}]
set_output_delay {*}$fabric -max [expr {0.4 * $hclk_period}] [get_ports {scan_out[50]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[50]}]

# The clocks are asynchronous. Bound each crossing to one core cycle, the shorter period, so that a held
# configuration word or counter value settles before its toggle clears the two-flop synchronizer, and
# check no hold between unrelated edges.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# The raw core reset is asynchronous. It clears the core reset synchronizer, enters every slice, reaches
# the core registers through the synchronizer's bypass in test mode, and gates sch_ready, an_ready,
# pe_valid and ret_valid through the synchronizer's clear. Bound it to one core cycle: at a gated output the port's own budget
# comes off that, so a neighbour sees the handshake low at the first clk edge a full cycle after rst_n
# falls, as it would from a register. No hold is checked, since it is released through the synchronizer.
# Reference the asynchronous inputs to the ideal edge, since the bound below ignores clock latency
# and a reference to the mean clock arrival would take that latency out of the bound once the tree exists.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The raw fabric reset is bounded alike to one fabric cycle. It holds ahb_hreadyout high directly,
# and ahb_hresp low through the synchronizer's clear.
set_input_delay -clock hclk 0 [get_ports hresetn]
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
