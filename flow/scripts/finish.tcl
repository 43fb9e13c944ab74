# Fill, supply connections and the final database, DEF and netlist of vhub
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/net_names.tcl

# Main settings
set clocks {clk_core clk_bus clk_link}
set fill_masters {}
foreach tag $vt_tags {
  lappend fill_masters FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

set ::clock_tree_built 1
load_stage 5_6_eco_hold.odb
set block [ord::get_db_block]

# Fill cells of every Vt flavor, and no decap cells, which can break spacing
# to the wires after routing
filler_placement $fill_masters
check_placement -verbose

# Supplies, with the rules of the power grid stage
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr unconnected
    }
  }
}
if { $unconnected > 0 } {
  error "$unconnected supply pins are not connected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [report_file 6_final_$net.rpt]
}

rename_clashing_nets

# Final views. The database and DEF are written before extraction, which
# drops the router's patches.
set physical_only {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^(FILLER|TAPCELL)} $master] && $master ni $physical_only } {
    lappend physical_only $master
  }
}
save_stage 6_final.odb
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $physical_only $build_dir/final.v

# Timing on extracted parasitics, at the slow corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
proc worst_slack { clock side } {
  set paths [find_timing_paths -path_group $clock -path_delay $side -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}
set fill_count 0
foreach inst [$block getInsts] {
  if { [string match FILLER* [[$inst getMaster] getName]] } {
    incr fill_count
  }
}
set report [open [report_file 6_final.rpt] w]
puts $report "fill_cells $fill_count"
puts $report "clock worst_setup_ps worst_hold_ps"
foreach clock [concat $clocks {clk_bus_out clk_link_out}] {
  puts $report "$clock [worst_slack $clock max] [worst_slack $clock min]"
}
puts $report "tns_setup_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]]"
puts $report "tns_hold_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd min]}]]"

# Register arrivals per clock, dividers left out
puts $report "clock registers min_ps mean_ps max_ps"
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set times {}
  dict for {pin corners} $pins {
    if { ![string match u_clocks.*_divider* [get_full_name [$pin instance]]] } {
      lappend times [expr {1e12 * [lindex $corners 1]}]
    }
  }
  puts $report [format "%s %d %.1f %.1f %.1f" $clock [llength $times] [tcl::mathfunc::min {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}
close $report
puts [exec cat [report_file 6_final.rpt]]
foreach clock $clocks {
  report_checks -path_group $clock -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> [report_file 6_final_paths.rpt]
  report_checks -path_group $clock -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> [report_file 6_final_paths.rpt]
}
report_design_area
