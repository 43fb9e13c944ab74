# Hold repair at the slow corner, then setup again
set hold_corner slow
set hold_input 4_3_hold_typical.odb
set hold_output 4_cts
source [file dirname [info script]]/hold.tcl
