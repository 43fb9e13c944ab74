# Global and detailed routing of vhub, signals on M2 to M7 and clocks on M4 to M7
source [file dirname [info script]]/load.tcl

# Main settings
set clocks {clk_core clk_bus clk_link}
set layer_adjustment 0.25
set overflow_limit 200
set congestion_iterations 50
set setup_margin 10.0
set hold_margin 10.0

set ::clock_tree_built 1
load_stage 4_cts.odb
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

proc worst_slack { clock side } {
  set paths [find_timing_paths -path_group $clock -path_delay $side -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc timing_lines { stage } {
  global clocks
  set lines {}
  foreach clock [concat $clocks {clk_bus_out clk_link_out}] {
    lappend lines "$stage $clock setup [worst_slack $clock max] hold [worst_slack $clock min]"
  }
  lappend lines "$stage tns_setup_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]]"
  lappend lines "$stage tns_hold_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd min]}]]"
  return $lines
}

# Global route. Overflow that remains after the congestion iterations stops
# the stage here, ahead of hours of detailed routing.
set_global_routing_layer_adjustment M2-M7 $layer_adjustment
tee -variable grt_messages -quiet [list global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file [report_file 5_route_congestion.rpt] -allow_congestion -verbose]
puts $grt_messages
set overflow ""
foreach line [split $grt_messages "\n"] {
  if { [regexp {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total] } {
    set overflow $total
  }
}
if { $overflow eq "" } {
  error "global route: no congestion table in the router's messages"
}
set report [open [report_file 5_route.rpt] w]
puts $report "global_route_overflow $overflow"
close $report
if { $overflow > $overflow_limit } {
  write_db $build_dir/5_route_grt_failed.odb
  error "global route: $overflow overflow, over the limit of $overflow_limit"
}

estimate_parasitics -global_routing
set report [open [report_file 5_route.rpt] a]
puts $report [join [timing_lines global_route] "\n"]
close $report

# Setup and hold repair at the slow corner on the global routes' parasitics,
# then the moved nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file [report_file 5_route_congestion_repair.rpt]
estimate_parasitics -global_routing
set report [open [report_file 5_route.rpt] a]
puts $report [join [timing_lines global_route_repair] "\n"]
close $report

# Detailed route. ASAP7 has no antenna rules, so there is no antenna repair.
set drc_file [report_file 5_route_drc.rpt]
detailed_route -output_drc $drc_file -verbose 1
if { ![file exists $drc_file] } {
  error "detailed route wrote no violation report"
}
set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_file]]

save_stage 5_route.odb
set report [open [report_file 5_route.rpt] a]
puts $report "detailed_route_violations $violations"
close $report
puts [exec cat [report_file 5_route.rpt]]
