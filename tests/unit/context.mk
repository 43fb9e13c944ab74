# Context pipeline unit bench (make context_pipe) and standalone synthesis (make context_pipe-synth)
CONTEXT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME ?= /opt/orfs/flow
CONTEXT_BUILD := $(CONTEXT_ROOT)/build/context
CONTEXT_RTL := $(CONTEXT_ROOT)/rtl/vhub_pkg.sv $(CONTEXT_ROOT)/rtl/vhub_sram_256x128.sv \
	$(CONTEXT_ROOT)/rtl/vhub_context_pages.sv $(CONTEXT_ROOT)/rtl/vhub_context_pipe.sv
CONTEXT_MODELS := $(CONTEXT_ROOT)/sim/cells/fakeram_256x128.v
CONTEXT_BENCH := $(CONTEXT_ROOT)/tests/unit/context_pipe_tb.sv
CONTEXT_TESTS := all
CONTEXT_SEEDS := 1 2 3 4 5

.PHONY: context_pipe context_pipe_lint context_pipe-synth

$(CONTEXT_BUILD)/obj/Vcontext_pipe_tb: $(CONTEXT_RTL) $(CONTEXT_MODELS) $(CONTEXT_BENCH)
	mkdir -p $(CONTEXT_BUILD)
	verilator --binary --timing --assert -j 1 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
		--top-module context_pipe_tb -Mdir $(CONTEXT_BUILD)/obj $(CONTEXT_MODELS) $(CONTEXT_RTL) $(CONTEXT_BENCH) \
		> $(CONTEXT_BUILD)/verilator.log 2>&1 || (tail -n 40 $(CONTEXT_BUILD)/verilator.log; exit 1)

context_pipe_lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module vhub_context_pipe \
		$(CONTEXT_MODELS) $(CONTEXT_RTL)
	yosys -q -p "read_slang $(CONTEXT_MODELS) $(CONTEXT_RTL); hierarchy -top vhub_context_pipe"

# Each seed runs every test and the last line of each log must be PASS. The lockless run
# writes back without a lock and must stop on the pipeline's own check.
context_pipe: context_pipe_lint $(CONTEXT_BUILD)/obj/Vcontext_pipe_tb
	@for seed in $(CONTEXT_SEEDS); do \
	  $(CONTEXT_BUILD)/obj/Vcontext_pipe_tb +seed=$$seed +verilator+quiet > $(CONTEXT_BUILD)/seed$$seed.log 2>&1; \
	  last=$$(grep -v '^- ' $(CONTEXT_BUILD)/seed$$seed.log | tail -n 1); \
	  echo "seed $$seed: $$last"; \
	  [ "$$last" = "PASS" ] || { grep -m 10 -i error $(CONTEXT_BUILD)/seed$$seed.log; exit 1; }; \
	done
	@$(CONTEXT_BUILD)/obj/Vcontext_pipe_tb +test=lockless +verilator+quiet > $(CONTEXT_BUILD)/lockless.log 2>&1; \
	grep -q 'writes index 12 without its lock' $(CONTEXT_BUILD)/lockless.log \
	  && ! grep -qx PASS $(CONTEXT_BUILD)/lockless.log \
	  && echo "lockless: stopped by the lock check" \
	  || { echo "lockless: the lock check did not fire"; exit 1; }

# Standalone synthesis and timing at the slow corner. Every bus slot is live here, so the
# cell count is above that of the top, where slots without an engine are tied to zero.
# Inputs carry the launch of their source register (the allocator's next-pointer query
# also its 128:1 mux), and outputs into the allocator the decode behind them.
CONTEXT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CONTEXT_LIB_NAMES := AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122
CONTEXT_LIBS := $(foreach name,$(CONTEXT_LIB_NAMES),$(CONTEXT_BUILD)/lib/$(name).lib)
CONTEXT_SEQ_LIB := $(CONTEXT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
CONTEXT_RAM_LIB := $(CONTEXT_LIB_DIR)/fakeram_256x128.lib
CONTEXT_RAM_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
CONTEXT_SYNTH := $(CONTEXT_BUILD)/synth

$(CONTEXT_BUILD)/lib/%.lib:
	mkdir -p $(CONTEXT_BUILD)/lib
	gunzip -c $(CONTEXT_LIB_DIR)/asap7sc7p5t_$*.lib.gz > $@

context_pipe-synth: $(CONTEXT_LIBS)
	mkdir -p $(CONTEXT_SYNTH)
	yosys -q -l $(CONTEXT_SYNTH)/synth.log -p " \
		read_liberty -lib $(CONTEXT_RAM_LIB); \
		read_liberty -lib $(CONTEXT_SEQ_LIB); \
		read_slang $(filter %.sv,$(CONTEXT_RTL)); \
		hierarchy -top vhub_context_pipe; \
		chformal -remove; \
		synth -top vhub_context_pipe -flatten; \
		dfflibmap -liberty $(CONTEXT_SEQ_LIB) -dont_use *SDF* -dont_use *ICG* -dont_use *ASRH* -dont_use DFFL*; \
		opt_clean; \
		abc -D 1000 -script $(FLOW_HOME)/scripts/abc_speed.script $(foreach lib,$(CONTEXT_LIBS),-liberty $(lib)) -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*; \
		opt_clean; \
		rename -wire; \
		tee -o $(CONTEXT_SYNTH)/vhub_context_pipe.stat stat -liberty $(CONTEXT_SEQ_LIB) $(foreach lib,$(CONTEXT_LIBS),-liberty $(lib)); \
		write_verilog -noattr $(CONTEXT_SYNTH)/vhub_context_pipe.synth.v"
	( echo "read_lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef"; \
	  echo "read_lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"; \
	  echo "read_lef $(CONTEXT_RAM_LEF)"; \
	  for lib in $(CONTEXT_LIBS) $(CONTEXT_SEQ_LIB) $(CONTEXT_RAM_LIB); do echo "read_liberty $$lib"; done; \
	  echo "read_verilog $(CONTEXT_SYNTH)/vhub_context_pipe.synth.v"; \
	  echo "link_design vhub_context_pipe"; \
	  echo "source $(FLOW_HOME)/platforms/asap7/setRC.tcl"; \
	  echo "create_clock -name clk_core -period 1000 [get_ports clk]"; \
	  echo "set_max_fanout 16 [current_design]"; \
	  echo "set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}]"; \
	  echo "repair_design -buffer_gain 4.0"; \
	  echo "write_verilog $(CONTEXT_SYNTH)/vhub_context_pipe.buffered.v" ) > $(CONTEXT_SYNTH)/buffer.tcl
	openroad -no_init -no_splash -threads 1 -exit $(CONTEXT_SYNTH)/buffer.tcl \
		> $(CONTEXT_SYNTH)/buffer.log 2>&1 || (tail -20 $(CONTEXT_SYNTH)/buffer.log; exit 1)
	( for lib in $(CONTEXT_LIBS) $(CONTEXT_SEQ_LIB) $(CONTEXT_RAM_LIB); do echo "read_liberty $$lib"; done; \
	  echo "read_verilog $(CONTEXT_SYNTH)/vhub_context_pipe.buffered.v"; \
	  echo "link_design vhub_context_pipe"; \
	  echo "create_clock -name clk_core -period 1000 [get_ports clk]"; \
	  echo "set_clock_uncertainty -setup 30 [get_clocks clk_core]"; \
	  echo "set_timing_derate -late -cell_delay 1.05"; \
	  echo "set rams [get_cells -hierarchical -filter {ref_name == fakeram_256x128}]"; \
	  echo "set_timing_derate -late -cell_delay 1.10 \$$rams"; \
	  echo "set_input_delay 150 -clock clk_core [get_ports {bus_req_* p_req_*}]"; \
	  echo "set_input_delay 80 -clock clk_core [get_ports {bus_step bus_down reset}]"; \
	  echo "set_input_delay 100 -clock clk_core [get_ports {alloc_b_valid alloc_b_page*}]"; \
	  echo "set_input_delay 300 -clock clk_core [get_ports erdy_ready]"; \
	  echo "set_input_delay 400 -clock clk_core [get_ports next_page_ctx*]"; \
	  echo "set_output_delay 300 -clock clk_core [get_ports {alloc_b_take p_req_ready next_query_ctx*}]"; \
	  echo "set_output_delay 250 -clock clk_core [get_ports {free_valid free_page* link_b_*}]"; \
	  echo "puts {==== sram inputs}"; \
	  echo "report_checks -to [get_pins -hierarchical {*ram/*_in*}] -fields {fanout} -digits 1"; \
	  echo "puts {==== registers}"; \
	  echo "report_checks -to [all_registers -data_pins] -fields {fanout} -digits 1"; \
	  echo "puts {==== outputs}"; \
	  echo "report_checks -to [all_outputs] -fields {fanout} -digits 1"; \
	  echo "report_wns"; \
	  echo "report_tns" ) > $(CONTEXT_SYNTH)/sta.tcl
	sta -no_splash -exit $(CONTEXT_SYNTH)/sta.tcl > $(CONTEXT_SYNTH)/sta.log 2>&1
	@grep -m1 -E '^ +[0-9]+ +[^ ]+ +cells$$' $(CONTEXT_SYNTH)/vhub_context_pipe.stat
	@awk '/^====/ {group = $$2 " " $$3} /data arrival time/ && !seen[group]++ {arrival = $$1} /slack \(/ {print group ": arrival " arrival " ps, slack " $$1 " ps"}' \
		$(CONTEXT_SYNTH)/sta.log
	@! grep -q VIOLATED $(CONTEXT_SYNTH)/sta.log
