# Hold slack at the outputs of the listed cells, and the worst of the design,
# in one mode and at one corner
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corner_gates.tcl
source [file dirname [info script]]/net_names.tcl

set ::SIGNOFF_MODE $::env(VHUB_SWAP_MODE)
read_db $build_dir/$::env(VHUB_SWAP_ODB)
read_corner_gates $::env(VHUB_SWAP_CORNER)
set ::clock_tree_built 1
read_constraints
set_parasitics
rename_clashing_nets
read_spef $::env(VHUB_SWAP_SPEF)

# A pin without a hold path reads as a huge slack
proc hold_slack { pin } {
  set worst 1e9
  foreach edge {rise fall} {
    set value [get_property $pin slack_min_$edge]
    if { [string is double -strict $value] && abs($value) < 1e6 } {
      set worst [expr {min($worst, $value)}]
    }
  }
  return $worst
}

set input [open $::env(VHUB_SWAP_CELLS)]
set names [split [string trim [read $input]] "\n"]
close $input
set output [open $::env(VHUB_SWAP_RESULT).part w]
puts $output [list __design__ [format %.2f [expr {1e12 * [sta::worst_slack_cmd min]}]]]
foreach name $names {
  set inst [sta::find_instance $name]
  if { $inst eq "NULL" || $inst eq "" } {
    error "no cell $name"
  }
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set worst [expr {min($worst, [hold_slack $pin])}]
  }
  puts $output [list $name [format %.2f $worst]]
}
close $output
file rename -force $::env(VHUB_SWAP_RESULT).part $::env(VHUB_SWAP_RESULT)
