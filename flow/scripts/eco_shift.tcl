# Timing ECO at the fast corner in shift: hold, then the detailed route of
# every net that the three ECO stages touched
set eco_corner fast
set eco_mode shift
set eco_input 5_2_eco_fast.odb
set eco_output 5_eco
set eco_repairs {hold}
set eco_route 1
source [file dirname [info script]]/eco.tcl
