# Unit testbenches of the link port, RX and TX paths, hub and address demultiplexer

LINK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LINK_BUILD := $(LINK_ROOT)/build/link
LINK_RTL := $(LINK_ROOT)/rtl
LINK_TESTS := $(LINK_ROOT)/tests/unit
LINK_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 2 --assert -Wno-fatal -Wno-lint -Wno-style \
	-I$(LINK_RTL)

link_port_files := $(LINK_RTL)/vhub_link_port.sv $(LINK_TESTS)/link_tb.sv
link_rx_files := $(LINK_RTL)/vhub_pkg.sv $(LINK_RTL)/vhub_rx_path.sv $(LINK_TESTS)/link_rx_tb.sv
link_tx_files := $(LINK_RTL)/vhub_pkg.sv $(LINK_RTL)/vhub_link_port.sv $(LINK_RTL)/vhub_tx_path.sv \
	$(LINK_TESTS)/link_tx_tb.sv
link_hub_files := $(LINK_RTL)/vhub_pkg.sv $(LINK_RTL)/vhub_addr_demux.sv $(LINK_RTL)/vhub_hub.sv \
	$(LINK_TESTS)/hub_tb.sv

.PHONY: link-unit link-port-unit link-rx-unit link-tx-unit hub-unit link-reset-unit link-synth

link-unit: link-port-unit link-rx-unit link-tx-unit hub-unit link-reset-unit

# Each bench prints PASS or FAIL as its last line (Verilator's own lines start
# with a dash); the target fails unless it is PASS
define link_bench_rule
$(LINK_BUILD)/$(1)/V$(1): $(2)
	mkdir -p $(LINK_BUILD)/$(1)
	$(LINK_VERILATOR) --Mdir $(LINK_BUILD)/$(1) --top-module $(1) -o V$(1) $(2) > $(LINK_BUILD)/$(1)/build.log 2>&1 \
		|| (tail -20 $(LINK_BUILD)/$(1)/build.log; exit 1)

$(3): $(LINK_BUILD)/$(1)/V$(1)
	cd $(LINK_ROOT) && $(LINK_BUILD)/$(1)/V$(1) +verilator+quiet $(LINK_SEED) > $(LINK_BUILD)/$(1)/run.log 2>&1; \
		grep -v '^- ' $(LINK_BUILD)/$(1)/run.log | tail -3; \
		test "$$$$(grep -v '^- ' $(LINK_BUILD)/$(1)/run.log | tail -1)" = "PASS"
endef

$(eval $(call link_bench_rule,link_tb,$(link_port_files),link-port-unit))
$(eval $(call link_bench_rule,link_rx_tb,$(link_rx_files),link-rx-unit))
$(eval $(call link_bench_rule,link_tx_tb,$(link_tx_files),link-tx-unit))
$(eval $(call link_bench_rule,hub_tb,$(link_hub_files),hub-unit))

# Four-state reset check of all five units under Icarus
link_reset_files := $(LINK_RTL)/vhub_pkg.sv $(LINK_RTL)/vhub_link_port.sv $(LINK_RTL)/vhub_rx_path.sv \
	$(LINK_RTL)/vhub_tx_path.sv $(LINK_RTL)/vhub_hub.sv $(LINK_RTL)/vhub_addr_demux.sv $(LINK_TESTS)/link_reset_tb.sv

link-reset-unit:
	mkdir -p $(LINK_BUILD)/link_reset_tb
	iverilog -g2012 -o $(LINK_BUILD)/link_reset_tb/link_reset_tb.vvp $(link_reset_files) \
		> $(LINK_BUILD)/link_reset_tb/build.log 2>&1 || (cat $(LINK_BUILD)/link_reset_tb/build.log; exit 1)
	cd $(LINK_ROOT) && vvp -n $(LINK_BUILD)/link_reset_tb/link_reset_tb.vvp > $(LINK_BUILD)/link_reset_tb/run.log 2>&1; \
		grep -v 'finish called' $(LINK_BUILD)/link_reset_tb/run.log | tail -3; \
		test "$$(grep -v 'finish called' $(LINK_BUILD)/link_reset_tb/run.log | tail -1)" = "PASS"

# Standalone synthesis of each unit with the ASAP7 RVT slow-corner Liberty
# read in place and the flow's speed script for ABC, then OpenSTA on the
# netlist with ideal clocks and no wires. Core units are timed at 1 ns with
# their inputs and outputs at the clock edge. The link port is timed at 4 ns
# with 2.72 ns outside the block on the link pins, 3 ns on the core side and
# its reset and quiesce registers at the edge.
LINK_LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LINK_LIBERTY := AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120
LINK_SEQ_LIBERTY := SEQ_RVT_SS_nldm_220123
LINK_UNITS := vhub_link_port vhub_rx_path vhub_tx_path vhub_hub vhub_addr_demux
LINK_SYNTH := $(LINK_BUILD)/synth

link-synth:
	mkdir -p $(LINK_SYNTH)
	for lib in $(LINK_LIBERTY); do \
		zcat $(LINK_LIBERTY_DIR)/asap7sc7p5t_$$lib.lib.gz > $(LINK_SYNTH)/$$lib.lib; \
	done
	cp $(LINK_LIBERTY_DIR)/asap7sc7p5t_$(LINK_SEQ_LIBERTY).lib $(LINK_SYNTH)/$(LINK_SEQ_LIBERTY).lib
	cd $(LINK_ROOT) && for unit in $(LINK_UNITS); do \
		yosys -q -l $(LINK_SYNTH)/$$unit.log -p " \
			read_slang rtl/vhub_pkg.sv rtl/$$unit.sv --top $$unit; \
			chformal -remove; \
			synth -top $$unit -flatten; \
			dfflibmap -liberty $(LINK_SYNTH)/$(LINK_SEQ_LIBERTY).lib; \
			abc -D 1000 -script $(FLOW_HOME)/scripts/abc_speed.script \
				$(foreach lib,$(LINK_LIBERTY),-liberty $(LINK_SYNTH)/$(lib).lib); \
			opt_clean; \
			tee -o $(LINK_SYNTH)/$$unit.stat stat; \
			write_verilog -noattr $(LINK_SYNTH)/$$unit.v" || exit 1; \
		if [ $$unit = vhub_link_port ]; then period=4000; pin=2720; core=3000; else period=1000; pin=0; core=0; fi; \
		{ echo 'foreach lib [glob $(LINK_SYNTH)/*.lib] { read_liberty $$lib }'; \
		  echo "read_verilog $(LINK_SYNTH)/$$unit.v"; \
		  echo "link_design $$unit"; \
		  echo "create_clock -name clk -period $$period [get_ports clk]"; \
		  echo "set_input_delay $$core -clock clk [delete_from_list [all_inputs] [get_ports {clk link_*}]]"; \
		  echo "set_output_delay $$core -clock clk [delete_from_list [all_outputs] [get_ports link_*]]"; \
		  echo "set_input_delay $$pin -clock clk [get_ports -quiet link_*]"; \
		  echo "set_input_delay 0 -clock clk [get_ports -quiet {reset quiesce}]"; \
		  echo "set_output_delay $$pin -clock clk [get_ports -quiet link_*]"; \
		  echo "set_load 2 [all_outputs]"; \
		  echo "report_checks -path_delay max -fields {fanout}"; \
		  echo "report_worst_slack -max"; \
		} > $(LINK_SYNTH)/$$unit.sta.tcl; \
		sta -exit $(LINK_SYNTH)/$$unit.sta.tcl > $(LINK_SYNTH)/$$unit.sta.log 2>&1 || exit 1; \
		echo "$$unit: $$(grep -E 'cells$$' $(LINK_SYNTH)/$$unit.stat | head -1 | awk '{print $$1}') cells," \
			"$$(grep -c DFF $(LINK_SYNTH)/$$unit.v) flops, $$(grep 'worst slack' $(LINK_SYNTH)/$$unit.sta.log)"; \
	done
