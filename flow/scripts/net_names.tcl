# Net names for the netlist and the SPEF. Verilog has one name space for nets and cells,
# and the tree stages named some buffers' output nets after the buffers (1,787
# clashes); a forwarded clock's old net also kept its port's name after the
# port moved to its pin driver, which wrote the port with two drivers.
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    set bterm [$block findBTerm $name]
    if { [$block findInst $name] eq "NULL" && ($bterm eq "NULL" || [$bterm getNet] eq $net) } {
      continue
    }
    set index 0
    while { [$block findNet ${name}_net$index] ne "NULL" } {
      incr index
    }
    $net rename ${name}_net$index
    incr renamed
  }
  puts "nets renamed: $renamed"
}
