# Timing ECO at the slow corner in func once more, after the hold stages:
# setup and hold, then the detailed route of every net that the ECO
# stages touched
set eco_corner slow
set eco_mode func
set eco_input 5_4_eco_shift_slow.odb
set eco_output 5_eco
set eco_repairs {setup hold}
set eco_route 1
source [file dirname [info script]]/eco.tcl
