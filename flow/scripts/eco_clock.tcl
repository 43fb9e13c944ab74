# Clock balance of the core tree on the routed database, by Vt alone.
#
# Detailed routing spreads the trees about twice as wide as the tree stage's
# estimate: in run 25 the core registers went from 310.8-327.4 ps at the tree
# stage to 305.5-341.5 ps routed, and the bus tree from 362.2-382.1 to
# 367.6-400.9 ps, so that its latest registers and the core's earliest ones
# crossed at 89.2 ps (bus to core) and 85.9 ps (core to bus) at SS against the
# 80 ps limit. The core cannot start later as a whole, since its latest sink
# is near its 350 ps insertion limit, but its early leaves can come later.
#
# Only the core registers that exchange data with the bus tree come later:
# each pair of a bus register and a core register that a data path joins, in
# either direction, is held to clock_crossing_target, and a core leaf driver
# whose registers arrive earlier than their latest bus partner less that
# target takes a slower Vt, first itself and then the balance buffers that
# feed it alone, one step a round, with the arrivals timed again on the
# routed extraction after each round. A step that takes a leaf's latest
# register past the core's latest register arrival before the balance is
# undone, so the core's insertion does not grow. Raising every early leaf
# instead, to the 90th percentile of the leaves, took run 25's routed setup
# slack at SS from +10.3 to -18.0 ps; the pairs alone are fewer. The Vt
# flavors of a cell share its footprint and pins, so the swaps need no
# placement and no routing, and the wires' extraction stays as it is.

# 10 ps under the 80 ps crossing limit, for the later stages' changes
set clock_crossing_target 70.0
# A leaf that is still early once its Vt steps are spent takes a delay buffer
# between itself and its registers, a balance buffer as the tree stage uses
# (13 ps a step at the placement estimate). Its two nets are local and are
# routed again by the ECO. Neither kind of step takes a leaf's latest
# register past clock_balance_cap, 6 ps under the core's 350 ps insertion
# limit, or past the core's latest register before the balance if that is
# later.
set clock_delay_buffer BUFx4f_ASAP7_75t_SL
set clock_balance_cap 344.0
# Vt steps, slower at each: SLVT to LVT, then to RVT
set clock_balance_steps {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_R}

proc clock_vt_step { inst } {
  global clock_balance_steps
  set master [$inst getMaster]
  set name [$master getName]
  foreach from [lrange $clock_balance_steps 0 end-1] to [lrange $clock_balance_steps 1 end] {
    if { [string match *$from $name] } {
      set next [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      if { $next ne "NULL" && [$next getWidth] == [$master getWidth] && [$next getHeight] == [$master getHeight] } {
        return $next
      }
      return ""
    }
  }
  return ""
}

# Core register and SRAM clock pins by leaf driver: {driver {pins}}
proc core_leaf_sinks {} {
  set block [ord::get_db_block]
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if { $clock ne "clk_core" } {
      continue
    }
    dict for {pin corners} $pins {
      if { [string match $::divider_pattern [get_full_name [$pin instance]]] } {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      if { $iterm eq "NULL" } {
        error "clock balance: no pin [get_full_name $pin] in the database"
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getFirstOutput] eq "NULL" } {
        continue
      }
      dict lappend found [[$net getFirstOutput] getInst] $pin
    }
  }
  # SRAM clock pins, each behind a buffer of its own; the descriptor and
  # context RAMs are written from the bus tree
  foreach pin [get_pins -of_objects [get_cells -hierarchical *u_ram] -filter "name == clk"] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set net [[$inst findITerm clk] getNet]
    if { $net eq "NULL" || [$net getFirstOutput] eq "NULL" } {
      error "clock balance: SRAM [$inst getName] has no clock driver"
    }
    dict lappend found [[$net getFirstOutput] getInst] $pin
  }
  return $found
}

# Mean slow-corner arrival of each driver's pins (ps)
proc leaf_means { sinks } {
  # The arrivals are read from the timing graph, which a swap leaves stale
  # until timing is updated
  sta::worst_slack_cmd max
  set means {}
  dict for {driver pins} $sinks {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [dict get [arrival_at $pin] slow]}]
    }
    dict set means $driver [expr {$sum / [llength $pins]}]
  }
  return $means
}

# Latest bus partner of each core register clock pin in sinks, less the
# target: {pin floor_ps}. A partner is a bus register at a startpoint of the
# core register's data inputs, or a bus register whose data inputs start at
# the core register.
proc core_floors { sinks } {
  global clock_crossing_target
  sta::worst_slack_cmd max
  set bus_time {}
  set core_pin {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if { $clock eq "clk_bus" } {
        dict set bus_time [get_full_name [$pin instance]] [list $pin [expr {1e12 * [dict get $corners slow]}]]
      }
    }
  }
  dict for {driver pins} $sinks {
    foreach pin $pins {
      dict set core_pin [get_full_name [$pin instance]] $pin
    }
  }
  set floors {}
  # Core captures: bus registers among the startpoints
  dict for {name pin} $core_pin {
    set inputs [get_pins -of_objects [$pin instance] -filter "direction == input"]
    set inputs [lmap input $inputs {expr {[sta::is_clock $input] ? [continue] : $input}}]
    if { [llength $inputs] == 0 } {
      continue
    }
    foreach start [get_fanin -to $inputs -flat -startpoints_only] {
      if { [$start is_top_level_port] } {
        continue
      }
      set launch [get_full_name [$start instance]]
      if { [dict exists $bus_time $launch] } {
        set floor [expr {[lindex [dict get $bus_time $launch] 1] - $clock_crossing_target}]
        if { ![dict exists $floors $pin] || $floor > [dict get $floors $pin] } {
          dict set floors $pin $floor
        }
      }
    }
  }
  # Bus captures: core registers among the startpoints
  dict for {name item} $bus_time {
    lassign $item bus_pin time
    set inputs [get_pins -of_objects [$bus_pin instance] -filter "direction == input"]
    set inputs [lmap input $inputs {expr {[sta::is_clock $input] ? [continue] : $input}}]
    if { [llength $inputs] == 0 } {
      continue
    }
    foreach start [get_fanin -to $inputs -flat -startpoints_only] {
      if { [$start is_top_level_port] } {
        continue
      }
      set launch [get_full_name [$start instance]]
      if { [dict exists $core_pin $launch] } {
        set pin [dict get $core_pin $launch]
        set floor [expr {$time - $clock_crossing_target}]
        if { ![dict exists $floors $pin] || $floor > [dict get $floors $pin] } {
          dict set floors $pin $floor
        }
      }
    }
  }
  return $floors
}

# How much later each driver's registers must come, and its latest register
# arrival: {driver {need_ps latest_ps}}
proc driver_needs { sinks floors } {
  sta::worst_slack_cmd max
  set needs {}
  dict for {driver pins} $sinks {
    set need 0.0
    set latest 0.0
    foreach pin $pins {
      set time [dict get [arrival_at $pin] slow]
      set latest [expr {max($latest, $time)}]
      if { [dict exists $floors $pin] } {
        set need [expr {max($need, [dict get $floors $pin] - $time)}]
      }
    }
    dict set needs $driver [list $need $latest]
  }
  return $needs
}

# The leaf driver, then the balance buffers upstream that drive nothing else
proc leaf_chain { driver } {
  set chain [list $driver]
  set inst $driver
  while { 1 } {
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      break
    }
    set net [$input getNet]
    set upstream [$net getFirstOutput]
    if { $upstream eq "NULL" } {
      break
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    set up [$upstream getInst]
    if { $loads != 1 || ![string match *_balance* [$up getName]] } {
      break
    }
    lappend chain $up
    set inst $up
  }
  return $chain
}

# The next swap of a chain: the first cell that has a slower step, the leaf
# driver first, so that each round takes one step
proc next_swap { chain } {
  foreach inst $chain {
    set next [clock_vt_step $inst]
    if { $next ne "" } {
      return [list $inst $next]
    }
  }
  return ""
}

proc balance_core_clock { report } {
  set sinks [core_leaf_sinks]
  if { [dict size $sinks] == 0 } {
    error "clock balance: no core leaf drivers found"
  }
  set floors [core_floors $sinks]
  if { [dict size $floors] == 0 } {
    error "clock balance: no core register exchanges data with the bus tree"
  }
  set sinks [dict filter $sinks script {driver pins} {
    expr {[llength [lmap pin $pins {expr {[dict exists $floors $pin] ? $pin : [continue]}}]] > 0}
  }]
  set needs [driver_needs $sinks $floors]
  set cap [tcl::mathfunc::max $::clock_balance_cap {*}[lmap item [dict values [driver_needs [core_leaf_sinks] {}]] {lindex $item 1}]]
  set early [dict filter $needs script {driver item} {expr {[lindex $item 0] > 0}}]
  set worst [tcl::mathfunc::max 0 {*}[lmap item [dict values $needs] {lindex $item 0}]]
  puts $report [format "clock_balance crossing_pins %d drivers %d early %d worst_need %.1f core_latest %.1f" \
    [dict size $floors] [dict size $sinks] [dict size $early] $worst $cap]
  flush $report
  set swapped 0
  set undone 0
  set round 0
  set done {}
  while { 1 } {
    set steps {}
    dict for {driver item} $needs {
      if { [lindex $item 0] <= 0 || $driver in $done } {
        continue
      }
      set swap [next_swap [leaf_chain $driver]]
      if { $swap eq "" } {
        lappend done $driver
        continue
      }
      lassign $swap inst next
      dict set steps $driver [list $inst [$inst getMaster]]
      $inst swapMaster $next
    }
    if { [dict size $steps] == 0 } {
      break
    }
    set stepped [dict filter $sinks script {driver pins} {dict exists $steps $driver}]
    set after [driver_needs $stepped $floors]
    set back {}
    dict for {driver step} $steps {
      lassign $step inst master
      if { [lindex [dict get $after $driver] 1] > $cap } {
        $inst swapMaster $master
        lappend back $driver
        lappend done $driver
        incr undone
      } else {
        incr swapped
      }
    }
    set needs [dict merge $needs $after]
    if { [llength $back] > 0 } {
      set needs [dict merge $needs [driver_needs [dict filter $sinks script {driver pins} {expr {$driver in $back}}] $floors]]
    }
    puts $report [format "clock_balance round %d steps %d undone %d" $round [dict size $steps] [llength $back]]
    flush $report
    incr round
  }
  set left [dict filter $needs script {driver item} {expr {[lindex $item 0] > 0}}]
  set worst [tcl::mathfunc::max 0 {*}[lmap item [dict values $needs] {lindex $item 0}]]
  puts $report [format "clock_balance swaps %d undone %d rounds %d drivers_short %d worst_short %.1f" \
    $swapped $undone $round [dict size $left] $worst]
  flush $report
  set ::clock_balance_state [list $sinks $floors $left $cap]
  return $swapped
}

# Delay buffers after the leaves that the Vt steps left early, by more than
# clock_delay_tolerance. Called once the ECO has listed its cells, so that
# the buffers and their nets count as new.
set clock_delay_tolerance 1.0
proc delay_core_leaves { report } {
  global clock_delay_buffer clock_delay_tolerance
  lassign $::clock_balance_state sinks floors left cap
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $clock_delay_buffer]
  set added {}
  dict for {driver item} $left {
    if { [lindex $item 0] <= $clock_delay_tolerance } {
      continue
    }
    set output [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]]
    set net [$output getNet]
    set name "[$driver getName]_delay"
    set buffer [odb::dbInst_create $block $master $name]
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
    dict set added $driver [list $buffer $net $branch]
  }
  if { [dict size $added] == 0 } {
    puts $report "clock_delay buffers 0"
    flush $report
    return 0
  }
  set after [driver_needs [dict filter $sinks script {driver pins} {dict exists $added $driver}] $floors]
  # A buffer that takes the leaf past the cap is tried once more with the
  # leaf's Vt steps taken back, a finer step, and goes if that is still past
  set over [dict filter $added script {driver item} {expr {[lindex [dict get $after $driver] 1] > $cap}}]
  set kept {}
  dict for {driver item} $over {
    set masters {}
    foreach inst [leaf_chain $driver] {
      set name [[$inst getMaster] getName]
      lappend masters $inst [$inst getMaster]
      foreach from {_ASAP7_75t_L _ASAP7_75t_R} {
        if { [string match *$from $name] } {
          $inst swapMaster [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]_ASAP7_75t_SL]
        }
      }
    }
    dict set kept $driver $masters
  }
  if { [dict size $over] > 0 } {
    set after [dict merge $after [driver_needs [dict filter $sinks script {driver pins} {dict exists $over $driver}] $floors]]
  }
  set removed 0
  set stepped_back 0
  dict for {driver item} $added {
    lassign $item buffer net branch
    if { [lindex [dict get $after $driver] 1] <= $cap } {
      if { [dict exists $kept $driver] } {
        incr stepped_back
      }
      continue
    }
    foreach {inst master} [dict get $kept $driver] {
      $inst swapMaster $master
    }
    odb::dbInst_destroy $buffer
    foreach iterm [$branch getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbNet_destroy $branch
    incr removed
  }
  set needs [driver_needs [dict filter $sinks script {driver pins} {dict exists $left $driver}] $floors]
  set worst [tcl::mathfunc::max 0 {*}[lmap item [dict values $needs] {lindex $item 0}]]
  puts $report [format "clock_delay buffers %d with_vt_back %d removed %d worst_short %.1f" [dict size $added] $stepped_back $removed $worst]
  flush $report
  return [expr {[dict size $added] - $removed}]
}
