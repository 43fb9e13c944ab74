# Clock and slack reports shared by the clock tree and hold stages

# Register arrivals of each clock at each corner (ps), from the clock_arrival procedures
# that the SDC sources: {clock {corner {count min max mean}}}
proc register_arrivals {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      if { [string match $::divider_pattern [get_full_name [$pin instance]]] } {
        continue
      }
      dict for {corner time} $corners {
        dict lappend times $corner [expr {1e12 * $time}]
      }
    }
    dict for {corner values} $times {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      dict set found $clock $corner [list [llength $values] [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values] $mean]
    }
  }
  return $found
}

# Clock arrival at one pin, per corner (ps)
proc arrival_at { pin } {
  set found {}
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    dict for {corner time} $corners {
      dict set found $corner [expr {1e12 * $time}]
    }
  }
  return $found
}

# Worst slack per clock
proc worst_slack { clock side } {
  set paths [find_timing_paths -path_group $clock -path_delay $side -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Register arrivals per clock, then SRAMs and pins, worst slack and paths
proc clock_report { stage } {
  global clocks
  set report [open [report_file ${stage}_clocks.rpt] w]
  puts $report "clock corner registers min_ps max_ps mean_ps spread_ps"
  dict for {clock corners} [register_arrivals] {
    dict for {corner values} $corners {
      lassign $values count low high mean
      puts $report [format "%s %s %d %.1f %.1f %.1f %.1f" $clock $corner $count $low $high $mean [expr {$high - $low}]]
    }
  }
  set sram_times {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical *u_ram] -filter "name == clk"] {
    dict for {corner time} [arrival_at $pin] {
      dict lappend sram_times $corner $time
    }
  }
  if { [dict size $sram_times] == 0 } {
    error "no SRAM clock pin found"
  }
  dict for {corner values} $sram_times {
    puts $report [format "sram_clk %s %d %.1f %.1f" $corner [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  foreach port {clk_bus_out clk_link_out} {
    dict for {corner time} [arrival_at [sta::find_pin $port]] {
      puts $report [format "port %s %s %.1f" $port $corner $time]
    }
  }

  puts $report "clock worst_setup_ps worst_hold_ps"
  foreach clock [concat $clocks {clk_bus_out clk_link_out}] {
    puts $report "$clock [worst_slack $clock max] [worst_slack $clock min]"
  }
  puts $report "tns_setup_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]]"
  puts $report "tns_hold_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd min]}]]"
  close $report
  puts [exec cat [report_file ${stage}_clocks.rpt]]

  report_clock_latency -clocks $clocks -digits 1 > [report_file ${stage}_latency.rpt]
  report_clock_skew -setup -digits 1 > [report_file ${stage}_skew.rpt]
  report_clock_skew -hold -digits 1 >> [report_file ${stage}_skew.rpt]
  file delete [report_file ${stage}_paths.rpt]
  foreach clock $clocks {
    report_checks -path_group $clock -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> [report_file ${stage}_paths.rpt]
    report_checks -path_group $clock -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> [report_file ${stage}_paths.rpt]
  }
}
