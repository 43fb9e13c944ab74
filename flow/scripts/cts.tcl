# Clock trees of vhub, then setup repair on the propagated clocks at the slow corner
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clock_report.tcl

# Main settings (ps, um)
set clocks {clk_core clk_bus clk_link}
set tree_buffer BUFx12f_ASAP7_75t_SL
set root_buffer BUFx16f_ASAP7_75t_SL
set setup_margin 20.0
set divider_pattern {u_clocks.*_divider*}
set delay_pattern {u_clocks.u_*_delay.*}
set gate_cluster_diameter 30
set gate_cluster_size 10
set gate_cluster_span 20
set gate_cell ICGx4_ASAP7_75t_SL
set divider_cell SDFHx4_ASAP7_75t_SL
set clock_mux_cell AO22x2_ASAP7_75t_SL
set clock_inverter_cell INVx3_ASAP7_75t_SL
set buffer_distance 60
set pad_buffer BUFx12f_ASAP7_75t_SL
set port_buffer BUFx12f_ASAP7_75t_SL
set pad_delay 12.0
set crossing_margin 10.0
set core_lead 50.0
set max_clock_span 60
set min_split_loads 4

read_db $build_dir/3_place.odb
read_corner slow
read_constraints
set_parasitics
set_cell_limits
set block [ord::get_db_block]

# Tie cells, one for each load. Synthesis leaves one tie cell for each value,
# whose net then crosses the die with 1.6 ns of slew (run 07).
foreach pin {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 1 [get_lib_pins */$pin]
}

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
# The placement stage's port buffers on the forwarded clock pins go, since
# each pin gets a driver of its own from its tree below
foreach port {clk_bus_out clk_link_out} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set driver [$port_net getFirstOutput]
  if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set buffer [$driver getInst]
  set mux_net [[$buffer findITerm A] getNet]
  $bterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $port_net
  $bterm connect $mux_net
}

set root_net [buffer_after u_clocks.u_root_mux.u_mux $root_buffer]
set bus_root_net [buffer_after u_clocks.u_bus_mux.u_mux $root_buffer]
set link_root_net [buffer_after u_clocks.u_link_mux.u_mux $root_buffer]
# Divided clock paths at speed. The bus and link trees start behind the
# divider, an inverter and their mux, 115 ps after the core root at the slow
# corner (run 06), so these cells and the root mux take the fastest Vt and
# the dividers a stronger drive.
proc swap_vt { inst master_name } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "no master $master_name for [$inst getName]"
  }
  $inst swapMaster $master
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match $divider_pattern $name] } {
    swap_vt $inst $divider_cell
  } elseif { [string match u_clocks.u_*_mux.u_mux $name] } {
    swap_vt $inst $clock_mux_cell
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if { $driver ne "NULL" && [string match INV* [[[$driver getInst] getMaster] getName]] } {
        swap_vt [$driver getInst] $clock_inverter_cell
      }
    }
  }
}

# Clock gate cloning. A synthesized gate serves a whole register bank, up to
# 183 flops over 60 by 120 um, and the tree builder then hangs a three-level
# tree under it that it balances against the free registers with delay
# buffers (run 05: 130 ps of skew and 490 ps to the gated flops). Each gate is
# copied once for every cluster of at most gate_cluster_size loads within
# gate_cluster_span, so that it sits about where a leaf buffer would. Twelve
# loads within 30 um left eight clock pins at 144 ps of slew at the typical
# corner (run 06).
proc pin_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cluster_loads { items max_count max_span } {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if { [llength $items] < 2 || ([llength $items] <= $max_count && $width + $height <= $max_span * $dbu) } {
    return [list $items]
  }
  set items [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $items] / 2}]
  return [concat [cluster_loads [lrange $items 0 [expr {$half - 1}]] $max_count $max_span] \
    [cluster_loads [lrange $items $half end] $max_count $max_span]]
}

proc place_at_center { inst group } {
  set x 0
  set y 0
  foreach item $group {
    incr x [lindex $item 0]
    incr y [lindex $item 1]
  }
  $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
  $inst setPlacementStatus PLACED
}

set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set items {}
  foreach iterm [$gated_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend items [concat [pin_center $iterm] [list $iterm]]
    }
  }
  set groups [cluster_loads $items $gate_cluster_size $gate_cluster_span]
  place_at_center $gate [lindex $groups 0]
  set index 0
  foreach group [lrange $groups 1 end] {
    set name "[$gate getName]_clone$index"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set branch [odb::dbNet_create $block $name]
    $branch setSigType CLOCK
    [$clone findITerm GCLK] connect $branch
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $branch
    }
    place_at_center $clone $group
    incr index
    incr clones
  }
}
puts "clock gates: [llength $gates] cloned into [expr {[llength $gates] + $clones}]"

# Clock gates at a drive that carries their cluster. ICGx1 gave 100 to 150 ps
# and up to 330 ps of slew on whole banks.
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
  } elseif { [string match $delay_pattern [$inst getName]] } {
    lappend held [list delay $iterm]
  }
}
foreach kind {divider delay} {
  if { [llength [lsearch -all -index 0 $held $kind]] != 2 } {
    error "expected two ${kind}s on [$root_net getName], found [llength [lsearch -all -index 0 $held $kind]]"
  }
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

# The cloned gates drive their clusters directly: their nets get no tree.
set gated_nets {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set_cts_config -skip_nets $gated_nets
clock_tree_synthesis -buf_list $tree_buffer -root_buf $root_buffer \
  -sink_clustering_enable -obstruction_aware \
  -apply_ndr none -distance_between_buffers $buffer_distance -dont_use_dummy_load -repair_clock_nets \
  -macro_clustering_size 8 -macro_clustering_max_diameter $gate_cluster_diameter

# The tree builder's latency balancing counts the divided trees' registers in
# the core tree while the dividers are held off it, and put 9 to 138 delay
# buffers ahead of the gates (runs 06 and 06a, 190 ps too late). The gated and
# free registers arrive within 20 ps of each other without them.
set balance_buffers {}
foreach inst [$block getInsts] {
  if { [string match delaybuf_* [$inst getName]] } {
    lappend balance_buffers [$inst getName]
  }
}
puts "balance buffers removed: [llength $balance_buffers]"
if { [llength $balance_buffers] > 0 } {
  remove_buffers {*}$balance_buffers
}

# Dividers and the shift-mode delay cells at the root, next to the root mux,
# so that in shift the divided trees start where they do in func (R10)
foreach item [concat [lsearch -all -inline -index 0 $held divider] [lsearch -all -inline -index 0 $held delay]] {
  [lindex $item 1] connect $root_net
}

# SRAMs one buffer ahead of the registers around them: each takes the input
# net of the nearest leaf buffer of the core tree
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
# branch to its leaf buffers spanned 100 to 140 um of the pool (run 04), and global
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
# about the registers' arrival. A leaf drives flops or the clock gates of
# their cluster.
proc drives_flops { inst } {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { [regexp {^(S?DFF|ICG)} [[[$iterm getInst] getMaster] getName]] } {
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
# Each pin gets a driver of its own beside it, fed from the leaf's input, since
# a leaf net carried to the pin had 450 ps of slew there (run 05).
foreach {port mux} $forwarded {
  set tree_net [[[[$block findInst $mux] findITerm Y] getNet] getName]_root
  lassign [location_of_bterm $port] pin_x pin_y
  set leaf [nearest_leaf "clkbuf_*_${tree_net}*" $pin_x $pin_y]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] ${port}_driver]
  set port_net [odb::dbNet_create $block ${port}_driver]
  $port_net setSigType CLOCK
  [$driver findITerm A] connect [[$leaf findITerm A] getNet]
  [$driver findITerm Y] connect $port_net
  [$block findBTerm $port] connect $port_net
  $driver setLocation $pin_x [expr {[[$block getCoreArea] yMax] - 2 * [[$driver getMaster] getHeight]}]
  $driver setPlacementStatus PLACED
}

proc mean_arrival { arrivals clock } {
  return [lindex [dict get $arrivals $clock slow] 3]
}

# Trunk padding. The divided trees start behind the divider and their mux,
# so the core trunk gets buffers until its mean arrival at the slow corner is
# within core_lead of the bus tree's, and the link trunk until it is within
# crossing_margin. The core stays ahead, because its own insertion limit is
# 70 ps below the divided trees' limit. The dividers and the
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
foreach {clock net_name lead} [list clk_core [$root_net getName] $core_lead clk_link [$link_root_net getName] $crossing_margin] {
  set target [expr {[mean_arrival $arrivals clk_bus] - $lead}]
  set count [expr {int(round(($target - [mean_arrival $arrivals $clock]) / $pad_delay))}]
  puts "trunk padding $clock: [format %.1f [mean_arrival $arrivals $clock]] ps against [format %.1f $target] ps, $count buffers"
  if { $count > 0 } {
    pad_trunk [$block findNet $net_name] $count
  }
}
detailed_placement

read_constraints
estimate_parasitics -placement
report_clock_latency -clocks $clocks -digits 1 > [report_file 4_1_cts_latency_tree.rpt]


# Setup repair on the propagated clocks at the slow corner. Hold is repaired
# in the next two stages, one corner each.
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
detailed_placement
check_placement -verbose
estimate_parasitics -placement

clock_report 4_1_cts
report_design_area
save_stage 4_1_cts.odb
