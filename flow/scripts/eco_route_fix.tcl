# Detailed route again of the nets that the ECO's route left violations on, in
# a session of its own on the routed database: their wires are taken out and
# the router routes them once more beside every other wire.
#
# A violation against an SRAM's own shapes also keeps that layer clear in a
# strip of macro_keepout along the SRAM's edges while the router runs. In run
# 25 the router dropped a 0.32 um M2 jog between two M3 vias 11 nm from an
# SRAM's east edge, and a route of the net alone put the same jog 6 um
# further north. The strip is taken out again before the database is written,
# so it leaves no shape of its own.
source [file dirname [info script]]/load.tcl

set macro_keepout 0.2

read_db $build_dir/$::env(VHUB_FIX_INPUT)
read_corner slow
set_parasitics
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set taken 0
foreach name $::env(VHUB_FIX_NETS) {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if { $net eq "NULL" } {
    error "net $name of the violation report is not in the database"
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr taken
  }
}
puts "eco route fix: wires of $taken nets taken out"

# Violations of the last route: each names its sources and then its box and
# layer
set strips {}
set sources {}
foreach line [split [exec cat $::env(VHUB_FIX_REPORT)] \n] {
  if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
    continue
  }
  if { ![regexp {^\s*bbox = .* on Layer (\S+)} $line -> layer_name] } {
    continue
  }
  foreach {match name} [regexp -all -inline {inst:(\S+)} $sources] {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if { $inst eq "NULL" } {
      error "instance $name of the violation report is not in the database"
    }
    if { [[$inst getMaster] isBlock] } {
      dict set strips "[$inst getName] $layer_name" [list $inst $layer_name]
    }
  }
  set sources {}
}
set obstructions {}
set width [expr {round($macro_keepout * $dbu)}]
foreach item [dict values $strips] {
  lassign $item inst layer_name
  set layer [$tech findLayer $layer_name]
  if { $layer eq "NULL" } {
    error "layer $layer_name of the violation report is not in the technology"
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach strip [list \
      [list [expr {$x0 - $width}] [expr {$y0 - $width}] $x0 [expr {$y1 + $width}]] \
      [list $x1 [expr {$y0 - $width}] [expr {$x1 + $width}] [expr {$y1 + $width}]] \
      [list $x0 [expr {$y0 - $width}] $x1 $y0] \
      [list $x0 $y1 $x1 [expr {$y1 + $width}]]] {
    lappend obstructions [odb::dbObstruction_create $block $layer {*}$strip]
  }
  puts "eco route fix: $layer_name kept clear within $macro_keepout um of [$inst getName]"
}

detailed_route -output_drc $build_dir/reports/$::env(VHUB_FIX_DRC) -verbose 1

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
write_db $build_dir/$::env(VHUB_FIX_OUTPUT)
