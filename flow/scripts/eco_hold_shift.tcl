# Timing ECO at the fast corner in shift once more, after the Vt swaps: hold
# with the port budgets read on the routed extraction, then the detailed route
# of the nets that it touched. Port budgets count from the mean clock arrival,
# which the constraints take when they are read, and the other stages read
# them before the extraction: that put the message port's inputs 28 ps late at
# FF in shift, and sign-off found 212 hold misses there (run 29, -16.1 ps at
# msg_in_data[2]). Here every SPEF read is followed by the constraints again,
# as sign-off reads them after its own extraction.
set eco_corner fast
set eco_mode shift
set eco_input 5_5_eco_swap.odb
set eco_output 5_6_eco_hold
set eco_repairs {hold}
set eco_route 1

rename read_spef read_spef_alone
proc read_spef { args } {
  read_spef_alone {*}$args
  read_constraints
}

source [file dirname [info script]]/eco.tcl
