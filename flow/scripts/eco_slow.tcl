# Timing ECO at the slow corner in func: the core tree's balance by Vt, slew,
# setup, then hold
set eco_corner slow
set eco_mode func
set eco_input 5_route.odb
set eco_output 5_1_eco_slow
set eco_repairs {clock design setup hold}
set eco_route 0
source [file dirname [info script]]/eco.tcl
