# Timing ECO at the slow corner in shift: hold. The scan inputs of the
# clk_bus chains miss hold most at SS, where the bus tree lags the mean
# arrival that their port delay counts from by the most (run 14: -31.2 ps).
set eco_corner slow
set eco_mode shift
set eco_input 5_3_eco_shift.odb
set eco_output 5_4_eco_shift_slow
set eco_repairs {hold}
set eco_route 0
source [file dirname [info script]]/eco.tcl
