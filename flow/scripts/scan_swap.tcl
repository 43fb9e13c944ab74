# Scan flops and test enables: every flop but the synchronizer stages becomes
# its SDFH or SDFL twin, and every ICG test enable moves onto scan_en
source [file dirname [info script]]/load.tcl

read_db $build_dir/2_2_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [$block findNet scan_en]
if { $scan_en eq "NULL" } {
  error "no scan_en net"
}

proc is_synchronizer { inst } {
  return [regexp {(^|\.)u_stage[12]$} [$inst getName]]
}

# The kit's swapMaster needs equal pin lists, so each flop is rebuilt under
# its own name. A Q flop keeps its function through an inverter after the
# twin's QN, since every scan flop of the kit has QN only.
proc rebuild { inst twin } {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach pin {D CLK QN} {
    if { [dict exists $nets $pin] } {
      [$inst findITerm $pin] connect [dict get $nets $pin]
    }
  }
  if { [dict exists $nets Q] } {
    set vt [lindex [split [$twin getName] _] end]
    set qn_net [odb::dbNet_create $block ${name}_qn]
    [$inst findITerm QN] connect $qn_net
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_$vt] ${name}_q]
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect [dict get $nets Q]
  }
  return $inst
}

set swapped 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(\w+)$} $name -> edge qn drive vt] } {
    if { [regexp {^DFF} $name] } {
      error "[$inst getName] ($name): no scan twin"
    }
    continue
  }
  if { [is_synchronizer $inst] } {
    lappend kept [$inst getName]
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if { $twin eq "NULL" } {
    error "[$inst getName] ($name): SDF${edge}x${drive}_ASAP7_75t_$vt not found"
  }
  if { $qn ne "N" } {
    incr inverted
  }
  set inst [rebuild $inst $twin]
  [$inst findITerm SE] connect $scan_en
  incr swapped
}

# Test enables of the clock gates, and tie cells left without a load
set gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set se [$inst findITerm SE]
  set old [$se getNet]
  $se disconnect
  $se connect $scan_en
  incr gates
  if { $old ne "NULL" && $old ne $scan_en && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0 } {
    set tie [[lindex [$old getITerms] 0] getInst]
    if { [string match TIE* [[$tie getMaster] getName]] } {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
}
global_connect

set report [open [report_file 2_3_scan.rpt] w]
puts $report "scan_flops $swapped"
puts $report "q_flops_with_inverter $inverted"
puts $report "clock_gates_on_scan_en $gates"
puts $report "plain_flops [llength $kept] [lsort $kept]"
close $report
puts [exec cat [report_file 2_3_scan.rpt]]

save_stage 2_3_scan.odb
