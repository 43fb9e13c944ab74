# Named paths of the placed design: the pool read and the arbiter stages
source [file dirname [info script]]/load.tcl

load_stage 3_place.odb
estimate_parasitics -placement

set report $::env(VHUB_BUILD)/reports/3_place_named_paths.rpt
set channel [open $report w]

proc register_pins { pattern pin } {
  return [get_pins -of_objects [get_cells $pattern] -filter "name == $pin"]
}

proc named_path { title args } {
  global channel
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    error "no path for $title"
  }
  set path [lindex $paths 0]
  puts $channel [format "%-34s slack %7.1f ps  from %s  to %s" $title [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Pool read: SRAM output through the 8:1 bank mux into each read register
set macro_clocks [register_pins u_pool.u_bank*.u_ram clk]
named_path "pool read, core readers" -from $macro_clocks -to [register_pins u_pool.pool_rd_data* D]
named_path "pool read, requestor 2" -from $macro_clocks -to [register_pins u_pool.axi_rd_data* D]

# Arbiter: registered ready bits into stage one, stage one into stage two, stage two into the grant
named_path "arbiter stage one" -to [register_pins u_arbiter.stage_* D]
named_path "arbiter stage two" -from [register_pins u_arbiter.stage_* CLK] -to [register_pins u_arbiter.hold_* D]
named_path "arbiter grant" -from [register_pins u_arbiter.hold_* CLK] -to [register_pins u_arbiter.grant_* D]
named_path "arbiter busy update" -to [register_pins u_arbiter.busy_bits* D]

close $channel
puts [exec cat $report]
