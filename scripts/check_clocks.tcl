# Clock insertion and skew of vhub in one mode at one corner
source [file dirname [info script]]/../flow/scripts/load.tcl

set mode $::env(VHUB_CLOCK_MODE)
set corner $::env(VHUB_CLOCK_CORNER)
set odb_file $::env(VHUB_CLOCK_ODB)
set spef_file [expr {[info exists ::env(VHUB_CLOCK_SPEF)] ? $::env(VHUB_CLOCK_SPEF) : ""}]
set report_name $::env(VHUB_CLOCK_REPORT)
set start_time [clock seconds]

# Limits (ps)
set insertion_limit {clk_core 350 clk_bus 420 clk_link 420}
set skew_limit 80
set crossing_limit 80
set required_crossings {{clk_core clk_bus} {clk_bus clk_core} {clk_core clk_link} {clk_link clk_core}}

# Tree roots: the test muxes. In shift every tree carries scan_clk, so the
# register's tree, not the timer's clock, names its domain.
set tree_roots {clk_core u_clocks?u_root_mux?u_mux clk_bus u_clocks?u_bus_mux?u_mux clk_link u_clocks?u_link_mux?u_mux}
set forwarded_ports {clk_bus_out clk_bus clk_link_out clk_link}
# Clock inputs of the mux cell (AO22: A2 and B2 are the selects)
set mux_clock_pins {A1 B1}

if { $mode ni {func shift} || $corner ni {slow fast} } {
  error "mode must be func or shift and corner slow or fast, not '$mode' '$corner'"
}

# Database and one corner's views. A second corner in the same session would
# give the generated clocks a source latency mixed from both.
read_db $odb_file
source $platform_dir/liberty_suppressions.tcl
set corner_tag [dict get {slow SS fast FF} $corner]
set libraries {}
foreach vt $vt_names {
  foreach library [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner_tag}_*.lib*]] {
    if { [string match *FAKE* $library] } {
      continue
    }
    # The kit links some older library names to newer files, which would then be read twice
    if { [file type $library] eq "link" } {
      set library [file join [file dirname $library] [file readlink $library]]
    }
    if { $library ni $libraries } {
      lappend libraries $library
      read_liberty $library
    }
  }
}
# The SRAMs have a typical view only, at both corners
foreach macro $macro_masters {
  lappend libraries $platform_dir/lib/NLDM/$macro.lib
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# Constraints as sign-off reads them
set ::env(SIGNOFF_MODE) $mode
unset -nocomplain ::env(VHUB_FLOW)
set ::clock_tree_built 1
read_constraints

# In shift, scan_en holds every clock gate's SE at 1. That makes a conditional
# arc of the ASAP7 gates always true, and OpenSTA then drops the unconditional
# CLK to GCLK arc that carries the rising edge, so every register behind a gate
# would lose its rising clock. We release scan_en here, which is the gates' own
# behavior in shift, and no clock path depends on it otherwise.
if { $mode eq "shift" } {
  unset_case_analysis [get_ports scan_en]
}

# Parasitics. A SPEF whose nets the database does not hold leaves those nets
# without wire, and the trees then read up to 100 ps early (a SPEF of a
# database before the finish stage renamed its nets), so every SPEF net must
# be found and every clock net driver annotated.
set spef_missing ""
set clock_unannotated ""
if { $spef_file ne "" } {
  tee -variable spef_messages -quiet [list read_spef $spef_file]
  set spef_missing [regexp -all {STA-1650} $spef_messages]
  tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
  if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
    error "parasitic annotation report not read"
  }
  set clock_unannotated 0
  set listed 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if { $name eq "" || [string match Found* $name] } {
      continue
    }
    incr listed
    set iterm [[ord::get_db_block] findITerm $name]
    if { $iterm eq "NULL" } {
      set bterm [[ord::get_db_block] findBTerm $name]
      if { $bterm eq "NULL" } {
        error "unannotated driver $name not found in the database"
      }
      set net [$bterm getNet]
    } else {
      set net [$iterm getNet]
    }
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      incr clock_unannotated
    }
  }
  if { $listed != $unannotated } {
    error "parasitic annotation report lists $listed of $unannotated unannotated drivers"
  }
  set parasitics "SPEF $spef_file, $unannotated drivers unannotated"
} else {
  set_parasitics
  # Inner clock nets are routed on M6 and M7, so they are estimated on M6 as
  # in the clock tree stage, not with the platform's 51 ohm/um clock wire.
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
  set parasitics "estimated from placement (no SPEF given), inner clock nets as M6 wire"
}
set parasitics_note "NOTE $corner corner parasitics $parasitics"
sta::worst_slack_cmd max

# A check with nothing measured fails
set checks {}
proc check { item subject measured limit } {
  global checks
  if { $measured eq "" } {
    lappend checks [list $item $subject none $limit FAIL]
  } else {
    set result [expr {$measured <= $limit ? "PASS" : "FAIL"}]
    if { ![string is integer -strict $measured] } {
      set measured [format %.1f $measured]
    }
    lappend checks [list $item $subject $measured $limit $result]
  }
}

proc ps { seconds } {
  return [expr {1e12 * $seconds}]
}

# Every master in use has a timing view
set missing_views {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  set type [[[ord::get_db] findMaster $master] getType]
  if { $type in {CORE_SPACER CORE_WELLTAP ENDCAP} } {
    continue
  }
  if { [llength [get_lib_cells -quiet */$master]] == 0 } {
    lappend missing_views $master
  }
}
check views "masters without Liberty" [llength $missing_views] 0
if { $spef_file ne "" } {
  check parasitics "SPEF nets not in the database" $spef_missing 0
  check parasitics "clock net drivers without parasitics" $clock_unannotated 0
}

# Tree of a clock pin: up through buffers, inverters and clock gates to a root mux
proc net_of { pin } {
  if { [$pin is_top_level_port] } {
    return [[$pin term] net]
  }
  return [$pin net]
}

proc driver_of { net } {
  set driver ""
  set pins [$net pin_iterator]
  while { [$pins has_next] } {
    set pin [$pins next]
    if { [$pin is_driver] && ![$pin is_top_level_port] } {
      set driver $pin
    }
  }
  $pins finish
  return $driver
}

proc clock_input { inst } {
  set inputs {}
  set pins [$inst pin_iterator]
  while { [$pins has_next] } {
    set pin [$pins next]
    if { [get_property $pin direction] eq "input" } {
      if { [get_property $pin lib_pin_name] eq "CLK" } {
        $pins finish
        return $pin
      }
      lappend inputs $pin
    }
  }
  $pins finish
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

set root_of {}
dict for {clock pattern} $tree_roots {
  set cells [get_cells $pattern]
  if { [llength $cells] != 1 } {
    error "tree root $pattern matches [llength $cells] cells"
  }
  dict set root_of [get_full_name $cells] $clock
}
set net_tree {}
proc tree_of { pin } {
  global root_of net_tree
  set visited {}
  set tree unknown
  while { 1 } {
    set net [net_of $pin]
    if { $net eq "NULL" } {
      break
    }
    if { [dict exists $net_tree $net] } {
      set tree [dict get $net_tree $net]
      break
    }
    lappend visited $net
    set driver [driver_of $net]
    if { $driver eq "" } {
      break
    }
    set inst [$driver instance]
    if { [dict exists $root_of [get_full_name $inst]] } {
      set tree [dict get $root_of [get_full_name $inst]]
      break
    }
    set pin [clock_input $inst]
    if { $pin eq "" } {
      break
    }
  }
  foreach net $visited {
    dict set net_tree $net $tree
  }
  return $tree
}

# Dividers: registers that feed a root mux through buffers or inverters. They
# sit at the core root by design and are left out of the core tree's skew.
set register_cells {}
foreach cell [sta::all_registers -cells] {
  dict set register_cells $cell 1
}
set dividers {}
dict for {name clock} $root_of {
  foreach pin_name $mux_clock_pins {
    set pin [get_pins $name/$pin_name]
    while { $pin ne "" } {
      set driver [driver_of [net_of $pin]]
      if { $driver eq "" || [dict exists $root_of [get_full_name [$driver instance]]] } {
        break
      }
      if { [dict exists $register_cells [$driver instance]] } {
        dict set dividers [$driver instance] 1
        break
      }
      set pin [clock_input [$driver instance]]
    }
  }
}
if { [dict size $dividers] != 2 } {
  error "found [dict size $dividers] divider registers ahead of the root muxes, not 2"
}

# Sinks: {instance {kind tree clock arrival_ps pin}}
set sinks {}
set mismatched {}
set registers [::clock_arrival::latencies [::clock_arrival::macros]]
set found_pins {}
dict for {clock pins} $registers {
  dict for {pin corners} $pins {
    set tree [tree_of $pin]
    set kind [expr {[dict exists $dividers [$pin instance]] ? "divider" : "register"}]
    # The stitch stage's lockup latches after the dividers are clocked at the
    # root with them, by design, and are left out like them
    if { [string match *_lockup [get_full_name [$pin instance]]] \
      && [string match DLL* [get_property [$pin instance] ref_name]] } {
      set kind divider
    }
    dict set sinks [$pin instance] [list $kind $tree $clock [ps [lindex $corners 1]] $pin]
    dict set found_pins $pin 1
    if { $tree eq "unknown" || ($mode eq "func" && $clock ne $tree) } {
      lappend mismatched "[get_full_name $pin] ($clock, tree $tree)"
    }
  }
}

proc rising_arrival { pin } {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { [dict size $found] != 1 } {
    return {}
  }
  dict for {clock corners} $found {
    return [list $clock [ps [lindex $corners 1]]]
  }
}

set sram_count 0
foreach macro $macro_masters {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro"] {
    incr sram_count
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if { [sta::is_clock $pin] } {
        set arrival [rising_arrival $pin]
        if { [llength $arrival] == 2 } {
          set tree [tree_of $pin]
          dict set sinks $cell [list sram $tree {*}$arrival $pin]
          if { $tree eq "unknown" || ($mode eq "func" && [lindex $arrival 0] ne $tree) } {
            lappend mismatched "[get_full_name $pin] ([lindex $arrival 0], tree $tree)"
          }
        }
      }
    }
  }
}
set srams_timed [llength [lsearch -all -index 0 [dict values $sinks] sram]]

# Clock gates are no sinks, but an enable reached from another tree is a
# crossing captured at the gate's clock pin, one leaf driver ahead of its
# registers
set gates_unclocked 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set arrival [rising_arrival $pin]
  if { [llength $arrival] == 2 } {
    dict set sinks $cell [list gate [tree_of $pin] {*}$arrival $pin]
    dict set found_pins $pin 1
  } else {
    incr gates_unclocked
  }
}

set unclocked 0
foreach pin [sta::all_registers -clock_pins] {
  if { ![dict exists $found_pins $pin] && ![dict exists $sinks [$pin instance]] } {
    incr unclocked
  }
}
check unclocked "register clock pins without an arrival" $unclocked 0
check trees "sinks off their clock's tree" [llength $mismatched] 0
check srams "SRAM clock pins without an arrival" [expr {$sram_count - $srams_timed}] 0
check gates "clock gate pins without one arrival" $gates_unclocked 0

# Forwarded clock pins
set port_arrivals {}
foreach {port tree} $forwarded_ports {
  set pin [sta::find_pin $port]
  set arrival [rising_arrival $pin]
  set found_tree [tree_of $pin]
  if { [llength $arrival] != 2 || $found_tree ne $tree } {
    lappend mismatched "$port (tree $found_tree)"
    check trees "$port on the $tree tree" 1 0
    continue
  }
  dict set port_arrivals $port [list $tree [lindex $arrival 1] [get_property $pin slew_max]]
}

# Root mux arrivals, where the trees' offsets start
set root_lines {}
dict for {name clock} $root_of {
  set line [format "%-28s" $name]
  foreach pin_name [concat $mux_clock_pins Y] {
    set arrival [rising_arrival [get_pins $name/$pin_name]]
    append line [format "  %s %s" $pin_name [expr {[llength $arrival] == 2 ? [format %.1f [lindex $arrival 1]] : "none"}]]
  }
  lappend root_lines $line
}

# Insertion and skew per tree
set domain_lines {}
foreach tree [dict keys $insertion_limit] {
  set register_times {}
  set sram_times {}
  set latest {0 ""}
  set earliest {1e9 ""}
  dict for {inst info} $sinks {
    lassign $info kind sink_tree clock arrival pin
    if { $sink_tree ne $tree || $kind ni {register sram} } {
      continue
    }
    if { $kind eq "register" } {
      lappend register_times $arrival
      if { $arrival < [lindex $earliest 0] } {
        set earliest [list $arrival [get_full_name $pin]]
      }
    } else {
      lappend sram_times $arrival
    }
    if { $arrival > [lindex $latest 0] } {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  set port_times {}
  dict for {port info} $port_arrivals {
    if { [lindex $info 0] eq $tree } {
      lappend port_times [lindex $info 1]
      if { [lindex $info 1] > [lindex $latest 0] } {
        set latest [list [lindex $info 1] $port]
      }
    }
  }
  if { [llength $register_times] == 0 } {
    check insertion $tree "" [dict get $insertion_limit $tree]
    check skew $tree "" $skew_limit
    lappend domain_lines [format "%-9s no registers found" $tree]
    continue
  }
  set all_times [concat $register_times $sram_times $port_times]
  set mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
  set register_min [tcl::mathfunc::min {*}$register_times]
  set register_max [tcl::mathfunc::max {*}$register_times]
  set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
  check insertion "$tree, mean [format %.1f $mean]" [lindex $latest 0] [dict get $insertion_limit $tree]
  check skew $tree [expr {$register_max - $register_min}] $skew_limit
  lappend domain_lines [format "%-9s %9d %5d %5d %9.1f %9.1f %9.1f %9.1f %9.1f" $tree \
    [llength $register_times] [llength $sram_times] [llength $port_times] \
    [lindex $latest 0] $mean $register_min $register_max $register_mean]
  lappend domain_lines "          latest sink [lindex $latest 1], earliest register [lindex $earliest 1]"
  if { [llength $sram_times] > 0 } {
    lappend domain_lines [format "          SRAM clock pins %.1f to %.1f ps" \
      [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]
  }
}

# Crossings: every register, SRAM or clock gate whose data or enable inputs
# are reached from a register or SRAM on another tree, by a walk back from
# each capturing element to its startpoints. Gate enables form groups of
# their own and are held to the same limit.
set pairs {}
set crossing {}
set crossing_count {}
set gate_crossing {}
foreach capture [dict keys $sinks] {
  lassign [dict get $sinks $capture] capture_kind capture_tree capture_clock capture_time capture_pin
  set inputs {}
  foreach pin [get_pins -of_objects $capture -filter "direction == input"] {
    if { $pin ne $capture_pin && ![sta::is_clock $pin] } {
      lappend inputs $pin
    }
  }
  if { [llength $inputs] == 0 } {
    continue
  }
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    if { [$start is_top_level_port] } {
      continue
    }
    set launch [$start instance]
    if { ![dict exists $sinks $launch] } {
      continue
    }
    lassign [dict get $sinks $launch] launch_kind launch_tree launch_clock launch_time
    if { $launch_tree eq $capture_tree || $launch_kind eq "gate" } {
      continue
    }
    dict set pairs "$launch $capture" 1
    set group [expr {$capture_kind eq "gate" ? "gate" : "register"}]
    set key [list $launch_tree $capture_tree $group]
    set skew [expr {$capture_time - $launch_time}]
    dict incr crossing_count $key
    if { ![dict exists $crossing $key] || abs($skew) > abs([lindex [dict get $crossing $key] 0]) } {
      dict set crossing $key [list $skew "[get_full_name $start] -> [get_full_name $capture_pin]"]
    }
    # Worst pair of each synthesized gate, its clones included, and the
    # registers that they clock, which name the bank
    if { $group eq "gate" } {
      regsub {_clone[0-9]+$} [get_full_name $capture] {} gate_name
      set gate_key [list $launch_tree $capture_tree $gate_name]
      if { ![dict exists $gate_crossing $gate_key] } {
        dict set gate_crossing $gate_key [list 0 {} 0 "" {}]
      }
      lassign [dict get $gate_crossing $gate_key] count clones worst where banked
      if { $capture ni $clones } {
        lappend clones $capture
        set gated_net [[[sta::sta_to_db_inst $capture] findITerm GCLK] getNet]
        foreach iterm [$gated_net getITerms] {
          if { [$iterm isInputSignal] } {
            lappend banked [string map {\\ {}} [[$iterm getInst] getName]]
          }
        }
      }
      if { abs($skew) >= abs($worst) } {
        set worst $skew
        set where "[get_full_name $start] -> [get_full_name $capture_pin]"
      }
      dict set gate_crossing $gate_key [list [incr count] $clones $worst $where $banked]
    }
  }
}

set crossing_lines {}
foreach key [lsort [dict keys $crossing]] {
  lassign $key launch_tree capture_tree group
  lassign [dict get $crossing $key] skew where
  lappend crossing_lines [format "%-9s %-9s %-9s %7d %8.1f  %s" $launch_tree $capture_tree $group \
    [dict get $crossing_count $key] $skew $where]
  set subject "$launch_tree->$capture_tree, [dict get $crossing_count $key] pairs"
  if { $group eq "gate" } {
    set subject "$launch_tree->$capture_tree gates, [dict get $crossing_count $key] pairs"
  }
  check crossing $subject [expr {abs($skew)}] $crossing_limit
}
set gate_lines {}
foreach key [lsort [dict keys $gate_crossing]] {
  lassign $key launch_tree capture_tree gate_name
  lassign [dict get $gate_crossing $key] count clones worst where banked
  lappend gate_lines [format "%-9s %-9s %6d %9d %7d %8.1f  %s" $launch_tree $capture_tree [llength $clones] \
    [llength $banked] $count $worst $gate_name]
  lappend gate_lines "          first register [lindex [lsort $banked] 0], worst pair $where"
}
foreach launch_tree [dict keys $insertion_limit] {
  foreach capture_tree [dict keys $insertion_limit] {
    if { $launch_tree ne $capture_tree && ![dict exists $crossing [list $launch_tree $capture_tree register]] } {
      lappend crossing_lines [format "%-9s %-9s %-9s %7d" $launch_tree $capture_tree register 0]
    }
  }
}
foreach pair $required_crossings {
  if { ![dict exists $crossing [list {*}$pair register]] } {
    check crossing "[join $pair ->] (no pairs found)" "" $crossing_limit
  }
}

# The walk against the timer: each worst path per endpoint between two
# functional clocks must be one of the pairs found
set timer_paths 0
set timer_missing {}
if { $mode eq "func" } {
  foreach launch_clock [dict keys $insertion_limit] {
    foreach capture_clock [dict keys $insertion_limit] {
      if { $launch_clock eq $capture_clock } {
        continue
      }
      foreach path [find_timing_paths -from [get_clocks $launch_clock] -to [get_clocks $capture_clock] \
                      -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        if { [$start is_top_level_port] || [$end is_top_level_port] } {
          continue
        }
        if { ![dict exists $sinks [$start instance]] || ![dict exists $sinks [$end instance]] } {
          continue
        }
        incr timer_paths
        if { ![dict exists $pairs "[$start instance] [$end instance]"] } {
          lappend timer_missing "[get_full_name $start] -> [get_full_name $end]"
        }
      }
    }
  }
  check walk "timer crossing paths outside the walk" [llength $timer_missing] 0
}

# Clock-path slew, where the constraints limit it
set channel [open $::env(VHUB_SDC)]
set sdc_text [read $channel]
close $channel
set slew_limit ""
foreach {line arguments} [regexp -all -inline -line {^\s*set_max_transition\s+(.*-clock_path.*)$} $sdc_text] {
  foreach word $arguments {
    if { [string is double -strict $word] && ($slew_limit eq "" || $word < $slew_limit) } {
      set slew_limit $word
    }
  }
  if { $slew_limit eq "" } {
    error "can't read the value of: $line"
  }
}
set slew_lines {}
if { $slew_limit ne "" } {
  # Tree pins: every pin on the nets from the sinks up to the roots, and from
  # the roots' clock inputs up to the clock ports
  dict for {name clock} $root_of {
    foreach pin_name $mux_clock_pins {
      set net [net_of [get_pins $name/$pin_name]]
      while { $net ne "NULL" && ![dict exists $net_tree $net] } {
        dict set net_tree $net $clock
        set driver [driver_of $net]
        if { $driver eq "" || [dict exists $root_of [get_full_name [$driver instance]]] } {
          break
        }
        set input [clock_input [$driver instance]]
        set net [expr {$input eq "" ? "NULL" : [net_of $input]}]
      }
    }
  }
  set worst {0 ""}
  set over 0
  set tree_pins 0
  foreach net [dict keys $net_tree] {
    set pins [$net pin_iterator]
    while { [$pins has_next] } {
      set pin [$pins next]
      set slew [get_property $pin slew_max]
      incr tree_pins
      if { $slew > $slew_limit } {
        incr over
      }
      if { $slew > [lindex $worst 0] } {
        set worst [list $slew [get_full_name $pin]]
      }
    }
    $pins finish
  }
  foreach port [dict keys $port_arrivals] {
    incr tree_pins
    set slew [lindex [dict get $port_arrivals $port] 2]
    if { $slew > $slew_limit } {
      incr over
    }
    if { $slew > [lindex $worst 0] } {
      set worst [list $slew $port]
    }
  }
  check clock_slew "worst of $tree_pins tree pins" [lindex $worst 0] $slew_limit
  lappend slew_lines [format "Clock-path slew limit %s ps: %d of %d tree pins over, worst %.1f ps at %s" \
    $slew_limit $over $tree_pins {*}$worst]
} else {
  lappend slew_lines "NOTE the constraints set no set_max_transition -clock_path, so clock-path slew is not checked"
}

# Report
set report [open $report_name w]
puts $report "Clock insertion and skew, $mode mode, $corner corner"
puts $report "database   $odb_file"
puts $report "parasitics $parasitics"
puts $report "views      [llength $libraries] Liberty files, $corner_tag cells and typical SRAMs"
puts $report "arrivals   midway between the early and late arrival at each pin (the SDC's derates), as sign-off's clock_arrival procedures take them"
puts $report ""
puts $report "Trees (ps). Insertion counts registers, SRAM clock pins and the forwarded clock pin, skew counts registers only."
puts $report [format "%-9s %9s %5s %5s %9s %9s %9s %9s %9s" tree registers srams ports max mean reg_min reg_max reg_mean]
foreach line $domain_lines {
  puts $report $line
}
puts $report ""
puts $report "Root muxes, rising arrival at the clock inputs and the output (ps)"
foreach line $root_lines {
  puts $report $line
}
puts $report ""
puts $report "Forwarded clock pins"
dict for {port info} $port_arrivals {
  puts $report [format "%-13s tree %-9s arrival %7.1f ps  slew %6.1f ps" $port {*}$info]
}
puts $report ""
puts $report "Dividers and their lockup latches, left out of the core skew"
dict for {inst info} $sinks {
  if { [lindex $info 0] eq "divider" } {
    puts $report [format "%-40s %7.1f ps" [get_full_name [lindex $info 4]] [lindex $info 3]]
  }
}
set gate_times {}
foreach info [dict values $sinks] {
  if { [lindex $info 0] eq "gate" } {
    lappend gate_times [lindex $info 3]
  }
}
if { [llength $gate_times] > 0 } {
  puts $report [format "Clock gates: %d, clock pins at %.1f to %.1f ps" [llength $gate_times] \
    [tcl::mathfunc::min {*}$gate_times] [tcl::mathfunc::max {*}$gate_times]]
}
puts $report ""
puts $report "Crossings (capture minus launch arrival, worst per pair of trees). Pairs come from a walk back"
puts $report "from every register, SRAM and clock gate to its startpoints. A clock gate captures its enable at"
puts $report "its own clock pin, and every kind is held to the $crossing_limit ps limit."
puts $report [format "%-9s %-9s %-9s %7s %8s  %s" launch capture kind pairs skew_ps "worst pair"]
foreach line $crossing_lines {
  puts $report $line
}
if { [llength $gate_lines] > 0 } {
  puts $report ""
  puts $report "Clock gates with an enable from another tree, each with its clones"
  puts $report [format "%-9s %-9s %6s %9s %7s %8s  %s" launch capture gates registers pairs skew_ps gate]
  foreach line $gate_lines {
    puts $report $line
  }
}
if { $mode eq "func" } {
  puts $report "Timer check: $timer_paths worst paths per endpoint between two functional clocks, [llength $timer_missing] outside the walk"
  foreach item [lrange $timer_missing 0 9] {
    puts $report "  $item"
  }
} else {
  puts $report "In shift the timer sees one clock, so the pairs are not compared with its paths."
}
puts $report ""
foreach line $slew_lines {
  puts $report $line
}
if { [llength $missing_views] > 0 } {
  puts $report "Masters without Liberty: [join $missing_views]"
}
foreach item [lrange $mismatched 0 19] {
  puts $report "Off its clock's tree: $item"
}
puts $report $parasitics_note
puts $report ""
set failed 0
foreach item $checks {
  lassign $item name subject measured limit result
  puts $report [format "CHECK %-5s %-4s %-10s %-40s %10s %6s %s" $mode $corner $name "\"$subject\"" $measured $limit $result]
  if { $result eq "FAIL" } {
    incr failed
  }
}
puts $report "run time [expr {[clock seconds] - $start_time}] s"
close $report
puts [exec cat $report_name]
if { $failed > 0 } {
  exit 1
}
