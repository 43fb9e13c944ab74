# Hold repair at the fast corner
set hold_corner fast
set hold_input 4_1_cts.odb
set hold_output 4_2_hold_fast
source [file dirname [info script]]/hold.tcl
