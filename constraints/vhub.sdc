# vhub constraints for the func and shift modes (ps, fF)

# Sign-off sets SIGNOFF_MODE. The flow may set it too, and gets func without it.
if {[info exists ::SIGNOFF_MODE]} {
    set vhub_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set vhub_mode $::env(SIGNOFF_MODE)
} else {
    set vhub_mode func
}
if {$vhub_mode ni {func shift}} {
    error "vhub.sdc: unknown mode '$vhub_mode' (func or shift)"
}

source /opt/signoff/sdc.tcl

if {$vhub_mode eq "func"} {

    # clk_core
    set core_period 1000
    create_clock -name clk_core -period $core_period [get_ports clk_core]

    # The root mux takes the PLL clock. scan_clk clocks nothing in this mode, and
    # test_mode is a static strap outside scan test.
    set_case_analysis 0 [get_ports test_mode]

    # scan_en is held low in this mode, so only the real port registers are held to
    # the port window. A flow run may set VHUB_FLOW to leave it free, so that repair
    # also sees the shift paths through the functional trees.
    if {![info exists ::env(VHUB_FLOW)]} {
        set_case_analysis 0 [get_ports scan_en]
    }

    # clk_bus and clk_link
    # The divided clocks are created on their test mux outputs, because the tree
    # builder fails on a clock created on a divider's own output. Their source is
    # the root mux output, so the timer takes their latency through the root tree,
    # the divider register and the test mux. The delay cell beside the divider is
    # cut by the case analysis above.
    set root_pin [get_pins u_clocks?u_root_mux?u_mux/Y]
    create_generated_clock -name clk_bus -source $root_pin -master_clock clk_core \
        -divide_by 2 [get_pins u_clocks?u_bus_mux?u_mux/Y]
    # Second divided clock, on the link mux output for the same reason
    create_generated_clock -name clk_link -source $root_pin -master_clock clk_core \
        -divide_by 4 [get_pins u_clocks?u_link_mux?u_mux/Y]

    # Forwarded clocks
    create_generated_clock -name clk_bus_out -source [get_pins u_clocks?u_bus_mux?u_mux/Y] \
        -master_clock clk_bus -divide_by 1 [get_ports clk_bus_out]
    create_generated_clock -name clk_link_out -source [get_pins u_clocks?u_link_mux?u_mux/Y] \
        -master_clock clk_link -divide_by 1 [get_ports clk_link_out]

    # Uncertainty, 3% of each period for setup
    set_clock_uncertainty -setup 30 [get_clocks clk_core]
    set_clock_uncertainty -setup 60 [get_clocks {clk_bus clk_bus_out}]
    set_clock_uncertainty -setup 120 [get_clocks {clk_link clk_link_out}]
    set_clock_uncertainty -hold 10 [all_clocks]

} else {

    # scan_clk reaches every register through the three test muxes
    set scan_period 10000
    create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

    # Shift: the muxes take scan_clk and every scan flop takes its scan input
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]

    # The forwarded clock pins carry the delayed scan clock to the neighbors
    create_generated_clock -name clk_bus_out -source [get_ports scan_clk] -master_clock scan_clk \
        -divide_by 1 [get_ports clk_bus_out]
    create_generated_clock -name clk_link_out -source [get_ports scan_clk] -master_clock scan_clk \
        -divide_by 1 [get_ports clk_link_out]

    set_clock_uncertainty -setup 300 [all_clocks]
    set_clock_uncertainty -hold 10 [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

if {$vhub_mode eq "func"} {

    # Link port, AXI4 manager and message port, against their forwarded clock pins
    foreach {pattern clock budget} {
        link_* clk_link_out 2600
        axi_*  clk_bus_out  900
        msg_*  clk_bus_out  800
    } {
        set outside [at_mean_arrival $clock]
        set inputs [get_ports -filter "direction == input" $pattern]
        set outputs [get_ports -filter "direction == output" $pattern]
        set_input_delay {*}$outside -max $budget $inputs
        set_input_delay {*}$outside -min 0 $inputs
        set_output_delay {*}$outside -max $budget $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }

    # Port close, from the core into the handshake pins. The close changes a pin only
    # while a reset holds the divided clocks, at least 2 core edges ahead of the next clk_bus
    # edge and 4 ahead of the next clk_link edge (the close probe of the testbench asserts
    # it), so each path gets one period of its port's clock from the close edge.
    set bus_handshakes [get_ports {axi_awvalid axi_wvalid axi_bready axi_arvalid axi_rready
        msg_in_ready msg_out_valid}]
    set link_handshakes [get_ports {link_rx_ready link_tx_valid}]
    set_multicycle_path 2 -setup -start -from [get_cells bus_close*] -to $bus_handshakes
    set_multicycle_path 1 -hold -start -from [get_cells bus_close*] -to $bus_handshakes
    set_multicycle_path 4 -setup -start -from [get_cells link_close*] -to $link_handshakes
    set_multicycle_path 3 -hold -start -from [get_cells link_close*] -to $link_handshakes

    # Test ports, 40% of a period of the clock whose registers they reach.
    # scan_en and test_mode reach every tree and take clk_core, the shortest
    # window. Each scan chain stays inside one tree, and its scan_in and scan_out
    # take that tree's clock: the stitch stage stops if its chains do not follow
    # this list, one clock a chain. Against clk_core, a scan input of a clk_bus
    # chain lost the core-to-bus skew in hold (run 13: -13.6 ps at FF).
    set scan_chain_clocks {clk_core clk_core clk_core clk_core clk_bus clk_bus clk_bus clk_link}
    set outside [at_mean_arrival clk_core]
    set test_budget [expr {0.4 * $core_period}]
    set_input_delay {*}$outside -max $test_budget [get_ports {scan_en test_mode}]
    set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
    set chain_periods [dict create clk_core $core_period clk_bus [expr {2 * $core_period}] \
        clk_link [expr {4 * $core_period}]]
    set chain 0
    foreach clock $scan_chain_clocks {
        set outside [at_mean_arrival $clock]
        set test_budget [expr {0.4 * [dict get $chain_periods $clock]}]
        set_input_delay {*}$outside -max $test_budget [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$outside -max $test_budget [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
        incr chain
    }

} else {

    # Every data port, 40% of the scan period
    set outside [at_mean_arrival scan_clk]
    set test_budget [expr {0.4 * $scan_period}]
    set inputs [get_ports -filter "direction == input" {link_* axi_* msg_* scan_in* scan_en test_mode}]
    set outputs [get_ports -filter "direction == output" {link_* axi_* msg_* scan_out*}]
    set_input_delay {*}$outside -max $test_budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max $test_budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
}

# Resets
# The reset pins are asynchronous and reach only the first stage of their
# synchronizers. We bound the wire from each pin in place of a clock budget (500 ps
# is ample from the north edge to the clock unit) and cut hold, which means
# nothing at a synchronizer input.
set_max_delay -ignore_clock_latency 500 -from [get_ports {rst_core_n rst_bus_n rst_link_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_bus_n rst_link_n}]
