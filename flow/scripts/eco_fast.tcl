# Timing ECO at the fast corner in func: hold
set eco_corner fast
set eco_mode func
set eco_input 5_1_eco_slow.odb
set eco_output 5_2_eco_fast
set eco_repairs {hold}
set eco_route 0
source [file dirname [info script]]/eco.tcl
