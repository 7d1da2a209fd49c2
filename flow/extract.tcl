# Extraction of a routed checkpoint

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] $::env(LEVEL_DIR) settings.tcl]

load_checkpoint $::env(ROUTED_DB)

# Extract with the kit's OpenRCX rules, one set for every corner
#
# This session only writes the SPEF, because extract_parasitics rewrites the
# routing in memory and drops the router's patches, so a database written
# after it is no longer the routed one.
set rules $kit(platform)/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(SPEF)
puts "extraction: wrote $::env(SPEF) from $::env(ROUTED_DB)"
