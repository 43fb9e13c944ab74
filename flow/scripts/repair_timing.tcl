# Setup repair of the placed and stitched vhub, with a slack report per clock
source [file dirname [info script]]/load.tcl

# Main settings
set setup_margin 0.0
set clocks {clk_core clk_bus clk_link}

load_stage 3_2_stitch.odb
estimate_parasitics -placement

proc worst_slack { clock } {
  set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set before [dict create]
foreach clock $clocks {
  dict set before $clock [worst_slack $clock]
}

# The chain nets are new since the last design repair
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

set report [open [report_file 3_place_timing.rpt] w]
puts $report "clock worst_slack_ps_before worst_slack_ps_after"
foreach clock $clocks {
  puts $report "$clock [dict get $before $clock] [worst_slack $clock]"
}
puts $report "tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]]"

# Cells by Vt flavor
set flavors [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavor] } {
    if { ![string match TAPCELL* [[$inst getMaster] getName]] } {
      dict incr flavors $flavor
      incr cells
    }
  }
}
puts $report "cells $cells"
dict for {flavor count} $flavors {
  puts $report "cells_${flavor}VT $count [format %.1f [expr {100.0 * $count / $cells}]]%"
}
close $report
puts [exec cat [report_file 3_place_timing.rpt]]

foreach clock $clocks {
  report_checks -path_group $clock -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> [report_file 3_place_paths.rpt]
}
report_design_area
save_stage 3_place.odb
