# Nets whose wires the ECO stages changed: the routed database against the
# ECO's, net by net (length and shape count of each wire)
proc wires { path } {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set found {}
  foreach net [[[$db getChip] getBlock] getNets] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      dict set found [$net getId] [list [$wire length] [$wire count]]
    }
  }
  return $found
}

set before [wires $::env(VHUB_BUILD)/5_route.odb]
set after [wires $::env(VHUB_BUILD)/5_eco.odb]
set same 0
set changed 0
set gone 0
dict for {id wire} $before {
  if { ![dict exists $after $id] } {
    incr gone
  } elseif { [dict get $after $id] eq $wire } {
    incr same
  } else {
    incr changed
  }
}
set new [llength [lmap id [dict keys $after] {expr {[dict exists $before $id] ? [continue] : $id}}]]
set report [open $::env(VHUB_BUILD)/reports/5_eco_wires.rpt w]
puts $report "routed_nets_before [dict size $before]"
puts $report "same_wires $same"
puts $report "new_wires $changed"
puts $report "wires_removed $gone"
puts $report "new_nets_routed $new"
close $report
puts [exec cat $::env(VHUB_BUILD)/reports/5_eco_wires.rpt]
