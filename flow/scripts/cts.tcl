# Clock trees of vhub, then setup and hold repair on the propagated clocks
source [file dirname [info script]]/load.tcl

# Main settings (ps, um)
set clocks {clk_core clk_bus clk_link}
set tree_buffer BUFx12f_ASAP7_75t_L
set root_buffer BUFx16f_ASAP7_75t_L
set setup_margin 0.0
set hold_margin 3.0
set divider_pattern {u_clocks.*_divider*}
set gate_cluster_diameter 30
set gate_cell ICGx4_ASAP7_75t_L
set buffer_distance 60
set pad_buffer BUFx12f_ASAP7_75t_L
set pad_delay 15.0
set crossing_margin 10.0
set hold_buffer_percent 40
set max_clock_span 50
set min_split_loads 4

# Slow and fast views. The SRAMs have only their typical view, in both.
proc read_corner_views {} {
  global platform_dir vt_names macro_masters
  source $platform_dir/liberty_suppressions.tcl
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt $vt_names {
      foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_*.lib*]] {
        if { ![string match *FAKE* $lib] } {
          read_liberty -corner $corner $lib
        }
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
  }
}

read_db $build_dir/3_place.odb
read_corner_views
read_constraints
set_parasitics
set_cell_limits
set block [ord::get_db_block]

# The platform's clock wire is 51 ohm/um. The trees are routed on M4 to M7,
# so we estimate them on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# Root mux next to the clock pin, and a strong buffer after each clock mux.
# The AO22 muxes drove the long wire to the tree roots themselves (240 ps of
# slew and 145 ps at the root mux alone).
proc location_of_bterm { name } {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc buffer_after { inst_name master_name } {
  set block [ord::get_db_block]
  set driver [$block findInst $inst_name]
  set net [[$driver findITerm Y] getNet]
  set name "[$net getName]_root"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set branch [odb::dbNet_create $block $name]
  $branch setSigType CLOCK
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $branch
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  return $branch
}

set root_mux [$block findInst u_clocks.u_root_mux.u_mux]
lassign [location_of_bterm clk_core] pin_x pin_y
$root_mux setLocation $pin_x [expr {[[$block getCoreArea] yMax] - 4 * [[$root_mux getMaster] getHeight]}]
set root_net [buffer_after u_clocks.u_root_mux.u_mux $root_buffer]
buffer_after u_clocks.u_bus_mux.u_mux $root_buffer
buffer_after u_clocks.u_link_mux.u_mux $root_buffer
# Clock gates at a drive that carries the wire to their own tree's root.
# ICGx1 gave 100 to 150 ps and up to 330 ps of slew there.
foreach inst [$block getInsts] {
  if { [string match ICGx1_* [[$inst getMaster] getName]] } {
    $inst swapMaster [[ord::get_db] findMaster $gate_cell]
  }
}
detailed_placement

# The tree builder clones a clock mux with a large fanout, and the clone
# carries no generated clock
set_dont_touch [get_cells {u_clocks.u_root_mux.u_mux u_clocks.u_bus_mux.u_mux u_clocks.u_link_mux.u_mux}]

# Sinks that stay off the tree builder. The SRAMs would get a macro tree of
# their own, clocked well apart from their registers, and the dividers would
# sit a whole core tree deep, so that the divided trees started after it.
set held {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    lappend held [list sram $iterm]
  } elseif { [string match $divider_pattern [$inst getName]] } {
    lappend held [list divider $iterm]
  }
}
if { [llength [lsearch -all -index 0 $held divider]] != 2 } {
  error "expected the two divider registers on [$root_net getName], found [llength [lsearch -all -index 0 $held divider]]"
}
foreach item $held {
  [lindex $item 1] disconnect
}

# The forwarded clock pins are off the tree builder as well, and take a leaf
# of their own tree afterwards
set forwarded {clk_bus_out u_clocks.u_bus_mux.u_mux clk_link_out u_clocks.u_link_mux.u_mux}
foreach {port mux} $forwarded {
  [$block findBTerm $port] disconnect
}

# Trees. The forwarded clocks share their nets with the divided clocks,
# which stops the tree builder (CTS-0114), so they are left out until the
# constraints are read again.
delete_generated_clock [get_clocks {clk_bus_out clk_link_out}]
clock_tree_synthesis -buf_list $tree_buffer -root_buf $root_buffer \
  -sink_clustering_enable -apply_ndr none -distance_between_buffers $buffer_distance -dont_use_dummy_load -repair_clock_nets \
  -macro_clustering_size 8 -macro_clustering_max_diameter $gate_cluster_diameter

# Dividers at the root, next to the root mux
foreach item [lsearch -all -inline -index 0 $held divider] {
  [lindex $item 1] connect $root_net
}

# SRAMs one buffer ahead of the registers around them: each takes the input
# net of the nearest leaf buffer of the core tree
proc pin_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set leaves {}
set leaf_pattern "clkbuf_leaf_*_[$root_net getName]*"
foreach inst [$block getInsts] {
  if { [string match $leaf_pattern [$inst getName]] } {
    lappend leaves $inst
  }
}
if { [llength $leaves] == 0 } {
  error "no leaf buffers of the core tree ($leaf_pattern)"
}
foreach item [lsearch -all -inline -index 0 $held sram] {
  set iterm [lindex $item 1]
  lassign [pin_center $iterm] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if { $best eq "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect [[$best findITerm A] getNet]
}

# Long clock nets split by bisection. Some of the tree builder's nets from a
# branch to its leaf buffers span 100 to 140 um of the pool, and global
# routing then gave one of them 190 fF and 1.1 ns of wire delay.
proc load_groups { items } {
  global max_clock_span
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if { [llength $items] < 2 || $width + $height <= $max_clock_span * $dbu } {
    return [list $items]
  }
  set items [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $items] / 2}]
  return [concat [load_groups [lrange $items 0 [expr {$half - 1}]]] [load_groups [lrange $items $half end]]]
}

proc split_clock_net { net } {
  global tree_buffer
  set block [ord::get_db_block]
  set items {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend items [concat [pin_center $iterm] [list $iterm]]
    }
  }
  set groups [load_groups $items]
  if { [llength $groups] < 2 } {
    return 0
  }
  set added 0
  foreach group $groups {
    if { [llength $group] < 2 } {
      continue
    }
    set name "[$net getName]_split$added"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tree_buffer] $name]
    set branch [odb::dbNet_create $block $name]
    $branch setSigType CLOCK
    set x 0
    set y 0
    foreach item $group {
      lassign $item item_x item_y iterm
      incr x $item_x
      incr y $item_y
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr added
  }
  return $added
}

set split_nets 0
set split_buffers 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![regexp {^(clkbuf|delaybuf)_} [[$driver getInst] getName]] } {
    continue
  }
  if { [llength [$net getITerms]] < $min_split_loads + 1 } {
    continue
  }
  set added [split_clock_net $net]
  if { $added > 0 } {
    incr split_nets
    incr split_buffers $added
  }
}
puts "long clock nets: $split_nets split with $split_buffers buffers"

# Forwarded clock pins on the nearest leaf of their tree, so that they see
# about the registers' arrival
proc drives_flops { inst } {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { [regexp {^S?DFF} [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

proc nearest_leaf { pattern x y } {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] && [drives_flops $inst] } {
      lassign [$inst getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if { $best eq "" || $distance < $best_distance } {
        set best $inst
        set best_distance $distance
      }
    }
  }
  if { $best eq "" } {
    error "no buffer that matches $pattern drives flops"
  }
  return $best
}
foreach {port mux} $forwarded {
  set tree_net [[[[$block findInst $mux] findITerm Y] getNet] getName]_root
  set leaf [nearest_leaf "clkbuf_*_${tree_net}*" {*}[location_of_bterm $port]]
  [$block findBTerm $port] connect [[$leaf findITerm Y] getNet]
}

# Register arrivals of each clock at each corner (ps), from the sign-off helper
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

proc mean_arrival { arrivals clock } {
  return [lindex [dict get $arrivals $clock slow] 3]
}

# Trunk padding. The divided trees start behind the divider and their mux,
# so the core and link trunks get buffers until their mean arrival at the slow
# corner is within the margin of the bus tree's. The dividers and the
# shift-mode delay cells stay ahead of the padding.
proc pad_trunk { net count } {
  global pad_buffer
  set block [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  set loads {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if { [$iterm isInputSignal] && ![string match $::divider_pattern $name] && ![string match u_clocks.u_*_delay.* $name] } {
      lappend loads $iterm
    }
  }
  set upstream $net
  for { set index 0 } { $index < $count } { incr index } {
    set name "[$net getName]_pad$index"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $pad_buffer] $name]
    set downstream [odb::dbNet_create $block $name]
    $downstream setSigType CLOCK
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $downstream
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    set upstream $downstream
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $upstream
  }
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals [register_arrivals]
set target [expr {[mean_arrival $arrivals clk_bus] - $crossing_margin}]
foreach {clock net_name} [list clk_core [$root_net getName] clk_link clk_link_out_root] {
  set count [expr {int(round(($target - [mean_arrival $arrivals $clock]) / $pad_delay))}]
  puts "trunk padding $clock: [format %.1f [mean_arrival $arrivals $clock]] ps against [format %.1f $target] ps, $count buffers"
  if { $count > 0 } {
    pad_trunk [$block findNet $net_name] $count
  }
}
detailed_placement

read_constraints
estimate_parasitics -placement
report_clock_latency -clocks $clocks -digits 1 > [report_file 4_cts_latency_tree.rpt]


# Repair on the propagated clocks
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

# Hold repair also covers the scan paths: scan_en is set free for it, as in
# shift, where the chains run on the same trees.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Clock report: register arrivals per clock and corner, then SRAMs and pins
proc arrival_at { pin } {
  set found {}
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    dict for {corner time} $corners {
      dict set found $corner [expr {1e12 * $time}]
    }
  }
  return $found
}

set report [open [report_file 4_cts_clocks.rpt] w]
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

# Worst slack per clock
proc worst_slack { clock side } {
  set paths [find_timing_paths -path_group $clock -path_delay $side -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}
puts $report "clock worst_setup_ps worst_hold_ps"
foreach clock [concat $clocks {clk_bus_out clk_link_out}] {
  puts $report "$clock [worst_slack $clock max] [worst_slack $clock min]"
}
puts $report "tns_setup_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]]"
puts $report "tns_hold_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd min]}]]"
close $report
puts [exec cat [report_file 4_cts_clocks.rpt]]

report_clock_latency -clocks $clocks -digits 1 > [report_file 4_cts_latency.rpt]
report_clock_skew -setup -digits 1 > [report_file 4_cts_skew.rpt]
report_clock_skew -hold -digits 1 >> [report_file 4_cts_skew.rpt]
foreach clock $clocks {
  report_checks -path_group $clock -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> [report_file 4_cts_paths.rpt]
  report_checks -path_group $clock -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> [report_file 4_cts_paths.rpt]
}
report_design_area
save_stage 4_cts.odb
