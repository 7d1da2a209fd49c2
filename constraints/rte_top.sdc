# Top flow constraints

# clocks and budgets at speed
set clk_period 1250
set hclk_period 2500
source [file join [file dirname [info script]] rte_top.common.sdc]

# The test controls stay free here, so that the flow also repairs hold on the shift paths. They change
# only between tester cycles of 10 ns, so bound their trees to one core cycle and check no hold.
# Reference the asynchronous inputs to the ideal edge, since the bound below ignores clock latency
# and a reference to the mean clock arrival would take that latency out of the bound once the tree exists.
set_input_delay -clock clk 0 [get_ports {test_mode scan_en}]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {test_mode scan_en}]
set_false_path -hold -from [get_ports {test_mode scan_en}]

# Every sign-off mode holds scan_en constant, and the tester reads scan_out only after scan_en has
# settled for a tester cycle, so the gating of scan_out by scan_en is not a path at speed. Bounded
# to one core cycle with the scan_out budget on top, the top's scan_en tree and the slices' gating
# missed by 444 ps in the flow alone (top back end 5), and repair spent buffers on it.
set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]
