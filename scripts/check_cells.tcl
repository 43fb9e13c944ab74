# SLVT share, utilization and outline of vhub
source [file dirname [info script]]/../flow/scripts/load.tcl
package require json

set design_file $::env(VHUB_CELLS_DESIGN)
set outline_file $::env(VHUB_OUTLINE)
set report_name $::env(VHUB_CELLS_REPORT)

# SLVT limit and the kit's Vt suffixes
set max_slvt_pct 28.0
set vt_suffixes {LVT _ASAP7_75t_L RVT _ASAP7_75t_R SLVT _ASAP7_75t_SL}

# Fillers and decaps are CORE SPACER in the kit's LEF, taps CORE WELLTAP.
# They are left out of the cell count and the cell area.
set physical_types {CORE_SPACER CORE_WELLTAP}

if { [string match *.def $design_file] } {
  read_physical_views
  read_def $design_file
} else {
  read_db $design_file
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um { value } {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc um2 { value } {
  global dbu
  return [expr {$value / double($dbu) / double($dbu)}]
}

# Cells by Vt, physical-only cells by master
set cells 0
set cell_area 0.0
set macro_area 0.0
set macros 0
set vt_counts {LVT 0 RVT 0 SLVT 0 other 0}
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if { [$master isBlock] } {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if { [$master getType] in $physical_types } {
    dict incr physical $name
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  set flavor other
  dict for {vt suffix} $vt_suffixes {
    if { [string match *$suffix $name] } {
      set flavor $vt
    }
  }
  dict incr vt_counts $flavor
}
if { $cells == 0 } {
  error "no standard cells in $design_file"
}
set slvt_pct [expr {100.0 * [dict get $vt_counts SLVT] / $cells}]

# Utilization of the core
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Outline against the committed one. The area may differ by what the edge
# tolerance allows on both edges.
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set die_area [um2 [expr {[$die dx] * double([$die dy])}]]
set channel [open $outline_file]
set outline [json::json2dict [read $channel]]
close $channel
set outline_keys {die_width_um die_height_um die_area_um2 tolerance_um}
foreach key $outline_keys {
  if { ![dict exists $outline $key] || ![string is double -strict [dict get $outline $key]] } {
    error "$outline_file has no number under $key"
  }
}
set tolerance [dict get $outline tolerance_um]
set area_tolerance [expr {$tolerance * ($die_width + $die_height)}]

set checks {}
proc check { item measured expected tolerance } {
  global checks
  set result [expr {abs($measured - $expected) <= $tolerance ? "PASS" : "FAIL"}]
  lappend checks [list $item [format %.3f $measured] "[format %.3f $expected] +-$tolerance" $result]
}
check die_width_um $die_width [dict get $outline die_width_um] $tolerance
check die_height_um $die_height [dict get $outline die_height_um] $tolerance
check die_area_um2 $die_area [dict get $outline die_area_um2] [format %.3f $area_tolerance]
lappend checks [list slvt_pct [format %.2f $slvt_pct] "at most $max_slvt_pct" \
  [expr {$slvt_pct <= $max_slvt_pct ? "PASS" : "FAIL"}]]

# Report
set report [open $report_name w]
puts $report "Cells, utilization and outline of $design_file"
puts $report ""
puts $report "Standard cells by Vt (physical-only cells left out)"
puts $report [format "%-6s %8s %7s" flavor cells share]
dict for {vt count} $vt_counts {
  puts $report [format "%-6s %8d %6.2f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
puts $report [format "%-6s %8d" total $cells]
puts $report ""
puts $report "Physical-only cells, not counted"
dict for {name count} $physical {
  puts $report [format "%-34s %7d" $name $count]
}
puts $report ""
puts $report [format "macros                 %d, %.1f um2" $macros [um2 $macro_area]]
puts $report [format "standard cell area     %.1f um2" [um2 $cell_area]]
puts $report [format "core                   %.3f x %.3f um, %.1f um2" [um [$core dx]] [um [$core dy]] [um2 $core_area]]
puts $report [format "utilization            %.2f%% (cells and macros over the core)" $utilization]
puts $report [format "die                    %.3f x %.3f um, %.3f um2" $die_width $die_height $die_area]
puts $report "outline file           $outline_file"
puts $report ""
set failed 0
foreach item $checks {
  lassign $item name measured target result
  puts $report [format "CHECK cells %-14s %10s  %-20s %s" $name $measured $target $result]
  if { $result eq "FAIL" } {
    incr failed
  }
}
close $report
puts [exec cat $report_name]
if { $failed > 0 } {
  exit 1
}
