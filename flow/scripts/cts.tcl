# Clock trees of vhub, then setup repair on the propagated clocks at the slow corner
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clock_report.tcl

# Main settings (ps, um)
set clocks {clk_core clk_bus clk_link}
set root_buffer BUFx16f_ASAP7_75t_SL
set trunk_buffer BUFx24_ASAP7_75t_SL
set trunk_span 120
# Branch buffers from the bottom level up, and the leaf drivers
set level_buffers {BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
# Bottom nodes drive up to about 16 leaf drivers. With 14, run 11's 902 bus
# leaf drivers came out at 64.4 per bottom node of three levels, one over, and
# took a fourth level (30 ps more on the bus tree, and the core padded after it).
set bottom_fanout 16
# The link tree's 48 leaf drivers on one level of four bottom nodes spread
# over 51 ps (run 10)
set min_branch_levels 2
set leaf_buffer BUFx3_ASAP7_75t_SL
set sram_buffer BUFx8_ASAP7_75t_SL
# The SRAM clock pin takes 25 fF. Into it a BUFx8 took 35 ps at SS against
# the 21 to 23 ps of a leaf driver, and balancing only delays, so the
# bus-written SRAMs, which sit at leaf level, came 13 to 15 ps after the
# registers of their bottom node.
set bus_sram_buffer BUFx12f_ASAP7_75t_SL
set divider_load_buffer BUFx4f_ASAP7_75t_SL
set balance_buffer BUFx4f_ASAP7_75t_SL
set balance_step 13.0
set gate_cluster_size 10
set gate_cluster_span 20
set gate_cell ICGx4_ASAP7_75t_SL
set setup_margin 20.0
set divider_pattern {u_clocks.*_divider*}
set delay_pattern {u_clocks.u_*_delay.*}
set divider_cell SDFHx4_ASAP7_75t_SL
set delay_cell HB4xp67_ASAP7_75t_SL
set clock_mux_cell AO22x2_ASAP7_75t_SL
set clock_inverter_cell INVx3_ASAP7_75t_SL
set pad_buffer BUFx12f_ASAP7_75t_SL
set port_buffer BUFx12f_ASAP7_75t_SL
set pad_delay 12.0
set crossing_margin 20.0
# The core tree is padded to within core_lead of the bus tree's mean, unless
# that takes its latest sink, register or SRAM clock pin, past core_cap at
# the placement estimate (15 ps under the 350 ps limit, for what routing adds)
set core_lead 10.0
set core_cap 335.0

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

# The platform's clock wire is 51 ohm/um. The trees' inner nets are routed on
# M6 and M7, so we estimate them on M6 (11.9 ohm/um); leaf nets take the
# signal estimate.
set_wire_rc -clock -layer M6

# Root mux next to the clock pin, and a strong buffer after each clock mux.
# The AO22 muxes drove the long wire to the tree roots themselves (240 ps of
# slew and 145 ps at the root mux alone).
proc pin_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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
set root_location [list $pin_x [expr {[[$block getCoreArea] yMax] - 4 * [[$root_mux getMaster] getHeight]}]]
$root_mux setLocation {*}$root_location
# scan_clk drives the root mux directly, as clk_core does. The placement
# stage buffers it, because it is no clock in func, and the buffer delayed
# every tree by 20 ps in shift (run 17).
set bterm [$block findBTerm scan_clk]
set port_net [$bterm getNet]
foreach iterm [$port_net getITerms] {
  set buffer [$iterm getInst]
  if { ![string match BUF* [[$buffer getMaster] getName]] } {
    continue
  }
  set buffered_net [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  foreach load [$buffered_net getITerms] {
    $load disconnect
    $load connect $port_net
  }
  odb::dbNet_destroy $buffered_net
}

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

# Divided clock paths at speed. The bus and link trees start behind the
# divider, an inverter and their mux, 115 ps after the core root at the slow
# corner (run 06), so these cells and the root mux take the fastest Vt and
# the dividers a stronger drive. All of them move to the root mux, where
# the three trunks start; the placer had put the bus mux 160 um from the
# bus tree's center and the dividers 33 ps of wire from the root buffer.
# The shift-mode delay cells stand in for the divider path, so they take
# the same Vt: in RVT they started the divided trees 31 ps later in shift
# than the SLVT dividers do in func (run 17).
proc swap_vt { inst master_name } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "no master $master_name for [$inst getName]"
  }
  $inst swapMaster $master
}
proc move_to_root { inst } {
  $inst setLocation {*}$::root_location
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match $divider_pattern $name] } {
    swap_vt $inst $divider_cell
    move_to_root $inst
  } elseif { [string match $delay_pattern $name] } {
    swap_vt $inst $delay_cell
    move_to_root $inst
  } elseif { [string match u_clocks.u_*_mux.u_mux $name] } {
    swap_vt $inst $clock_mux_cell
    move_to_root $inst
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if { $driver ne "NULL" && [string match INV* [[[$driver getInst] getMaster] getName]] } {
        swap_vt [$driver getInst] $clock_inverter_cell
        move_to_root [$driver getInst]
      }
    }
  }
}

# The dividers' other loads, the phase logic left where the placer put it,
# take a buffer of their own beside the divider, so that the divider itself
# drives a short net. Moved without it, the bus divider drove 22 fF at 60 ps.
# The same holds for the clock inverters between a divider and its mux: in
# run 25's first tree stage the bus divider's inverter also drove a phase
# gate 170 um away, and clk_bus came out 45 ps later than in run 24.
set clock_path_cells {}
foreach inst [$block getInsts] {
  if { [string match $divider_pattern [$inst getName]] } {
    lappend clock_path_cells $inst
  } elseif { [string match INV* [[$inst getMaster] getName]] && [$inst getLocation] eq $root_location } {
    set net [[$inst findITerm Y] getNet]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [string match u_clocks.u_*_mux.u_mux [[$iterm getInst] getName]] } {
        lappend clock_path_cells $inst
        break
      }
    }
  }
}
foreach inst $clock_path_cells {
  foreach output [$inst getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
      continue
    }
    set net [$output getNet]
    set items {}
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if { ![$iterm isInputSignal] || ([string match INV* [[$load getMaster] getName]] && [$load getLocation] eq $root_location)
           || [string match u_clocks.u_*_mux.u_mux [$load getName]] } {
        continue
      }
      lappend items [concat [pin_center $iterm] [list $iterm]]
    }
    if { [llength $items] == 0 } {
      continue
    }
    set name "[$net getName]_logic"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $divider_load_buffer] $name]
    set branch [odb::dbNet_create $block $name]
    foreach item $items {
      [lindex $item 2] disconnect
      [lindex $item 2] connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation {*}$root_location
    $buffer setPlacementStatus PLACED
  }
}

set root_net [buffer_after u_clocks.u_root_mux.u_mux $root_buffer]
set bus_root_net [buffer_after u_clocks.u_bus_mux.u_mux $root_buffer]
set link_root_net [buffer_after u_clocks.u_link_mux.u_mux $root_buffer]

# Clock gate cloning. A synthesized gate serves a whole register bank, up to
# 183 flops over 60 by 120 um, and the tree builder then hangs a three-level
# tree under it that it balances against the free registers with delay
# buffers (run 05: 130 ps of skew and 490 ps to the gated flops). Each gate is
# copied once for every cluster of at most gate_cluster_size loads within
# gate_cluster_span, so that it sits about where a leaf buffer would. Twelve
# loads within 30 um left eight clock pins at 144 ps of slew at the typical
# corner (run 06).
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

# Repair may clone a clock mux with a large fanout, and the clone carries no
# generated clock
set_dont_touch [get_cells {u_clocks.u_root_mux.u_mux u_clocks.u_bus_mux.u_mux u_clocks.u_link_mux.u_mux}]

# SRAMs written from the bus tree as well as the core tree (the descriptor and
# context RAMs). They hang at leaf level, level with their core registers,
# and not one level up: a lead of about 35 ps took run 19's bus-to-core
# crossing skew to 133.6 ps at these clock pins. Their core-launched inputs
# then take their 50 ps of SRAM hold from hold repair.
set bus_facing_srams {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"]
  if { [llength [find_timing_paths -from [get_clocks clk_bus] -to $inputs -path_delay max -group_path_count 1]] > 0 } {
    lappend bus_facing_srams [$inst getName]
  }
}
puts "SRAMs written from the bus tree: [llength $bus_facing_srams] ([join $bus_facing_srams {, }])"
if { [llength $bus_facing_srams] == 0 } {
  error "no SRAM is written from the bus tree; the descriptor and context RAMs are"
}

# Sinks that stay off the trees while they are built. The SRAMs hang one
# level above their registers, and the dividers and shift-mode delay cells
# go back on the root, so that the divided trees start early.
set held {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    lappend held [list sram $iterm]
  } elseif { [string match *_lockup [$inst getName]] } {
    lappend held [list lockup $iterm]
  } elseif { [string match $divider_pattern [$inst getName]] } {
    lappend held [list divider $iterm]
  } elseif { [string match $delay_pattern [$inst getName]] } {
    lappend held [list delay $iterm]
  }
}
foreach kind {divider delay lockup} {
  if { [llength [lsearch -all -index 0 $held $kind]] != 2 } {
    error "expected two ${kind}s on [$root_net getName], found [llength [lsearch -all -index 0 $held $kind]]"
  }
}
foreach item $held {
  [lindex $item 1] disconnect
}

# The forwarded clock pins take a leaf driver of their own tree afterwards
set forwarded {clk_bus_out u_clocks.u_bus_mux.u_mux clk_link_out u_clocks.u_link_mux.u_mux}
foreach {port mux} $forwarded {
  [$block findBTerm $port] disconnect
}
delete_generated_clock [get_clocks {clk_bus_out clk_link_out}]

# Leaf level. Free registers get a leaf buffer for each cluster, as the gated
# ones have their cloned gate, so that both sit one leaf driver below the
# same tree level.
proc add_leaf_buffers { net } {
  global leaf_buffer gate_cluster_size gate_cluster_span
  set block [ord::get_db_block]
  set items {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      lappend items [concat [pin_center $iterm] [list $iterm]]
    }
  }
  set index 0
  foreach group [cluster_loads $items $gate_cluster_size $gate_cluster_span] {
    set name "[$net getName]_leaf$index"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_buffer] $name]
    set branch [odb::dbNet_create $block $name]
    $branch setSigType CLOCK
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm Y] connect $branch
    [$buffer findITerm A] connect $net
    place_at_center $buffer $group
    incr index
  }
  return $index
}

# Branch levels. Each node splits its leaf drivers into four groups of equal
# count along the longer side, twice, and a buffer at the group's center
# drives the four nodes below. Every leaf driver is thus the same number of
# levels from the root, and each level's wires are about half as long as the
# one above.
proc split_in_two { items } {
  if { [llength $items] < 2 } {
    return [list $items {}]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $items] / 2}]
  return [list [lrange $items 0 [expr {$half - 1}]] [lrange $items $half end]]
}

proc tree_node { items depth name } {
  global level_buffers bottom_nodes upper_nodes
  set block [ord::get_db_block]
  if { $depth > 0 } {
    set children {}
    set index 0
    foreach half [split_in_two $items] {
      foreach quarter [split_in_two $half] {
        if { [llength $quarter] > 0 } {
          lappend children [tree_node $quarter [expr {$depth - 1}] ${name}_$index]
          incr index
        }
      }
    }
    set items $children
  }
  set master [lindex $level_buffers [expr {min($depth, [llength $level_buffers] - 1)}]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set branch [odb::dbNet_create $block $name]
  $branch setSigType CLOCK
  foreach item $items {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm Y] connect $branch
  place_at_center $buffer $items
  if { $depth == 0 } {
    lappend bottom_nodes $buffer
  } elseif { $depth == 1 } {
    lappend upper_nodes $buffer
  }
  lassign [$buffer getLocation] x y
  return [list $x $y [$buffer findITerm A]]
}

# One tree for each domain. The trunk runs from the root buffer at the clock
# pin to the center node in segments of about trunk_span, a repeater between
# each two. The count is the distance in whole spans, rounded down by the
# integer division, less one, so a trunk of under two spans has no repeater:
# with one more repeater than whole spans, run 15's 265 um bus trunk had two
# repeaters of 38 and 40 ps, and the core and link trunks were padded after it.
# Rounded to the nearest span instead, the 205 um (1.7 span) bus trunk of run
# 25's placement took one repeater and its bottom nodes came out 1.4 ps later.
proc build_tree { net } {
  global bottom_fanout trunk_buffer trunk_span
  set block [ord::get_db_block]
  set leaf_buffers [add_leaf_buffers $net]
  set items {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend items [concat [pin_center $iterm] [list $iterm]]
    }
  }
  set count [llength $items]
  set depth [expr {max($::min_branch_levels, int(ceil(log($count / double($bottom_fanout)) / log(4.0))))}]
  lassign [tree_node $items $depth "[$net getName]_tree"] center_x center_y center_input

  set root [[$net getFirstOutput] getInst]
  lassign [$root getLocation] root_x root_y
  set dbu [$block getDbUnitsPerMicron]
  set distance [expr {abs($center_x - $root_x) + abs($center_y - $root_y)}]
  set repeaters [expr {max(0, int(round($distance / ($trunk_span * $dbu))) - 1)}]
  set upstream $net
  for { set index 1 } { $index <= $repeaters } { incr index } {
    set fraction [expr {double($index) / ($repeaters + 1)}]
    set name "[$net getName]_trunk$index"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] $name]
    set downstream [odb::dbNet_create $block $name]
    $downstream setSigType CLOCK
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $downstream
    $buffer setLocation [expr {int($root_x + $fraction * ($center_x - $root_x))}] \
      [expr {int($root_y + $fraction * ($center_y - $root_y))}]
    $buffer setPlacementStatus PLACED
    set upstream $downstream
  }
  $center_input connect $upstream
  puts "tree [$net getName]: $count leaf drivers ($leaf_buffers leaf buffers), $depth branch levels, $repeaters trunk repeaters"
  return $depth
}

set tree_depths {}
foreach {clock net} [list clk_core $root_net clk_bus $bus_root_net clk_link $link_root_net] {
  set bottom_nodes {}
  set upper_nodes {}
  dict set tree_depths $clock [build_tree $net]
  dict set tree_bottoms $clock $bottom_nodes
  dict set tree_uppers $clock $upper_nodes
}

# Dividers, their lockup latches and the shift-mode delay cells on the root
# mux's own output, ahead of the root buffer, so that the divided trees start
# 20 ps earlier, and in shift where they do in func (R10)
set mux_net [[[$block findInst u_clocks.u_root_mux.u_mux] findITerm Y] getNet]
foreach item [concat [lsearch -all -inline -index 0 $held divider] [lsearch -all -inline -index 0 $held delay] \
  [lsearch -all -inline -index 0 $held lockup]] {
  [lindex $item 1] connect $mux_net
}

# SRAMs and forwarded pins beside the bottom nodes. Each SRAM gets a buffer
# of its own on the nearest node one level up, so that it sees its clock one
# leaf driver ahead of its registers, except the SRAMs written from the bus
# tree, whose buffer sits on the nearest bottom node like a leaf driver and is
# balanced with them. Hung on a bottom node without a buffer, an SRAM clock
# pin loaded that node and the registers under it came 80 ps late (run 10).
proc nearest_node { nodes x y } {
  set best ""
  set best_distance 0
  foreach node $nodes {
    lassign [$node getLocation] node_x node_y
    set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
    if { $best eq "" || $distance < $best_distance } {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

foreach item [lsearch -all -inline -index 0 $held sram] {
  set iterm [lindex $item 1]
  lassign [pin_center $iterm] x y
  if { [[$iterm getInst] getName] in $bus_facing_srams } {
    set node [nearest_node [dict get $tree_bottoms clk_core] $x $y]
  } else {
    set node [nearest_node [dict get $tree_uppers clk_core] $x $y]
  }
  set name "[[$iterm getInst] getName]_clock"
  set master [expr {[[$iterm getInst] getName] in $bus_facing_srams ? $bus_sram_buffer : $sram_buffer}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set branch [odb::dbNet_create $block $name]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect [[$node findITerm Y] getNet]
  [$buffer findITerm Y] connect $branch
  $iterm connect $branch
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Each forwarded pin gets a driver of its own beside it, since a leaf net
# carried to the pin had 450 ps of slew there (run 05)
foreach {port clock} {clk_bus_out clk_bus clk_link_out clk_link} {
  lassign [location_of_bterm $port] pin_x pin_y
  set driver_y [expr {[[$block getCoreArea] yMax] - 2 * [[[ord::get_db] findMaster $port_buffer] getHeight]}]
  set node [nearest_node [dict get $tree_bottoms $clock] $pin_x $driver_y]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] ${port}_driver]
  set port_net [odb::dbNet_create $block ${port}_driver]
  $port_net setSigType CLOCK
  [$driver findITerm A] connect [[$node findITerm Y] getNet]
  [$driver findITerm Y] connect $port_net
  [$block findBTerm $port] connect $port_net
  $driver setLocation $pin_x $driver_y
  $driver setPlacementStatus PLACED
}
# Balance. Branches of unequal reach leave some bottom nodes early; each one
# more than half a step ahead of the latest nodes gets delay buffers at its
# input, counted from the mean arrival of the registers below it. The target
# is the 95th percentile of the nodes, so a few outliers don't set it.
proc plain_name { name } {
  return [string map {\\ {}} $name]
}

proc node_arrivals { clock nodes arrivals } {
  set found {}
  foreach node $nodes {
    set times {}
    foreach driver_input [[[$node findITerm Y] getNet] getITerms] {
      if { ![$driver_input isInputSignal] } {
        continue
      }
      set leaf [$driver_input getInst]
      foreach output [$leaf getITerms] {
        if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
          continue
        }
        foreach sink [[$output getNet] getITerms] {
          set name [plain_name "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
          if { [dict exists $arrivals $name] } {
            lappend times [dict get $arrivals $name]
          }
        }
      }
    }
    if { [llength $times] > 0 } {
      dict set found $node [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
  return $found
}

# Leaf drivers' mean register arrival, each driver standing for itself
proc leaf_arrivals { clock nodes arrivals } {
  set found {}
  foreach node $nodes {
    foreach driver_input [[[$node findITerm Y] getNet] getITerms] {
      if { ![$driver_input isInputSignal] } {
        continue
      }
      set leaf [$driver_input getInst]
      set times {}
      foreach output [$leaf getITerms] {
        if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
          continue
        }
        foreach sink [[$output getNet] getITerms] {
          set name [plain_name "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
          if { [dict exists $arrivals $name] } {
            lappend times [dict get $arrivals $name]
          }
        }
      }
      if { [llength $times] > 0 } {
        dict set found $leaf [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      }
    }
  }
  return $found
}

proc balance_tree { clock nodes level percentile } {
  global balance_buffer balance_step
  set block [ord::get_db_block]
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    dict set arrivals [plain_name [get_full_name $pin]] [expr {1e12 * [dict get $corners slow]}]
  }
  # SRAM clock pins count as well, so that a buffer of a bus-written SRAM on a
  # bottom node is balanced like the leaf drivers beside it
  if { $clock eq "clk_core" } {
    foreach pin [get_pins -of_objects [get_cells -hierarchical *u_ram] -filter "name == clk"] {
      dict set arrivals [plain_name [get_full_name $pin]] [dict get [arrival_at $pin] slow]
    }
  }
  if { $level eq "node" } {
    set times [node_arrivals $clock $nodes $arrivals]
  } else {
    set times [leaf_arrivals $clock $nodes $arrivals]
  }
  set sorted [lsort -real [dict values $times]]
  set target [lindex $sorted [expr {int($percentile * ([llength $sorted] - 1))}]]
  set added 0
  dict for {node time} $times {
    set count [expr {int(round(($target - $time) / $balance_step))}]
    if { $count < 1 } {
      continue
    }
    set input [$node findITerm [expr {[string match ICG* [[$node getMaster] getName]] ? "CLK" : "A"}]]
    set upstream [$input getNet]
    $input disconnect
    for { set index 0 } { $index < $count } { incr index } {
      set name "[$node getName]_balance$index"
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $balance_buffer] $name]
      set downstream [odb::dbNet_create $block $name]
      $downstream setSigType CLOCK
      [$buffer findITerm A] connect $upstream
      [$buffer findITerm Y] connect $downstream
      $buffer setLocation {*}[$node getLocation]
      $buffer setPlacementStatus PLACED
      set upstream $downstream
      incr added
    }
    $input connect $upstream
  }
  puts [format "balance %s: %d %s drivers from %.1f to %.1f ps, target %.1f, %d buffers" \
    $clock [llength $sorted] $level [lindex $sorted 0] [lindex $sorted end] $target $added]
}

# Each pass is judged on legal placement, since legalizing the new buffers
# moves them and their wires change
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
foreach {level percentile} {node 0.95 leaf 0.90 leaf 0.90} {
  detailed_placement
  estimate_parasitics -placement
  foreach clock $clocks {
    balance_tree $clock [dict get $tree_bottoms $clock] $level $percentile
  }
}

proc mean_arrival { arrivals clock } {
  return [lindex [dict get $arrivals $clock slow] 3]
}

# Trunk padding. The divided trees start behind the divider and their mux,
# so the core trunk gets buffers until its mean arrival at the slow corner is
# within core_lead of the bus tree's or its latest sink reaches core_cap,
# whichever comes first, and the link trunk until it is within
# crossing_margin - core_lead of the padded core. The core stays ahead where
# it must, because its own insertion limit is 70 ps below the divided trees'
# limit. The dividers and the shift-mode delay cells stay ahead of the padding.
proc pad_trunk { net count {first 0} } {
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
    set name "[$net getName]_pad[expr {$first + $index}]"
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

proc remove_pad { inst } {
  set upstream [[$inst findITerm A] getNet]
  set downstream [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$downstream getITerms] {
    $iterm disconnect
    $iterm connect $upstream
  }
  odb::dbNet_destroy $downstream
}

# Latest core sink at the slow corner, registers and SRAM clock pins
proc core_latest { arrivals } {
  set latest [lindex [dict get $arrivals clk_core slow] 2]
  foreach pin [get_pins -of_objects [get_cells -hierarchical *u_ram] -filter "name == clk"] {
    set latest [expr {max($latest, [dict get [arrival_at $pin] slow])}]
  }
  return $latest
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals [register_arrivals]
set bus_mean [mean_arrival $arrivals clk_bus]

# The core trunk takes one buffer at a time and is timed after each, because
# a pad buffer costs 13 to 19 ps, the most where it drives the trunk wire.
# Counted at once in steps of pad_delay, three buffers put the core mean 12 ps
# past its target and a descriptor RAM 17 ps past core_cap.
set core_net $root_net
set count 0
while { $bus_mean - $core_lead - [mean_arrival $arrivals clk_core] > $pad_delay / 2 } {
  pad_trunk $core_net 1 $count
  estimate_parasitics -placement
  set padded [register_arrivals]
  if { [core_latest $padded] > $core_cap } {
    remove_pad [$block findInst "[$core_net getName]_pad$count"]
    break
  }
  set arrivals $padded
  incr count
}
estimate_parasitics -placement
set arrivals [register_arrivals]
puts [format "trunk padding clk_core: %d buffers, mean %.1f ps against %.1f ps, latest sink %.1f ps against %.1f ps" \
  $count [mean_arrival $arrivals clk_core] [expr {$bus_mean - $core_lead}] [core_latest $arrivals] $core_cap]

# Every crossing of the link tree is with the core, so the link follows the
# padded core, crossing_margin - core_lead behind it. That is bus_mean -
# crossing_margin when the core reaches its target. In run 25's first tree
# stage the core stopped at its cap 55 ps ahead of the bus, and a link padded
# to the bus put the link-to-core gate crossings at 78.8 ps.
set target [expr {min($bus_mean - $crossing_margin,
                      [mean_arrival $arrivals clk_core] + $core_lead - $crossing_margin)}]
set count [expr {int(round(($target - [mean_arrival $arrivals clk_link]) / $pad_delay))}]
puts "trunk padding clk_link: [format %.1f [mean_arrival $arrivals clk_link]] ps against [format %.1f $target] ps, $count buffers"
if { $count > 0 } {
  pad_trunk [$block findNet [$link_root_net getName]] $count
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
