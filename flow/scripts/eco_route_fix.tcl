# Detailed route again of the nets that the ECO's route left violations on, in
# a session of its own on the routed database: their wires are taken out and
# the router routes them once more beside every other wire
source [file dirname [info script]]/load.tcl

read_db $build_dir/$::env(VHUB_FIX_INPUT)
read_corner slow
set_parasitics
set block [ord::get_db_block]
set taken 0
foreach name $::env(VHUB_FIX_NETS) {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if { $net eq "NULL" } {
    error "net $name of the violation report is not in the database"
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr taken
  }
}
puts "eco route fix: wires of $taken nets taken out"
detailed_route -output_drc $build_dir/reports/$::env(VHUB_FIX_DRC) -verbose 1
write_db $build_dir/$::env(VHUB_FIX_OUTPUT)
