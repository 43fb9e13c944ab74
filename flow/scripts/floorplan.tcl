# Floorplan of vhub: outline from the netlist, macros and pins by query, taps
source [file dirname [info script]]/load.tcl

# Main settings (um)
set target_utilization 0.52
set core_margin 2.16
set macro_halo 1.08
set west_band 25.0
set context_channel 12.0
set read_gap 10.0
set east_band_min 35.0
set pool_channel_range {10.0 16.0}
set strip_min 14.0
set tap_distance 25

read_physical_views
read_timing_views
read_verilog $build_dir/1_synth.v
link_design vhub
read_constraints

# ABC's buffers out. It buffers wide fanout without knowing where the loads
# will sit, and repair_design at placement buffers those nets again on the
# placed wire lengths. The two clock delay cells are buffers too and stay.
set delay_cells [get_cells -hierarchical *u_delay]
set_dont_touch $delay_cells
remove_buffers
unset_dont_touch $delay_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap { value grid } {
  return [expr {round($value / $grid) * $grid}]
}
proc snap_up { value grid } {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
proc master_area { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Synchronizer stages stay plain flops, every other flop becomes its scan twin
proc is_synchronizer { inst } {
  return [regexp {(^|\.)u_stage[12]$} [$inst getName]]
}
proc scan_twin { master } {
  if { [regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge qn drive vt] } {
    return [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  }
  return ""
}

# Cell and macro area, flops counted as scan flops
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set twin [scan_twin $master]
  if { $twin ne "" && ![is_synchronizer $inst] } {
    set master $twin
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cell_count
}

# Macros by query
set pool_macros [dict create]
set context_macros [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { $master eq "fakeram_256x64" } {
    if { ![regexp {bank_?(\d+)_?(low|high|lo|hi)} $name -> bank half] } {
      error "pool macro $name: no bank number and half in its name"
    }
    dict set pool_macros $bank,[string index $half 0] $inst
  } elseif { $master eq "fakeram_256x128" } {
    if { [regexp {slot\W{0,2}([01])} $name -> slot] || [regexp {desc[a-z_]*?([01])} $name -> slot] } {
      dict set context_macros slot$slot $inst
    } elseif { [regexp {context|ctx} $name] } {
      dict set context_macros context $inst
    } else {
      error "context pipeline macro $name: neither context nor descriptor slot"
    }
  }
}
if { [dict size $pool_macros] != 16 } {
  error "expected 16 pool macros (banks 0 to 7, low and high), found [dict keys $pool_macros]"
}
foreach key {context slot0 slot1} {
  if { ![dict exists $context_macros $key] } {
    error "context pipeline macro '$key' not found"
  }
}
set macro_master [[dict get $pool_macros 0,l] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set macro_pitch_y [snap_up $macro_height $row_height]
set block_height [expr {3 * $macro_pitch_y + $macro_height}]
set back_gap [snap_up [expr {2 * $macro_halo}] $site_width]

# Widths across the macro block on the site grid
set column_width [snap_up $macro_width $site_width]
set west_band [snap $west_band $site_width]
set context_channel [expr {[snap_up [expr {$macro_width + $context_channel}] $site_width] - $column_width}]
set read_gap [expr {[snap_up [expr {$macro_width + $read_gap}] $site_width] - $column_width}]
set fixed_width [expr {$west_band + 6 * $column_width + $context_channel + $back_gap + $read_gap + $east_band_min}]

# Outline: near square at the target utilization, at least as large as the
# macro block needs. From RTL freeze on, the outline is the frozen one in
# flow/outline.json, and a netlist that would need more than max_utilization
# of it stops here.
set outline_file [file dirname [info script]]/../outline.json
set max_utilization 0.56
if { [file exists $outline_file] } {
  set handle [open $outline_file]
  set outline [read $handle]
  close $handle
  foreach key {die_width_um die_height_um} {
    if { ![regexp "\"$key\":\\s*(\[0-9.\]+)" $outline -> value] } {
      error "$outline_file: no $key"
    }
    set frozen($key) $value
  }
  set core_width [expr {$frozen(die_width_um) - 2 * $core_margin}]
  set core_height [expr {$frozen(die_height_um) - 2 * $core_margin}]
  if { ($cell_area + $macro_area) / ($core_width * $core_height) > $max_utilization } {
    error "the netlist needs [format %.1f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]% of the frozen outline"
  }
} else {
  set core_side [expr {sqrt(($cell_area + $macro_area) / $target_utilization)}]
  set core_width [snap_up [expr {max($core_side, $fixed_width + 2 * [lindex $pool_channel_range 0])}] $site_width]
  set core_height [snap_up [expr {max($core_side, $block_height + 2 * $strip_min)}] $row_height]
}
set pool_channel [expr {min(($core_width - $fixed_width) / 2.0, [lindex $pool_channel_range 1])}]
set pool_channel [expr {floor($pool_channel / $site_width + 1e-6) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macro columns, west to east. The fakeram pins are on its west edge, so R0
# faces west and MY faces east.
set x0 $core_margin
set y0 [expr {$core_margin + [snap [expr {($core_height - $block_height) / 2.0}] $row_height]}]
set column_x(context) [expr {$x0 + $west_band}]
set column_x(slot1) [expr {$column_x(context) + $column_width + $context_channel}]
set column_x(pool0) [expr {$column_x(slot1) + $column_width + $back_gap}]
set column_x(pool1) [expr {$column_x(pool0) + $column_width + $pool_channel}]
set column_x(pool2) [expr {$column_x(pool1) + $column_width + $read_gap}]
set column_x(pool3) [expr {$column_x(pool2) + $column_width + $pool_channel}]
set east_band [expr {$core_margin + $core_width - $column_x(pool3) - $column_width}]
if { $east_band < $east_band_min - 0.001 } {
  error "east band $east_band um is under $east_band_min um"
}

# The fakeram pins lie on M4 but off its track grid, and the router then finds
# no access to some of them (DRT-0418, then DRT-0255 at the pool). Each macro
# moves up by less than one track pitch, so that its pin centers sit on tracks.
proc track_offset { inst } {
  set block [ord::get_db_block]
  set layer [[$block getDataBase] getTech]
  set layer [$layer findLayer M4]
  set grid [$block findTrackGrid $layer]
  lassign [$grid getGridPatternY 0] origin count pitch
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [[$box getTechLayer] getName] eq "M4" } {
          set center [expr {([$box yMin] + [$box yMax]) / 2}]
          return [list $center $origin $pitch]
        }
      }
    }
  }
  error "[$inst getName]: no signal pin on M4"
}

proc place_sram { inst x y orient } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  lassign [track_offset $inst] pin_center origin pitch
  set y_dbu [expr {round($y * $dbu)}]
  set miss [expr {($y_dbu + $pin_center - $origin) % $pitch}]
  if { $miss != 0 } {
    set y_dbu [expr {$y_dbu + $pitch - $miss}]
  }
  $inst setLocation [expr {round($x * $dbu)}] $y_dbu
  $inst setPlacementStatus FIRM
}

# Context pair: context SRAM under descriptor slot 0 facing east, slot 1 facing west
place_sram [dict get $context_macros context] $column_x(context) $y0 MY
place_sram [dict get $context_macros slot0] $column_x(context) [expr {$y0 + 2 * $macro_pitch_y}] MY
place_sram [dict get $context_macros slot1] $column_x(slot1) $y0 R0

# Pool: low halves of banks 0 to 3 face east across channel W to the high
# halves, and banks 4 to 7 likewise across channel E
for { set bank 0 } { $bank < 8 } { incr bank } {
  set y [expr {$y0 + ($bank % 4) * $macro_pitch_y}]
  set pair [expr {$bank / 4}]
  place_sram [dict get $pool_macros $bank,l] $column_x(pool[expr {2 * $pair}]) $y MY
  place_sram [dict get $pool_macros $bank,h] $column_x(pool[expr {2 * $pair + 1}]) $y R0
}

# Strips too thin for a row of logic are blocked
set strip [expr {$y0 - $core_margin}]
if { $strip < $strip_min } {
  set blockage [odb::dbBlockage_create $block [expr {round($core_margin * $dbu)}] [expr {round($core_margin * $dbu)}] \
    [expr {round(($core_margin + $core_width) * $dbu)}] [expr {round($y0 * $dbu)}]]
}

# Rows, taps and halos
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_[lindex $vt_tags 0] \
  -endcap_master TAPCELL_ASAP7_75t_[lindex $vt_tags 0] \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
constrain_pins

# Forwarded clocks at the ends of the north edge, over their neighbors
set pin_inset 6.0
place_pin -pin_name clk_link_out -layer M5 -location [list [expr {$core_margin + $pin_inset}] $die_height] -pin_size {0.072 0.288} -force_to_die_boundary
place_pin -pin_name clk_bus_out -layer M5 -location [list [expr {$die_width - $core_margin - $pin_inset}] $die_height] -pin_size {0.072 0.288} -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance $core_margin -min_distance 2 -min_distance_in_tracks

# Report
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set report [open [report_file 2_1_floorplan.rpt] w]
puts $report "die_um [format %.3f $die_width] [format %.3f $die_height]"
puts $report "core_um [format %.3f $core_width] [format %.3f $core_height]"
puts $report "core_area_um2 [format %.1f $core_area]"
puts $report "cells $cell_count"
puts $report "cell_area_um2 [format %.1f $cell_area] (flops at scan flop area)"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "utilization_pct [format %.2f [expr {100 * $utilization}]]"
puts $report "aspect [format %.3f [expr {$core_width / $core_height}]]"
puts $report "west_band_um [format %.2f [expr {$column_x(context) - $core_margin}]]"
puts $report "context_channel_um [format %.2f [expr {$column_x(slot1) - $column_x(context) - $macro_width}]]"
puts $report "pool_channel_um [format %.2f [expr {$column_x(pool1) - $column_x(pool0) - $macro_width}]]"
puts $report "read_gap_um [format %.2f [expr {$column_x(pool2) - $column_x(pool1) - $macro_width}]]"
puts $report "east_band_um [format %.2f $east_band]"
puts $report "strips_um [format %.2f $strip]"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [concat [dict values $pool_macros] [dict values $context_macros]]] {
  set box [$inst getBBox]
  puts $report "macro [$inst getName] [$inst getOrient] [format %.3f [expr {[$box xMin] / double($dbu)}]] [format %.3f [expr {[$box yMin] / double($dbu)}]]"
}
close $report
puts [exec cat [report_file 2_1_floorplan.rpt]]

save_stage 2_1_floorplan.odb
