# Unit benches of the core units

UNIT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all
all: pool arbiter link-unit bus-unit bus-reset packet_engine context_pipe

include $(UNIT_ROOT)/tests/unit/link.mk
include $(UNIT_ROOT)/tests/unit/bus.mk
include $(UNIT_ROOT)/tests/unit/packet.mk
include $(UNIT_ROOT)/tests/unit/context.mk

# ---------------------------------------------------------------------------
# Pool and arbiter: benches (pool, arbiter), formal proof (arbiter-formal) and
# standalone timing at the slow corner (pool-timing, arbiter-timing)
# ---------------------------------------------------------------------------

POOL_BUILD := $(UNIT_ROOT)/build/pool
POOL_THREADS := 2
POOL_VERILATOR := verilator --binary --timing -j $(POOL_THREADS) --assert -Wno-fatal -Wno-lint -Wno-style

POOL_RTL := $(UNIT_ROOT)/rtl/vhub_pkg.sv $(UNIT_ROOT)/rtl/vhub_sram_256x64.sv \
	$(UNIT_ROOT)/rtl/vhub_pool_allocator.sv $(UNIT_ROOT)/rtl/vhub_pool.sv
POOL_MODELS := $(UNIT_ROOT)/sim/cells/fakeram_256x64.v
ARBITER_RTL := $(UNIT_ROOT)/rtl/vhub_pkg.sv $(UNIT_ROOT)/rtl/vhub_arbiter.sv

.PHONY: pool arbiter arbiter-formal pool-timing arbiter-timing

# Each bench prints PASS or FAIL as its last line; anything else fails the target
define pool_bench
$(POOL_BUILD)/$(1)/V$(1): $(2) $(UNIT_ROOT)/tests/unit/$(1).sv
	mkdir -p $(POOL_BUILD)/$(1)
	$(POOL_VERILATOR) --top-module $(1) --Mdir $(POOL_BUILD)/$(1) -o V$(1) $(2) $(UNIT_ROOT)/tests/unit/$(1).sv \
		> $(POOL_BUILD)/$(1)/build.log 2>&1 || (tail -20 $(POOL_BUILD)/$(1)/build.log; exit 1)
endef
$(eval $(call pool_bench,pool_tb,$(POOL_MODELS) $(POOL_RTL)))
$(eval $(call pool_bench,arbiter_tb,$(ARBITER_RTL)))

define pool_run
$(1): $(POOL_BUILD)/$(1)_tb/V$(1)_tb
	@$$< +verilator+quiet > $(POOL_BUILD)/$(1)_tb/run.log 2>&1; \
	grep -v '^- ' $(POOL_BUILD)/$(1)_tb/run.log | tail -5; \
	[ "$$$$(grep -v '^- ' $(POOL_BUILD)/$(1)_tb/run.log | tail -n 1)" = "PASS" ]
endef
$(eval $(call pool_run,pool))
$(eval $(call pool_run,arbiter))

# Proofs: safety unbounded (abc pdr), fairness with and without ready writes
# unbounded (k-induction with helper assertions), the cost of voided grants
# (abc pdr), everything bounded to 40 cycles from reset (abc bmc3); each task
# fails the target unless it passes
ARBITER_PROOFS := safety progress fairness fairness_writes voids bounded

arbiter-formal:
	mkdir -p $(POOL_BUILD)/formal
	@fail=0; \
	for task in $(ARBITER_PROOFS); do \
	  (cd $(UNIT_ROOT)/tests/formal && sby -f -d $(POOL_BUILD)/formal/$$task arbiter.sby $$task > $(POOL_BUILD)/formal/$$task.log 2>&1); \
	  echo "$$task: $$(grep -o 'DONE (.*' $(POOL_BUILD)/formal/$$task.log || echo 'no result')"; \
	  grep -q 'DONE (PASS' $(POOL_BUILD)/formal/$$task.log || fail=1; \
	done; \
	exit $$fail

# Timing: yosys synthesis with the slow-corner RVT libraries, buffering of high
# fanout nets by repair_design (no placement, so no wire delay), then OpenSTA
# with the sign-off derates (5% on cells, 10% on the SRAM macros) at 1.0 ns
POOL_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
POOL_LIB_NAMES := AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122
POOL_LIBS := $(foreach name,$(POOL_LIB_NAMES),$(POOL_BUILD)/lib/$(name).lib)
POOL_SEQ_LIB := $(POOL_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
POOL_RAM_LIB := $(POOL_LIB_DIR)/fakeram_256x64.lib
POOL_RAM_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

$(POOL_BUILD)/lib/%.lib:
	mkdir -p $(POOL_BUILD)/lib
	gunzip -c $(POOL_LIB_DIR)/asap7sc7p5t_$*.lib.gz > $@

define pool_timing
$(1)-timing: $(POOL_LIBS)
	mkdir -p $(POOL_BUILD)/timing
	yosys -q -l $(POOL_BUILD)/timing/$(2).synth.log -p " \
		read_liberty -lib $(POOL_RAM_LIB); \
		read_liberty -lib $(POOL_SEQ_LIB); \
		read_slang $(3); \
		hierarchy -top $(2); \
		chformal -remove; \
		synth -top $(2) -flatten; \
		dfflibmap -liberty $(POOL_SEQ_LIB) -dont_use *SDF* -dont_use *ICG* -dont_use *ASRH* -dont_use DFFL*; \
		opt_clean; \
		abc -D 1000 -script $(FLOW_HOME)/scripts/abc_speed.script $(foreach lib,$(POOL_LIBS),-liberty $(lib)) -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*; \
		opt_clean; \
		rename -wire; \
		tee -o $(POOL_BUILD)/timing/$(2).stat stat -liberty $(POOL_SEQ_LIB) $(foreach lib,$(POOL_LIBS),-liberty $(lib)); \
		write_verilog -noattr $(POOL_BUILD)/timing/$(2).synth.v"
	( echo "read_lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef"; \
	  echo "read_lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"; \
	  echo "read_lef $(POOL_RAM_LEF)"; \
	  for lib in $(POOL_LIBS) $(POOL_SEQ_LIB) $(POOL_RAM_LIB); do echo "read_liberty $$$$lib"; done; \
	  echo "read_verilog $(POOL_BUILD)/timing/$(2).synth.v"; \
	  echo "link_design $(2)"; \
	  echo "source $(FLOW_HOME)/platforms/asap7/setRC.tcl"; \
	  echo "create_clock -name clk_core -period 1000 [get_ports clk]"; \
	  echo "set_clock_uncertainty -setup 30 [get_clocks clk_core]"; \
	  echo "set_timing_derate -late -cell_delay 1.05"; \
	  echo "set_max_fanout 16 [current_design]"; \
	  echo "set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}]"; \
	  echo "repair_design -buffer_gain 4.0"; \
	  echo "write_verilog $(POOL_BUILD)/timing/$(2).buffered.v" ) > $(POOL_BUILD)/timing/$(2).buffer.tcl
	openroad -no_init -no_splash -threads $(POOL_THREADS) -exit $(POOL_BUILD)/timing/$(2).buffer.tcl \
		> $(POOL_BUILD)/timing/$(2).buffer.log 2>&1 || (tail -20 $(POOL_BUILD)/timing/$(2).buffer.log; exit 1)
	( for lib in $(POOL_LIBS) $(POOL_SEQ_LIB) $(POOL_RAM_LIB); do echo "read_liberty $$$$lib"; done; \
	  echo "read_verilog $(POOL_BUILD)/timing/$(2).buffered.v"; \
	  echo "link_design $(2)"; \
	  echo "create_clock -name clk_core -period 1000 [get_ports clk]"; \
	  echo "set_clock_uncertainty -setup 30 [get_clocks clk_core]"; \
	  echo "set_timing_derate -late -cell_delay 1.05"; \
	  echo "set rams [get_cells -hierarchical -filter {ref_name == fakeram_256x64}]"; \
	  echo "if {[llength \$$$$rams] > 0} { set_timing_derate -late -cell_delay 1.10 \$$$$rams }"; \
	  for group in $(4); do \
	    echo "puts {==== $$$${group%%:*}}"; \
	    echo "report_checks -from [all_registers -clock_pins] -to [get_pins -hierarchical {$$$${group#*:}}] -fields {fanout} -digits 1"; \
	  done; \
	  echo "puts {==== register to register}"; \
	  echo "report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -fields {fanout} -digits 1"; \
	  echo "report_wns"; \
	  echo "report_tns" ) > $(POOL_BUILD)/timing/$(2).sta.tcl
	sta -no_splash -exit $(POOL_BUILD)/timing/$(2).sta.tcl > $(POOL_BUILD)/timing/$(2).sta.log 2>&1
	@grep -m1 -E '^ +[0-9]+ +[^ ]+ +cells$$$$' $(POOL_BUILD)/timing/$(2).stat
	@awk '/^====/ {group = $$$$2} /data arrival time/ && !seen[group]++ {arrival = $$$$1} /slack \(/ {print group ": arrival " arrival " ps, slack " $$$$1 " ps"}' \
		$(POOL_BUILD)/timing/$(2).sta.log
	@! grep -q VIOLATED $(POOL_BUILD)/timing/$(2).sta.log
endef

$(eval $(call pool_timing,pool,vhub_pool,$(POOL_RTL),read_tx:pool_rd_data*/D read_axi:axi_rd_data*/D bank_request:bank_*/D sram_inputs:u_bank*u_ram/*_in* allocator:u_allocator*/D))
$(eval $(call pool_timing,arbiter,vhub_arbiter,$(ARBITER_RTL),stage_one:stage_*/D stage_two:hold_*/D issue_busy:busy_bits*/D issue_grant:grant_*/D issue_loans:loans_*/D engines:engine_*/D))
