# Functional ECO of release 1.1 on the 1.0 final database: the receive hold.
# The new logic, synthesized by Yosys from eco/rx_hold_logic.v, goes in front
# of the D input of the link port's ready register, reading the outputs of
# the RX path's payload FIFO counter and the packet engine's header FIFO
# counter. Only the new cells are legalized, and only the nets whose pins
# changed are routed again. 1.0's ECO scripts stay as they are, so the
# routing loop below repeats theirs.
set script_dir [file dirname [info script]]
source $script_dir/load.tcl
source $script_dir/net_names.tcl

read_db $::env(VHUB_ECO_START)
read_corner slow
set_parasitics
set block [ord::get_db_block]
set report [open [report_file 7_eco_function.rpt] w]

# Cells and nets of the synthesized logic, from Yosys's netlist
# (write_verilog -noattr): one cell per instance, named connections
set text [exec cat $::env(VHUB_ECO_LOGIC)]
set cells {}
foreach {match master name pins} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set connections {}
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
    lappend connections $pin [string trim $net]
  }
  lappend cells [list $master $name $connections]
}
if { [llength $cells] == 0 } {
  error "no cells read from $::env(VHUB_ECO_LOGIC)"
}

# The logic's ports on the database: registers by their RTL names
proc register { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "register $pattern: [llength $found] matches"
  }
  return [lindex $found 0]
}
proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}
set ready [register {link_rx_ready$_DFF_P_}]
set ports [dict create ready_old [pin_net $ready D]]
for { set bit 0 } { $bit < 4 } { incr bit } {
  dict set ports "payload_count_n\[$bit\]" [pin_net [register [format {u_rx_path.fifo_count\\\[%d\\\]*} $bit]] QN]
}
for { set bit 0 } { $bit < 3 } { incr bit } {
  dict set ports "header_count_n\[$bit\]" [pin_net [register [format {u_packet_engine.fifo_count\\\[%d\\\]*} $bit]] QN]
}

# Fill goes, and the finish stage places it again
remove_fillers
global_route -start_incremental

# New nets: the ready register's D input and the logic's inner nets
set ready_next [odb::dbNet_create $block eco_rx_hold_ready_next]
[$ready findITerm D] disconnect
[$ready findITerm D] connect $ready_next
dict set ports ready_next $ready_next
set touched {}
foreach {port net} $ports {
  dict set touched [$net getName] $net
}

set new_cells {}
foreach cell $cells {
  lassign $cell master_name name connections
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master eco_rx_hold[string map {_ {}} $name]]
  foreach {pin net_name} $connections {
    if { [dict exists $ports $net_name] } {
      set net [dict get $ports $net_name]
    } else {
      set inner eco_rx_hold_net[string map {_ {}} $net_name]
      set net [$block findNet $inner]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block $inner]
      }
      dict set touched $inner $net
    }
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
      error "$master_name has no pin $pin"
    }
    $iterm connect $net
  }
  lappend new_cells $inst
}
add_global_connection -net VDD -inst_pattern {^eco_rx_hold.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^eco_rx_hold.*} -pin_pattern {^VSS$} -ground
global_connect

# Each new cell starts at the middle of the register pins that its logic
# reads and drives, and legalization moves only new cells
set xs {}
set ys {}
foreach net [dict values $ports] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match eco_rx_hold* [$inst getName]] } {
      continue
    }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set x [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}]
set y [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
foreach inst $new_cells {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if { $inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of the new cells and of the cells that abut them in their row (the
# router found no access point on such a neighbor's pin, DRT-1231, run 14)
set site [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst $new_cells {
  set box [$inst getBBox]
  foreach neighbor [$block getInsts] {
    set other [$neighbor getBBox]
    if { [$other yMin] != [$box yMin] || [$other xMax] < [$box xMin] - $site
         || [$other xMin] > [$box xMax] + $site } {
      continue
    }
    foreach iterm [$neighbor getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" } {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts $report "cells_added [llength $new_cells]"
foreach inst $new_cells {
  set location [$inst getLocation]
  puts $report [format "cell %s %s at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
}
puts $report "nets_routed_again [dict size $touched]"
flush $report
global_route -end_incremental -congestion_report_file [report_file 7_eco_function_congestion.rpt]

# Detailed route in a session of its own, again after a stop on a pin
# without an access point, with that pin's net taken out too
set attempt 0
while { 1 } {
  write_db $build_dir/7_eco_function.pre.odb
  set ::env(VHUB_ROUTE_INPUT) 7_eco_function.pre.odb
  set ::env(VHUB_ROUTE_OUTPUT) 7_eco_function.odb.part
  set ::env(VHUB_ROUTE_DRC) 7_eco_function_drc.rpt
  set log $build_dir/logs/7_eco_function_route$attempt.log
  if { ![catch { exec openroad -no_init -exit $script_dir/eco_route.tcl > $log 2>@1 }] } {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [exec cat $log]]
  if { [llength $pins] == 0 || $attempt >= 5 } {
    error "the ECO's detailed route stopped, see $log"
  }
  foreach {match pin} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if { $inst eq "NULL" } {
      error "the detailed route stopped on $pin, which is not in the database"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    puts $report "route_stop $attempt $pin net [$net getName]"
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  flush $report
  incr attempt
}
file delete $build_dir/7_eco_function.pre.odb
set violations [regexp -all -line {^\s*violation type:} [exec cat [report_file 7_eco_function_drc.rpt]]]
puts $report "detailed_route_violations $violations"
close $report
if { $violations > 0 } {
  error "the ECO's detailed route left $violations violations"
}
puts [exec cat [report_file 7_eco_function.rpt]]

# The finish stage reads the routed database under the name of 1.0's last
# ECO stage
file rename -force $build_dir/7_eco_function.odb.part $build_dir/5_5_eco_swap.odb
