# Synthesis of vhub: flat, with the RTL register names kept and inferred clock gates ahead of flop mapping
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Generic synthesis, flat. These are the coarse steps of synth without fsm,
# so that every register keeps its RTL name and encoding for the RTL
# comparison. Flip-flops are marked keep, because opt_merge would otherwise
# fold registers with equal inputs into one (issued_index, ready_index,
# busy_clear_index and lock_set_index all load ctx_address). Every opt runs
# with -keepdc: without it, opt_dff ties off a register with a constant input,
# an enable and no reset, whose RTL value is unknown until its first load
# (own_data[7] of the message port), and the RTL comparison then has no
# partner for it (run 15: 6 next states and msg_out_data[7] unproved).
# Unread bits still go.
yosys proc
flatten
opt_expr
opt_clean
check
setattr -set keep 1 t:\$*dff*
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce
peepopt
opt_clean
alumacc
share
opt -keepdc

# Register arrays to flip-flops, each entry under its RTL index. Without
# -nordff, memory_dff takes read pointers into the ports and memory_map puts
# them back as unnamed $rdreg flops. Without -nowiden, the four 2-bit entries
# of r_worst are stored as two 4-bit words under the names of entries 0 and 1.
memory -nomap -nordff -nowiden
opt_clean
memory_map
setattr -set keep 1 t:\$*dff*

# The fine steps of synth -noabc, with the stock and the flow's adder maps
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -keepdc
hierarchy -check
check
chformal -remove
delete t:\$print
opt -purge -keepdc

# Adders
if { [env_var_exists_and_non_empty ADDER_MAP_FILE] } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}

# Banks on the core tree with an enable from the bus tree, and banks on the
# link tree with an enable from another tree, take no clock gate. A gate is
# clocked one leaf driver ahead of its registers, so it adds the leaf delay
# to a crossing whose capturing tree leads the launching one. The core trunk
# is padded to lead the bus tree, and the routed link tree leads the core
# tree in both modes (the placement estimate takes its quiet trunk nets as
# slower). Gates on the lagging side stay, since their early clock narrows
# the crossing. Ungated, the enable goes through the registers' D input and
# is skewed and timed as a register crossing. The cones are traced on a copy
# split into single bits, since a selection takes whole wires, and clockgate
# skips a module that is only partly selected, so these registers lose their
# enable pin ahead of it.
design -save unsplit
splitnets -ports
foreach {tree mux} {core u_root_mux bus u_bus_mux link u_link_mux} {
  select -set ${tree}_clock c:u_clocks.$mux.u_mux %x:+\[Y\] w:* %i
  select -assert-count 1 @${tree}_clock
  select -set ${tree}_outputs @${tree}_clock %co1:+\[C\] t:\$_*DFF* %i %x:+\[Q\] w:* %i
}
select -set core_outputs @core_outputs t:fakeram_* %x:+\[rd_out\] w:* %i %u
select -set into_core @bus_outputs %coe* w:* %i %co1:+\[E\] \
  @core_clock %co1:+\[C\] %i t:\$_*DFF* %i
select -set into_link @core_outputs @bus_outputs %u %coe* w:* %i %co1:+\[E\] \
  @link_clock %co1:+\[C\] %i t:\$_*DFF* %i
select -set ungated @into_core @into_link %u
tee -o $::env(REPORTS_DIR)/synth_ungated.txt select -list @ungated %x:+\[Q\] w:* %i
select -write $::env(OBJECTS_DIR)/synth_ungated.sel @ungated
design -load unsplit
select -set ungated -read $::env(OBJECTS_DIR)/synth_ungated.sel
dffunmap -ce-only @ungated

# Clock gates on wide enabled banks. Yosys can only tie the test enable low:
# the scan stage moves every SE onto scan_en.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(VHUB_GATE_MIN_WIDTH)

# Registers named after the RTL signal that they drive, bit by bit, so that
# the RTL comparison pairs them by name. The clock gate pass leaves some with
# numbered names (224 unpaired in run 07).
splitnets
yosys rename -wire t:*DFF*

# Flops and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
setattr -unset keep t:*DFF*

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
