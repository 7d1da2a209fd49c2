# Global placement

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] $::env(LEVEL_DIR) settings.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_checkpoint $build_dir/pdn.odb
read_constraints
check_constraints
set_parasitics
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

# Place globally, driven by timing and by the global router's congestion
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the scan chains by location
scan_stitch $scan_chains $scan_chain_limit $reports_dir/scan_chains.txt
buffer_scan_enable scan_en $scan_enable_tile $scan_enable_group
check_constraints

# Report timing at the slow corner
estimate_parasitics -placement
puts [format "timing: WNS %.1f ps, TNS %.1f ps at ss after global placement" [worst_slack -max] [total_negative_slack -max]]

save_checkpoint place_global
