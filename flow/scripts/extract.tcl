# Extraction of a routed database into SPEF. It runs in a session of its own,
# because extraction drops the router's patches from the database that it
# reads, and the detailed router then finds a million violations in wires
# that it did not touch.
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/net_names.tcl

read_db $build_dir/$::env(VHUB_EXTRACT_INPUT)
rename_clashing_nets
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$::env(VHUB_EXTRACT_OUTPUT)
