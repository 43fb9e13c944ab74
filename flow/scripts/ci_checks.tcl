# Tool checks on the placed vhub for CI: constraints, legal placement, supplies
source [file dirname [info script]]/load.tcl

read_db $::env(VHUB_CHECK_ODB)
read_timing_views
set_parasitics
set failures {}

# A constraint that matches nothing shows as a warning of read_sdc
read_constraints
foreach line [split $sdc_messages "\n"] {
  if { [regexp {WARNING|ERROR} $line] } {
    lappend failures "sdc: $line"
  }
}

# Unconstrained endpoints, unclocked registers, loops
# Endpoints that a set_max_delay bounds, and forwarded clock pins, are not unconstrained.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
tee -variable setup_messages -quiet [list check_setup -verbose -unconstrained_endpoints \
  -no_clock -multiple_clock -loops -generated_clocks]
foreach line [split $setup_messages "\n"] {
  set item [string trim $line]
  if { $item eq "" || [string match "Warning:*" $item] } {
    continue
  }
  if { $item in $clock_sources } {
    continue
  }
  set pins [get_pins -quiet $item]
  if { [llength $pins] == 1 && [llength [find_timing_paths -to $pins -path_delay max]] > 0 } {
    continue
  }
  lappend failures "check_setup: $item"
}

# Legal cells and macros
if { [catch { check_placement -verbose } message] } {
  lappend failures "check_placement: $message"
}

# Supplies
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    lappend failures "check_power_grid $net: $message"
  }
}

if { [llength $failures] > 0 } {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  puts "ci checks: [llength $failures] failures"
  exit 1
}
puts "ci checks: pass"
