# Timing ECO at the slow corner in func on the ECO's routed database: slew,
# setup and hold, then the detailed route of its nets. The stages before it
# read the nets that they left without wires as having none, and run 15 came
# out of them at -27.7 ps of setup, on a path whose driver's net had grown a
# chain of hold buffers.
set eco_corner slow
set eco_mode func
set eco_input 5_eco.odb
set eco_output 5_6_eco_final
set eco_repairs {design setup hold}
set eco_route 1
source [file dirname [info script]]/eco.tcl
