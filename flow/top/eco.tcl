# Top ECO, first stage

# Repair setup without removing buffers
#
# Buffer removal estimates the merged net on its global route, and the
# router holds none for nets that already have wires. On the routed top it
# stopped the ECO with GRT-0703 (no route segment reaches a pin) on the
# test_mode to ahb_hresp bound, the only path that misses there. Read back
# from the guides, routes for every net let the removal through but sent the
# incremental route into maze routing over the whole die. Sign-off holds
# test_mode constant in every mode, so that bound binds only the flow. The
# slice's ECO keeps every move.
rename repair_timing eco_repair_timing
proc repair_timing {args} {
  if {"-setup" in $args} {
    lappend args -skip_buffer_removal
  }
  eco_repair_timing {*}$args
}

source [file join [file dirname [info script]] .. eco.tcl]
