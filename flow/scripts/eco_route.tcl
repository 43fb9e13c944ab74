# Detailed route of an ECO's database, in a session of its own, so that the
# ECO stage can take more wires out and run it again after a stop
source [file dirname [info script]]/load.tcl

read_db $build_dir/$::env(VHUB_ROUTE_INPUT)
read_corner slow
set_parasitics
detailed_route -output_drc $build_dir/reports/$::env(VHUB_ROUTE_DRC) -verbose 1
write_db $build_dir/$::env(VHUB_ROUTE_OUTPUT)
