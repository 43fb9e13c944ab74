# Timing ECO at the fast corner: hold
set eco_corner fast
set eco_input 5_1_eco_slow.odb
set eco_output 5_eco
source [file dirname [info script]]/eco.tcl
