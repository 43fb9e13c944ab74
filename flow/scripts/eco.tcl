# Timing ECO on the routed database at one corner and in one mode, set by the
# stage script that sources this file (eco_corner, eco_mode, eco_input,
# eco_output, eco_repairs, eco_route). The repair reads the extraction of the
# wires as they stand; only new and resized cells are legalized, with every
# other cell locked; the wires of the nets on those cells go, and incremental
# global route gives them guides. The last stage routes them all at once: the
# detailed router's first passes skip every net that still has its wires.
set script_dir [file dirname [info script]]
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/net_names.tcl
source [file dirname [info script]]/eco_clock.tcl

# Main settings (ps)
set clocks {clk_core clk_bus clk_link}
set divider_pattern {u_clocks.*_divider*}
# The detailed route at the end moved hold by up to 8.2 ps from what the FF
# shift stage had left (+5.0 to -3.2 ps at msg_in_data[18], run 17)
set hold_margin 10.0
# Run 14 closed setup at SS in its first ECO stage and signed off at -11.1 ps
# after the FF hold stages and the detailed route
set setup_margin 10.0
# Hold buffers per stage, as a share of the cells. Run 20's trees routed with
# the bus tree 15 ps further behind the core at FF than estimated, and its FF
# stage stopped at 2% (1,638 buffers) with hold met but not by the margin.
set hold_buffer_percent 5
# The slew limit of the SDC and Liberty is met with this share to spare. Only
# the first stage repairs slew, and the later stages' hold buffers and route
# move it: with 10 ps, two SE pins of cloned clock gates on one scan_en branch
# of 63 loads ended at 0.3204 ns against 0.32 in run 24
set slew_margin 20

source $script_dir/corner_gates.tcl

set ::SIGNOFF_MODE $eco_mode
read_db $build_dir/$eco_input
read_corner_gates $eco_corner
set ::clock_tree_built 1
read_constraints
set_parasitics
set_cell_limits
set block [ord::get_db_block]

# The SPEF reader takes a node of a net named like a cell for that cell's pin
rename_clashing_nets

# Parasitics of the routed wires, extracted in a session of its own from the
# database on disk: extraction in this session would drop the router's
# patches, and the detailed router then took a million violations on wires
# that it had not touched (run 13's database)
proc extract_routed { odb name } {
  global script_dir build_dir
  set ::env(VHUB_EXTRACT_INPUT) $odb
  set ::env(VHUB_EXTRACT_OUTPUT) $name.spef
  exec openroad -no_init -exit $script_dir/extract.tcl > $build_dir/logs/$name.log 2>@1
  read_spef $build_dir/$name.spef
}
# Nets that an earlier stage left without wires read the placement estimate,
# and the extraction replaces it on every routed net. Read as no wire at all,
# they had hidden 21.7 ps of setup at SS behind six hold buffers (run 15). The
# estimate goes only into stages without repair_design, which estimated every
# net again there: the hold repair after it then found none of the 113 hold
# misses at SS that the stage's own report read (run 15).
set eco_estimate [expr {$eco_input ne "5_route.odb"}]
if { $eco_estimate && "design" in $eco_repairs } {
  error "repair_design runs only on the routed database, without the placement estimate"
}
if { $eco_estimate } {
  estimate_parasitics -placement
}
extract_routed $eco_input ${eco_output}_before
# The clock report names the func clocks
if { $eco_mode eq "func" } {
  clock_report ${eco_output}_before
}
set report [open [report_file ${eco_output}.rpt] w]
puts $report "corner $eco_corner mode $eco_mode"
puts $report "before setup_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] hold_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]"
flush $report

# The core tree's leaves that cross with the bus tree too early come later,
# first by Vt (eco_clock.tcl), before the cells are listed, so that the swaps
# count as no change: they need no placement and no routing. Delay buffers
# for the leaves still early follow in the repairs, as new cells.
if { "clock" in $eco_repairs } {
  if { $eco_mode ne "func" || $eco_corner ne "slow" } {
    error "the clock balance runs in func at the slow corner"
  }
  balance_core_clock $report
  clock_report ${eco_output}_balanced
  puts $report "after_clock setup_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] hold_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]"
  flush $report
}

# Every cell as it stands: name, master, location
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set cells_before [llength [$block getInsts]]

# In func, scan_en is free for slew and hold, as in the tree stages, so that
# repair_design keeps its fanout tree within the limits and hold covers the
# scan paths. Setup is repaired with scan_en low, as sign-off times func.
proc scan_enable_free { free } {
  global eco_mode
  if { $eco_mode ne "func" } {
    return
  }
  if { $free } {
    unset_case_analysis [get_ports scan_en]
  } else {
    set_case_analysis 0 [get_ports scan_en]
  }
}
global_route -start_incremental
foreach repair $eco_repairs {
  switch $repair {
    clock {
      delay_core_leaves $report
    }
    design {
      scan_enable_free 1
      repair_design -slew_margin $slew_margin
      scan_enable_free 0
    }
    setup {
      repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
    }
    hold {
      scan_enable_free 1
      repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
      scan_enable_free 0
    }
  }
}

puts $report "after_repair setup_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] hold_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]"
flush $report

# Cells that the repair added or resized move; every other cell stays
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name]
       && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The wires of every net on a new, resized or moved cell go, and are routed
# again, with the signal nets of the cells that abut them in their row: the
# router found no access point on such a neighbor's pin (DRT-1231, run 14)
set rows {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name]
       eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  lappend moved $inst
}
set touched {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
  set box [$inst getBBox]
  foreach item [dict get $rows [$box yMin]] {
    lassign $item xmin xmax neighbor
    if { $xmax < [$box xMin] - $site || $xmin > [$box xMax] + $site } {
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
set added [expr {[llength [$block getInsts]] - $cells_before}]
puts $report "cells_added $added"
puts $report "cells_changed [llength $changed]"
puts $report "cells_moved [llength $moved]"
puts $report "nets_routed_again [dict size $touched]"
flush $report
puts "eco: $added cells added, [llength $changed] new or resized, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file [report_file ${eco_output}_congestion.rpt]

# A stage that does not route leaves its nets to the next one
if { !$eco_route } {
  close $report
  puts [exec cat [report_file ${eco_output}.rpt]]
  save_stage $eco_output.odb
  return
}

# Detailed route in a session of its own. After a stop on a pin without an
# access point, that pin's net loses its wires as well, and the router runs
# again from the same database.
set attempt 0
while { 1 } {
  write_db $build_dir/$eco_output.pre.odb
  set ::env(VHUB_ROUTE_INPUT) $eco_output.pre.odb
  set ::env(VHUB_ROUTE_OUTPUT) $eco_output.odb.part
  set ::env(VHUB_ROUTE_DRC) ${eco_output}_drc.rpt
  set log $build_dir/logs/${eco_output}_route$attempt.log
  if { ![catch { exec openroad -no_init -exit $script_dir/eco_route.tcl > $log 2>@1 }] } {
    break
  }
  # Every pin that the router reported before it stopped, so that one more
  # attempt serves them all (run 17 took three, ten minutes each)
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
file delete $build_dir/$eco_output.pre.odb
set drc_file [report_file ${eco_output}_drc.rpt]
if { ![file exists $drc_file] } {
  error "detailed route wrote no violation report"
}
set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_file]]

# A violation that the router leaves takes the wires of its nets out, and
# they are routed once more on the routed database, with a strip along an
# SRAM's edges kept clear where the violation is against the SRAM (run 25:
# one M2 spacing marker between an SRAM and a net that the ECO had routed
# again)
set fix 0
while { $violations > 0 && $fix < 3 } {
  set nets [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} [exec cat $drc_file]] {set name}]]
  if { [llength $nets] == 0 } {
    break
  }
  puts $report "route_fix $fix nets $nets"
  flush $report
  file rename -force $build_dir/$eco_output.odb.part $build_dir/$eco_output.fix.odb
  file copy -force $drc_file [report_file ${eco_output}_drc$fix.rpt]
  set ::env(VHUB_FIX_REPORT) [report_file ${eco_output}_drc$fix.rpt]
  set ::env(VHUB_FIX_INPUT) $eco_output.fix.odb
  set ::env(VHUB_FIX_OUTPUT) $eco_output.odb.part
  set ::env(VHUB_FIX_DRC) ${eco_output}_drc.rpt
  set ::env(VHUB_FIX_NETS) $nets
  exec openroad -no_init -exit $script_dir/eco_route_fix.tcl > $build_dir/logs/${eco_output}_fix$fix.log 2>@1
  file delete $build_dir/$eco_output.fix.odb
  set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_file]]
  incr fix
}
puts $report "detailed_route_violations $violations"
flush $report
if { $violations > 0 } {
  error "the ECO's detailed route left $violations violations"
}

# The routed database keeps a temporary name until the timing after the ECO
# is read from its own extraction. This session holds the same netlist.
extract_routed $eco_output.odb.part $eco_output
if { $eco_mode eq "func" } {
  clock_report $eco_output
}
puts $report "after setup_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] hold_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]"
close $report
puts [exec cat [report_file ${eco_output}.rpt]]
file rename -force $build_dir/$eco_output.odb.part $build_dir/$eco_output.odb
