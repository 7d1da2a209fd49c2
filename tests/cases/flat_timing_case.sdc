# Case constraints with a short period

# Clock the case at 50 ps, so that the buffer chain between the copies misses setup.
create_clock -name clk -period 50 [get_ports clk]
set_input_delay -clock clk 0 [get_ports data_in]
set_output_delay -clock clk 0 [get_ports data_out]
