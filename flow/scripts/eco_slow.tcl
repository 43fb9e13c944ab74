# Timing ECO at the slow corner: hold, then setup
set eco_corner slow
set eco_input 5_route.odb
set eco_output 5_1_eco_slow
source [file dirname [info script]]/eco.tcl
