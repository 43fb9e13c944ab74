# Liberty timing model of vhub in func mode at one corner
source [file dirname [info script]]/load.tcl

set corner $::env(VHUB_HANDOFF_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set lib_file $::env(VHUB_HANDOFF_LIB)
set raw_file $::env(VHUB_HANDOFF_RAW)

read_db $::env(VHUB_HANDOFF_ODB)
read_corner $corner
read_spef $::env(VHUB_HANDOFF_SPEF)

# Constraints of the views: func mode, propagated clocks, no driving cell.
# They are read as before the tree, so that no port delay has a reference
# pin: the port delays are replaced below, and OpenSTA can't replace one that
# has a reference pin.
set ::env(SIGNOFF_MODE) func
unset -nocomplain ::env(VHUB_FLOW)
set ::clock_tree_built 0
read_sdc $::env(VHUB_HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Our arcs are measured like the tool's, without derates or uncertainty
unset_timing_derate
foreach side {-early -late} {
  set_timing_derate $side -cell_delay 1.0 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
}
set_clock_uncertainty 0 [all_clocks]

# Each port is related to the clock pin that times it in the constraints
set interfaces {
  link_*     clk_link_out
  axi_*      clk_bus_out
  msg_*      clk_bus_out
  scan_in*   clk_core
  scan_out*  clk_core
}
set related {}
foreach {pattern clock} $interfaces {
  foreach port [get_ports $pattern] {
    dict set related [get_full_name $port] $clock
  }
}
foreach {pattern clock} $interfaces {
  set inputs [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  if { [llength $inputs] > 0 } {
    set_input_delay 0 -clock $clock $inputs
  }
  if { [llength $outputs] > 0 } {
    set_output_delay 0 -clock $clock $outputs
  }
}

proc ps { seconds } {
  return [expr {1e12 * $seconds}]
}

proc period { clock } {
  return [get_property [get_clocks $clock] period]
}

# Clocks of the registers, SRAMs and clock gates that an input reaches or an
# output comes from
set instance_clocks {}
proc clocks_of { inst } {
  global instance_clocks
  set key [get_full_name $inst]
  if { ![dict exists $instance_clocks $key] } {
    set found {}
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if { [sta::is_clock $pin] } {
        foreach clock [get_property $pin clocks] {
          lappend found [get_name $clock]
        }
      }
    }
    dict set instance_clocks $key [lsort -unique $found]
  }
  return [dict get $instance_clocks $key]
}

# Registers that the constraints time to the pins over more than one period
# of their clock (the port close), with the number of periods
set multicycle_starts {bus_close* 2 link_close* 4}
proc periods_of { inst } {
  global multicycle_starts
  foreach {pattern count} $multicycle_starts {
    if { [string match $pattern [get_full_name $inst]] } {
      return $count
    }
  }
  return 1
}

# The setup window between the related clock's edge and the capture (or from
# the launch), for one internal domain, a clock and a number of its periods.
# All clocks share clk_core's edges.
proc window { port_name domains } {
  global related
  set reference [dict get $related $port_name]
  set windows {}
  foreach domain $domains {
    lassign $domain clock count
    lappend windows [expr {min([period $reference], $count * [period $clock])}]
  }
  set windows [lsort -unique -real $windows]
  if { [llength $windows] != 1 } {
    error "$port_name reaches domains $domains with different windows against $reference"
  }
  return [lindex $windows 0]
}

set windows {}
set constant_outputs {}
foreach port_name [dict keys $related] {
  set port [get_ports $port_name]
  set domains {}
  if { [get_property $port direction] eq "input" } {
    foreach pin [get_fanout -from $port -flat -endpoints_only] {
      if { ![$pin is_top_level_port] } {
        foreach clock [clocks_of [$pin instance]] {
          lappend domains [list $clock 1]
        }
      }
    }
  } else {
    foreach pin [get_fanin -to $port -flat -startpoints_only] {
      if { [$pin is_top_level_port] } {
        if { [get_full_name $pin] eq $port_name } {
          continue
        }
        error "$port_name is driven through logic from the input [get_full_name $pin]"
      }
      foreach clock [clocks_of [$pin instance]] {
        lappend domains [list $clock [periods_of [$pin instance]]]
      }
    }
  }
  set domains [lsort -unique $domains]
  if { [llength $domains] == 0 } {
    lappend constant_outputs $port_name
    continue
  }
  dict set windows $port_name [window $port_name $domains]
}

# A slack without a path reads as a huge number
proc pin_value { pin property } {
  set value [get_property $pin $property]
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    return ""
  }
  return $value
}

# Input checks from the port slacks: setup = window - slack, hold = -slack
set checks {}
dict for {port_name window} $windows {
  set pin [sta::find_pin $port_name]
  if { [get_property [get_ports $port_name] direction] ne "input" } {
    continue
  }
  foreach edge {rise fall} {
    set setup [pin_value $pin slack_max_$edge]
    set hold [pin_value $pin slack_min_$edge]
    if { $setup ne "" } {
      dict set checks $port_name setup $edge [expr {$window - $setup}]
    }
    if { $hold ne "" } {
      dict set checks $port_name hold $edge [expr {-$hold}]
    }
  }
}

# Output delays over the load axis: late = window - setup slack, early =
# hold slack. Forwarded clock pins: their latency from clk_core.
# Below the constraints' 4 fF a port's timing did not change in these
# sessions, so the axis starts there.
set loads {4 8 12 16 32 48 64}
set delays {}
proc append_value { keys value } {
  global delays
  set values [expr {[dict exists $delays {*}$keys] ? [dict get $delays {*}$keys] : {}}]
  dict set delays {*}$keys [concat $values [list $value]]
}

# Latest or earliest arrival of one clock's edge at a pin (ps from its edge)
proc clock_arrival { pin clock edge side } {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
    if { [lindex $key 0] eq $clock && [lindex $key 2] eq $edge } {
      return [ps $time]
    }
  }
  error "no $side $edge arrival of $clock at [get_full_name $pin]"
}

# The forwarded pins keep the constraints' 4 fF while the data outputs are
# swept, so the data arcs count from the pins' latency at that load.
set forwarded {clk_bus_out clk_link_out}
set data_outputs [lsearch -all -inline -not -exact [lmap port [all_outputs] {get_full_name $port}] clk_bus_out]
set data_outputs [lsearch -all -inline -not -exact $data_outputs clk_link_out]
set_load 4 [all_outputs]
foreach load $loads {
  set_load $load [get_ports $data_outputs]
  dict for {port_name window} $windows {
    if { [get_property [get_ports $port_name] direction] ne "output" } {
      continue
    }
    set pin [sta::find_pin $port_name]
    foreach edge {rise fall} {
      set late [pin_value $pin slack_max_$edge]
      set early [pin_value $pin slack_min_$edge]
      if { $late eq "" || $early eq "" } {
        error "$port_name has no $edge path at $load fF"
      }
      append_value [list $port_name max $edge] [expr {$window - $late}]
      append_value [list $port_name min $edge] $early
      append_value [list $port_name max ${edge}_slew] [get_property $pin slew_max_$edge]
      append_value [list $port_name min ${edge}_slew] [get_property $pin slew_min_$edge]
    }
  }
}
set_load 4 [get_ports $data_outputs]

# Forwarded pins over the load axis. The generated clock on a pin keeps the
# latency that it was first given, so we follow its master clock to the
# pin's driver instead and add the short wire from there as found at 4 fF.
set drivers {}
foreach port_name $forwarded {
  set driver ""
  foreach iterm [[[[ord::get_db_block] findBTerm $port_name] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if { $driver eq "" } {
    error "no driver found for $port_name"
  }
  set master [dict get {clk_bus_out clk_bus clk_link_out clk_link} $port_name]
  set pin [sta::find_pin $port_name]
  foreach side {max min} {
    foreach edge {rise fall} {
      set wire [expr {[clock_arrival $pin $port_name $edge $side] - [clock_arrival $driver $master $edge $side]}]
      dict set drivers $port_name $side $edge [list $driver $master $wire]
    }
  }
}
foreach load $loads {
  set_load $load [get_ports $forwarded]
  foreach port_name $forwarded {
    set pin [sta::find_pin $port_name]
    foreach side {max min} {
      foreach edge {rise fall} {
        lassign [dict get $drivers $port_name $side $edge] driver master wire
        append_value [list $port_name $side $edge] [expr {[clock_arrival $driver $master $edge $side] + $wire}]
        append_value [list $port_name $side ${edge}_slew] [get_property $pin slew_${side}_$edge]
      }
    }
  }
}
foreach port_name $forwarded {
  puts [format "model %s: %s wire from its driver %.2f ps (rise, late)" $tag $port_name \
    [lindex [dict get $drivers $port_name max rise] 2]]
}

# Liberty groups
proc number { value } {
  return [format %.3f $value]
}

proc check_group { reference type values } {
  set text {}
  lappend text "      timing() \{"
  lappend text "        related_pin : \"$reference\";"
  lappend text "        timing_type : $type;"
  foreach edge {rise fall} {
    if { [dict exists $values $edge] } {
      lappend text "        ${edge}_constraint(scalar) \{"
      lappend text "          values(\"[number [dict get $values $edge]]\");"
      lappend text "        \}"
    }
  }
  lappend text "      \}"
  return $text
}

proc delay_group { reference values } {
  global loads
  set axis [join [lmap load $loads {number $load}] ", "]
  set text {}
  lappend text "      timing() \{"
  lappend text "        related_pin : \"$reference\";"
  lappend text "        timing_type : rising_edge;"
  foreach edge {rise fall} {
    foreach {group key} [list cell_$edge $edge ${edge}_transition ${edge}_slew] {
      lappend text "        $group\(vhub_load\) \{"
      lappend text "          index_1(\"$axis\");"
      lappend text "          values(\"[join [lmap value [dict get $values $key] {number $value}] ", "]\");"
      lappend text "        \}"
    }
  }
  lappend text "      \}"
  return $text
}

# Two libraries: the late one for setup, the early one for hold. A timer
# reads them as the max and min views of the corner. Checks go in both.
set groups(max) {}
set groups(min) {}
dict for {port_name window} $windows {
  set reference [dict get $related $port_name]
  foreach side {max min} {
    if { [dict exists $checks $port_name] } {
      foreach {check type} {setup setup_rising hold hold_rising} {
        if { [dict exists $checks $port_name $check] } {
          dict lappend groups($side) $port_name {*}[check_group $reference $type [dict get $checks $port_name $check]]
        }
      }
    } elseif { [dict exists $delays $port_name] } {
      dict lappend groups($side) $port_name {*}[delay_group $reference [dict get $delays $port_name $side]]
    }
  }
}
foreach port_name $forwarded {
  foreach side {max min} {
    dict lappend groups($side) $port_name {*}[delay_group clk_core [dict get $delays $port_name $side]]
  }
}

# The tool's model: cell, pin capacitances and the clk_core tree arcs. It
# relates arcs only to clocks defined on ports, so the link and bus ports,
# whose registers are clocked by the divided clocks, get none. It runs last,
# since a generated clock's latency, once found, does not follow a later
# change of load.
set_load 4 [all_outputs]
write_timing_model -library_name vhub_$tag -cell_name vhub $raw_file

# The tool's setup check on scan_in[0], a port on the core tree, against ours
set input [open $raw_file]
set raw [read $input]
close $input
if { [regexp {pin\("scan_in\[0\]"\) \{.*?setup_rising.*?values\("([^"]+)"\)} $raw -> value] } {
  puts "cross-check scan_in\[0\] setup: write_timing_model [number $value], ours [number [dict get $checks {scan_in[0]} setup rise]]"
} else {
  puts "cross-check scan_in\[0\] setup: write_timing_model gave none"
}

# Assemble each: the tool's text with its arcs taken off every pin but
# clk_core, ours put in, the load template and the forwarded clocks' definitions
foreach {side file_name label} [list max $lib_file late min $::env(VHUB_HANDOFF_EARLY_LIB) early] {
  set output {}
  set pin ""
  set skipping 0
  set in_cell 0
  foreach line [split $raw "\n"] {
    if { [regexp {^  cell \(} $line] } {
      set in_cell 1
      lappend output "  lu_table_template(vhub_load) \{"
      lappend output "    variable_1 : total_output_net_capacitance;"
      lappend output "    index_1(\"[join [lmap load $loads {number $load}] ", "]\");"
      lappend output "  \}"
    }
    if { [regexp {^library \(} $line] && $side eq "min" } {
      set line "library (vhub_${tag}_early) \{"
    }
    if { [regexp {^  comment } $line] } {
      set line "  comment : \"vhub, func mode, $tag corner, $label delays, routed parasitics, propagated clocks, no derates; link and bus ports related to their forwarded clock pins\";"
    }
    if { [regexp {^    pin\("([^"]+)"\) \{} $line -> pin] } {
      lappend output $line
      continue
    }

    # The tool gives an output the capacitance of its net inside the block,
    # which a timer would add to the load that our delays already include.
    if { $pin ne "" && [regexp {^      capacitance : } $line] \
         && [get_property [get_ports $pin] direction] eq "output" } {
      set line "      capacitance : 0.0000;"
    }
    if { $skipping } {
      if { [regexp {^      \}$} $line] } {
        set skipping 0
      }
      continue
    }
    if { $pin ne "" && $pin ne "clk_core" && [regexp {^      timing\(\) \{$} $line] } {
      set skipping 1
      continue
    }
    if { $pin ne "" && [regexp {^    \}$} $line] } {
      if { [dict exists $groups($side) $pin] } {
        lappend output {*}[dict get $groups($side) $pin]
      }
      set pin ""
    }
    if { $in_cell && [regexp {^  \}$} $line] } {
      foreach {port_name divide} {clk_bus_out 2 clk_link_out 4} {
        lappend output "    generated_clock($port_name) \{"
        lappend output "      clock_pin : \"$port_name\";"
        lappend output "      master_pin : \"clk_core\";"
        lappend output "      divided_by : $divide;"
        lappend output "    \}"
      }
    }
    lappend output $line
  }
  set library [open $file_name w]
  puts -nonewline $library [join $output "\n"]
  close $library
}

set arc_count 0
foreach text [dict values $groups(max)] {
  incr arc_count [llength [lsearch -all $text "      timing() \{"]]
}
puts "model $tag: [dict size $groups(max)] pins with $arc_count arcs of ours, constant outputs without arcs: [llength $constant_outputs]"
foreach port_name $forwarded {
  puts [format "model %s: %s latency rise %s ps, fall %s ps over %s fF" $tag $port_name \
    [join [lmap value [dict get $delays $port_name max rise] {format %.1f $value}] /] \
    [join [lmap value [dict get $delays $port_name max fall] {format %.1f $value}] /] [join $loads /]]
}
