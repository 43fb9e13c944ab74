# Global placement, design repair and legalization of vhub
source [file dirname [info script]]/load.tcl

# Main settings
set density 0.62
set core_margin 2.16
set tree_fanout 24
set tree_threshold 64
set tree_buffer BUFx6f_ASAP7_75t_L

load_stage 2_3_scan.odb
set block [ord::get_db_block]

# A buffer at every port but the clocks, test ports included: the case
# analysis on test_mode and scan_en would make buffer_ports skip them.
unset_case_analysis [get_ports {test_mode scan_en}]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Placement without pins first, then pins by the cells that they serve
global_placement -skip_io -density $density
constrain_pins
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance $core_margin -min_distance 2 -min_distance_in_tracks
global_placement -timing_driven -density $density

# Fanout trees for scan_en, the synchronized resets and every other net of
# more than tree_threshold loads. repair_design buffers such a net as one
# long chain, which alone costs 2 to 3 ns, or behind one strong buffer: a net
# of 94 loads under a BUFx10 signed off at 0.32 to 0.34 ns of slew against
# the limit of 0.32 (run 17), once the ECO had added its hold buffers.
proc center { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc build_tree { net } {
  global tree_fanout tree_buffer block
  set master [[ord::get_db] findMaster $tree_buffer]
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  set level 0
  set added 0
  while { [llength $sinks] > $tree_fanout } {
    set groups [expr {int(ceil([llength $sinks] / double($tree_fanout)))}]
    set columns [expr {max(1, int(round(sqrt($groups))))}]
    set keyed {}
    foreach iterm $sinks {
      lappend keyed [concat [center $iterm] [list $iterm]]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set per_column [expr {int(ceil([llength $keyed] / double($columns)))}]
    set next {}
    for { set first 0 } { $first < [llength $keyed] } { incr first $per_column } {
      set column [lsort -integer -index 1 [lrange $keyed $first [expr {$first + $per_column - 1}]]]
      for { set start 0 } { $start < [llength $column] } { incr start $tree_fanout } {
        set group [lrange $column $start [expr {$start + $tree_fanout - 1}]]
        set name "[$net getName]_tree${level}_$added"
        set buffer [odb::dbInst_create $block $master $name]
        set branch [odb::dbNet_create $block $name]
        set x 0
        set y 0
        foreach item $group {
          lassign $item item_x item_y iterm
          incr x $item_x
          incr y $item_y
          $iterm disconnect
          $iterm connect $branch
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $branch
        [$buffer findITerm A] connect $net
        lappend next [$buffer findITerm A]
        incr added
      }
    }
    set sinks $next
    incr level
  }
  puts "fanout tree [$net getName]: $added buffers, $level levels"
}

foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set loads 0
  set clock 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
      if { [[$iterm getMTerm] getName] in {CLK clk} } {
        set clock 1
      }
    }
  }
  if { $loads > $tree_threshold && !$clock } {
    build_tree $net
  }
}
global_connect

# Slew, capacitance and fanout, then legal rows. scan_en is set free, since
# the resizer leaves a net under case analysis alone and sign-off judges its
# slew in every mode (1.6 ns on its tree in run 06).
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
save_stage 3_1_place.odb
