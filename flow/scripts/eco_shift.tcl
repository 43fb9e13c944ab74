# Timing ECO at the fast corner in shift: hold
set eco_corner fast
set eco_mode shift
set eco_input 5_2_eco_fast.odb
set eco_output 5_3_eco_shift
set eco_repairs {hold}
set eco_route 0
source [file dirname [info script]]/eco.tcl
