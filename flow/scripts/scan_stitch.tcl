# Scan chains of vhub: 8 chains shared out among the clock trees as the SDC
# lists them, each ordered by location, stitched after placement
source [file dirname [info script]]/load.tcl

# Main settings
set chain_count 8
set band_height 10.0
set divider_pattern {u_clocks.*_divider*}
set lockup_cell DLLx1_ASAP7_75t_L

read_db $build_dir/3_1_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Clock trees by their roots in the clock unit
set roots {core *u_root_mux.u_mux bus *u_bus_mux.u_mux link *u_link_mux.u_mux}

proc tree_of { net } {
  global roots tree_cache
  if { [info exists tree_cache($net)] } {
    return $tree_cache($net)
  }
  set tree ""
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set driver [$iterm getInst]
    foreach {name pattern} $roots {
      if { [string match $pattern [$driver getName]] } {
        set tree $name
      }
    }
    if { $tree eq "" } {
      set master [[$driver getMaster] getName]
      if { [string match ICG* $master] } {
        set tree [tree_of [[$driver findITerm CLK] getNet]]
      } elseif { [regexp {^(BUF|INV|HB|CKINV)} $master] } {
        foreach input [$driver getITerms] {
          if { [$input isInputSignal] } {
            set tree [tree_of [$input getNet]]
          }
        }
      }
    }
  }
  if { $tree eq "" } {
    error "clock net [$net getName] leads to no clock root"
  }
  set tree_cache($net) $tree
  return $tree
}

# Scan flops by tree
set flops [dict create core {} bus {} link {}]
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    dict lappend flops [tree_of [[$inst findITerm CLK] getNet]] $inst
  }
}
set total 0
dict for {tree list} $flops {
  incr total [llength $list]
}

# Chains per tree as the SDC lists them, one clock a chain: the SDC times
# each chain's scan_in and scan_out against the clock of its tree
set sdc_text [exec cat $::env(VHUB_SDC)]
if { ![regexp {set scan_chain_clocks \{([^\}]*)\}} $sdc_text -> sdc_chains] } {
  error "the SDC gives no scan_chain_clocks list"
}
set shares [dict create core 0 bus 0 link 0]
foreach clock $sdc_chains {
  if { ![regexp {^clk_(core|bus|link)$} $clock -> tree] } {
    error "scan_chain_clocks names $clock, not a tree's clock"
  }
  dict incr shares $tree
}
set expected {}
dict for {tree share} $shares {
  if { ($share == 0) != ([llength [dict get $flops $tree]] == 0) } {
    error "the SDC gives $share chains to the $tree tree, which has [llength [dict get $flops $tree]] scan flops"
  }
  lappend expected {*}[lrepeat $share clk_$tree]
}
if { [llength $sdc_chains] != $chain_count || [join $sdc_chains " "] ne [join $expected " "] } {
  error "scan_chain_clocks must list $chain_count chains, core first, then bus, then link: {$sdc_chains}"
}
puts "scan chains by tree: $shares"

proc location { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each tree is cut into vertical slices of equal count, one chain a slice,
# and each slice is walked in horizontal bands, alternating direction
proc order_slice { insts band } {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Clock unit registers stay inside a chain. The dividers are clocked at the
# root, well ahead of the trees, and one at a chain's end missed hold to its
# scan_out. Each one at an end moves next to the nearest other flop.
proc clock_unit { inst } {
  return [string match u_clocks.* [$inst getName]]
}

proc keep_clock_unit_inside { members } {
  set others [lsearch -all [lmap inst $members {clock_unit $inst}] 0]
  if { [llength $others] < 2 } {
    error "a chain with fewer than two flops outside the clock unit"
  }
  set first [lindex $others 0]
  set last [lindex $others end]
  set head [lrange $members 0 [expr {$first - 1}]]
  set tail [lrange $members [expr {$last + 1}] end]
  set body [lrange $members $first $last]
  if { [llength $tail] > 0 } {
    set body [linsert $body end-1 {*}$tail]
  }
  if { [llength $head] > 0 } {
    set body [linsert $body 1 {*}$head]
  }
  return $body
}

proc net_of { iterm name } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set report [open [report_file 3_2_stitch.rpt] w]
set chain 0
set band [expr {round($band_height * $dbu)}]
foreach tree {core bus link} {
  set share [dict get $shares $tree]
  if { $share == 0 } {
    continue
  }
  set by_x {}
  foreach inst [dict get $flops $tree] {
    lappend by_x [list [lindex [location $inst] 0] $inst]
  }
  set by_x [lsort -index 0 -integer $by_x]
  set count [llength $by_x]
  for { set slice 0 } { $slice < $share } { incr slice } {
    set first [expr {$slice * $count / $share}]
    set last [expr {($slice + 1) * $count / $share - 1}]
    set members {}
    foreach item [lrange $by_x $first $last] {
      lappend members [lindex $item 1]
    }
    set members [keep_clock_unit_inside [order_slice $members $band]]

    # scan_in, then QN to SI flop by flop
    set previous [$block findNet "scan_in\[$chain\]"]
    if { $previous eq "NULL" } {
      error "scan_in\[$chain\] has no net"
    }
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [net_of [$inst findITerm QN] "[$inst getName]_qn"]

      # A divider is clocked at the root, about 300 ps ahead of the registers
      # of its chain, and its scan path missed hold by 207 ps at FF (run 10).
      # A lockup latch on the divider's clock, open while it is low, holds the
      # bit for half a cycle.
      if { [string match $divider_pattern [$inst getName]] } {
        set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] "[$inst getName]_lockup"]
        set latched [odb::dbNet_create $block "[$inst getName]_lockup_q"]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [[$inst findITerm CLK] getNet]
        [$latch findITerm Q] connect $latched
        $latch setLocation {*}[$inst getLocation]
        $latch setPlacementStatus PLACED
        set previous $latched
      }
    }

    # scan_out through a buffer at the last flop, which replaces the RTL's tie
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    set out_net [odb::dbNet_create $block "scan_out_chain$chain"]
    $port connect $out_net
    if { $old ne "NULL" && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0 } {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set last_box [[lindex $members end] getBBox]
    $buffer setLocation [$last_box xMin] [$last_box yMin]
    $buffer setPlacementStatus PLACED

    puts $report "chain $chain tree $tree flops [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
    set position 0
    foreach inst $members {
      if { [clock_unit $inst] } {
        puts $report "  clock unit register $position of [llength $members]: [$inst getName]"
      }
      if { [string match $divider_pattern [$inst getName]] } {
        puts $report "  lockup latch after [$inst getName]"
      }
      incr position
    }
    if { [clock_unit [lindex $members 0]] || [clock_unit [lindex $members end]] } {
      error "chain $chain starts or ends on a clock unit register"
    }
    incr chain
  }
}
close $report
global_connect
detailed_placement
check_placement -verbose
puts [exec cat [report_file 3_2_stitch.rpt]]

save_stage 3_2_stitch.odb
