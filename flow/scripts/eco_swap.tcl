# Setup repair on the routed database by Vt swaps alone, at SS in func
#
# Each cell on a path that misses setup by less than the margin may take the
# next faster flavor (RVT to LVT, LVT to SLVT). The flavors share their
# footprint and pins, so no cell moves and no wire changes. The ECO's last
# stage reads the nets that it routes only from the placement estimate, and
# the route then cost up to 25 ps (run 16: +5.0 ps before, -19.8 ps after).
# A faster cell also shortens the hold paths through it, so every candidate's
# hold slack is read first in the hold modes and corners, each in a session of
# its own, and a cell with less than the guard stays as it is.
set script_dir [file dirname [info script]]
source $script_dir/load.tcl
source $script_dir/corner_gates.tcl
source $script_dir/net_names.tcl

# Main settings (ps)
set swap_input 5_eco.odb
set swap_output 5_5_eco_swap
set setup_margin 5.0
set hold_guard 15.0
set max_passes 20
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set hold_views {func typical func fast shift slow shift typical shift fast}

set ::SIGNOFF_MODE func
read_db $build_dir/$swap_input
read_corner_gates slow
set ::clock_tree_built 1
read_constraints
set_parasitics
set block [ord::get_db_block]
set db [ord::get_db]
rename_clashing_nets

# Extraction in a session of its own, as in the ECO stages
set ::env(VHUB_EXTRACT_INPUT) $swap_input
set ::env(VHUB_EXTRACT_OUTPUT) ${swap_output}.spef
exec openroad -no_init -exit $script_dir/extract.tcl > $build_dir/logs/${swap_output}_extract.log 2>@1
read_spef $build_dir/${swap_output}.spef

proc ps { seconds } {
  return [format %.1f [expr {1e12 * $seconds}]]
}
set report [open [report_file ${swap_output}.rpt] w]
puts $report "before setup_ps [ps [sta::worst_slack_cmd max]] hold_ps [ps [sta::worst_slack_cmd min]]"
flush $report

# Hold slack of each cell's output in each hold view, from sessions run side
# by side on the database given, with the worst per cell written to a file
proc read_hold_views { odb cells tag } {
  global script_dir build_dir hold_views
  set list_file $build_dir/${tag}_cells.txt
  set file [open $list_file w]
  puts $file [join $cells "\n"]
  close $file
  set jobs {}
  foreach {mode corner} $hold_views {
    set name ${tag}_${mode}_$corner
    set ::env(VHUB_SWAP_ODB) $odb
    set ::env(VHUB_SWAP_SPEF) $build_dir/$::env(VHUB_EXTRACT_OUTPUT)
    set ::env(VHUB_SWAP_MODE) $mode
    set ::env(VHUB_SWAP_CORNER) $corner
    set ::env(VHUB_SWAP_CELLS) $list_file
    set ::env(VHUB_SWAP_RESULT) $build_dir/$name.txt
    set ::env(VHUB_THREADS) 2
    file delete $build_dir/$name.txt
    lappend jobs $name [open "|openroad -no_init -exit $script_dir/eco_swap_hold.tcl >& $build_dir/logs/$name.log" w]
  }
  set ::env(VHUB_THREADS) $::vhub_threads
  set slacks {}
  foreach {name channel} $jobs {
    if { [catch { close $channel } message] } {
      error "hold view $name stopped: $message (see $build_dir/logs/$name.log)"
    }
    if { ![file exists $build_dir/$name.txt] } {
      error "hold view $name wrote no result"
    }
    set file [open $build_dir/$name.txt]
    foreach line [split [string trim [read $file]] "\n"] {
      lassign $line key value
      dict set slacks $name $key $value
    }
    close $file
  }
  return $slacks
}
set vhub_threads $::env(VHUB_THREADS)

# Candidates: combinational data cells on the failing paths, hold buffers aside
proc failing_ends {} {
  global setup_margin
  return [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 \
    -endpoint_path_count 1 -sort_by_slack]
}
proc path_cells { path_end } {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] ne "output" || [$pin is_top_level_port] } {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    set output [$inst findITerm [get_property $pin lib_pin_name]]
    # Clock cells keep their Vt: the ECO's clock balance set it
    if { $output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK" } {
      continue
    }
    if { [string match hold* [$inst getName]]
         || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram)} $master] } {
      continue
    }
    lappend cells $inst
  }
  return $cells
}
proc faster_master { inst } {
  global db faster
  set master [$inst getMaster]
  set name [$master getName]
  foreach {from to} $faster {
    if { [string match *$from $name] } {
      set next [$db findMaster [string range $name 0 end-[string length $from]]$to]
      if { $next ne "NULL" && [$next getWidth] == [$master getWidth]
           && [$next getHeight] == [$master getHeight] } {
        return $next
      }
      return ""
    }
  }
  return ""
}

set ends [failing_ends]
set candidates {}
foreach path_end $ends {
  foreach inst [path_cells $path_end] {
    if { [faster_master $inst] ne "" } {
      dict set candidates [$inst getName] 1
    }
  }
}
puts $report "failing_endpoints [llength $ends] candidates [dict size $candidates]"
flush $report

# Cells that keep the guard in every hold view
set allowed {}
if { [dict size $candidates] > 0 } {
  set slacks [read_hold_views $swap_input [dict keys $candidates] ${swap_output}_guard]
  foreach view [dict keys $slacks] {
    puts $report "before_swaps $view worst_hold_ps [dict get $slacks $view __design__]"
  }
  foreach name [dict keys $candidates] {
    set worst 1e9
    foreach view [dict keys $slacks] {
      if { ![dict exists $slacks $view $name] } {
        error "hold view $view has no slack for $name"
      }
      set worst [expr {min($worst, [dict get $slacks $view $name])}]
    }
    if { $worst >= $hold_guard } {
      dict set allowed $name 1
    }
  }
}
puts $report "candidates_within_guard [dict size $allowed]"
flush $report

# Test hook for the hold check's failing case: the cells in VHUB_SWAP_FORCE
# go one flavor faster here, past the guard
set swapped {}
if { [info exists ::env(VHUB_SWAP_FORCE)] } {
  foreach name [regexp -all -inline {\S+} $::env(VHUB_SWAP_FORCE)] {
    set inst [$block findInst $name]
    if { $inst eq "NULL" || [faster_master $inst] eq "" } {
      error "forced swap: no cell $name with a faster flavor"
    }
    set next [faster_master $inst]
    set from [[$inst getMaster] getName]
    $inst swapMaster $next
    dict set swapped $name [list $from [$next getName]]
  }
}

# Swap along each failing path, slowest cell first, until the path meets the
# margin; passes repeat while an endpoint fails and a swap was made
for { set pass 0 } { $pass < $max_passes } { incr pass } {
  # A swap updates the timing graph and frees the path ends found before it, so
  # keep the endpoint pins and find each path again
  set endpoints {}
  foreach path_end [failing_ends] {
    lappend endpoints [get_property $path_end endpoint]
  }
  if { [llength $endpoints] == 0 } {
    break
  }
  set progress 0
  foreach endpoint $endpoints {
    set path_end [lindex [find_timing_paths -to $endpoint -path_delay max] 0]
    set delays {}
    set previous ""
    foreach point [get_property $path_end points] {
      set arrival [get_property $point arrival]
      set pin [get_property $point pin]
      if { $previous ne "" && [get_property $pin direction] eq "output" } {
        lappend delays [list [[sta::sta_to_db_inst [$pin instance]] getName] [expr {$arrival - $previous}]]
      }
      set previous $arrival
    }
    foreach item [lsort -real -decreasing -index 1 $delays] {
      set name [lindex $item 0]
      if { ![dict exists $allowed $name] } {
        continue
      }
      set inst [$block findInst $name]
      set next [faster_master $inst]
      if { $next eq "" } {
        continue
      }
      set from [[$inst getMaster] getName]
      $inst swapMaster $next
      dict set swapped $name [list $from [$next getName]]
      set progress 1
      set slack [get_property [lindex [find_timing_paths -to $endpoint -path_delay max] 0] slack]
      if { $slack >= $setup_margin } {
        break
      }
    }
  }
  if { !$progress } {
    break
  }
}
puts $report "passes $pass cells_swapped [dict size $swapped]"
dict for {name change} $swapped {
  puts $report "swap $name [lindex $change 0] [lindex $change 1]"
}
puts $report "after setup_ps [ps [sta::worst_slack_cmd max]] hold_ps [ps [sta::worst_slack_cmd min]]"
flush $report

# Hold in every hold view after the swaps, on the written database
write_db $build_dir/$swap_output.odb.part
if { [dict size $swapped] > 0 } {
  set slacks [read_hold_views $swap_output.odb.part [dict keys $swapped] ${swap_output}_check]
  foreach view [lsort [dict keys $slacks]] {
    set worst 1e9
    dict for {name slack} [dict get $slacks $view] {
      if { $name ne "__design__" } {
        set worst [expr {min($worst, $slack)}]
      }
    }
    puts $report "after_swaps $view worst_hold_ps [dict get $slacks $view __design__] at_swapped_cells_ps [format %.1f $worst]"
    if { $worst < 0 } {
      close $report
      error "a swapped cell misses hold in $view ($worst ps)"
    }
  }
}
close $report
puts [exec cat [report_file ${swap_output}.rpt]]
file rename -force $build_dir/$swap_output.odb.part $build_dir/$swap_output.odb
