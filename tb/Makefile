# Local build and run of the top-level testbench with Verilator.
# RTL defaults to the design's sources; RTL=... builds against another set (for example a stub).

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(ROOT)/build/tb
RTL ?= $(filter-out $(ROOT)/rtl/vhub_pkg.sv,$(wildcard $(ROOT)/rtl/*.sv))
CELLS ?= $(wildcard $(ROOT)/sim/cells/*.v)
BENCH := $(ROOT)/tb/vhub_ref_pkg.sv $(ROOT)/tb/vhub_tb_link.sv $(ROOT)/tb/vhub_tb_axi_mem.sv \
         $(ROOT)/tb/vhub_tb_mailbox.sv $(ROOT)/tb/vhub_tb.sv
TESTS := workload latency errors review hub arbiter pool reset_link reset_bus reset_core reset_all corners
PERIOD ?= 1
OPT ?= -O2

.PHONY: build run reset-starts disposition $(TESTS)

build: $(BUILD)/obj/Vvhub_tb

$(BUILD)/obj/Vvhub_tb: $(BENCH) $(RTL) $(ROOT)/rtl/vhub_pkg.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -MAKEFLAGS "OPT_FAST=$(OPT) OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
	  --top-module vhub_tb -Mdir $(BUILD)/obj $(ROOT)/rtl/vhub_pkg.sv $(RTL) $(CELLS) $(BENCH) \
	  > $(BUILD)/verilator.log 2>&1 || (tail -40 $(BUILD)/verilator.log; false)

# The reset_all run starts from a random state
ARGS_reset_all := +verilator+rand+reset+2 +verilator+seed+7

$(TESTS): build
	cd $(ROOT) && $(BUILD)/obj/Vvhub_tb +test=$@ $(ARGS_$@) +seed=1 +period_ns=$(PERIOD) > $(BUILD)/$@.log 2>&1; \
	  grep -E "FIGURE|BENCH" $(BUILD)/$@.log | tail -8

run: $(TESTS)

# The random-start run again from the power-up state of many seeds (+verilator+seed
# and +seed both take the seed, so the seed also picks the resets that join the core
# reset). Fails when any seed fails; each log stays in $(BUILD)/reset_starts/.
SEEDS ?= 100

reset-starts: build
	@mkdir -p $(BUILD)/reset_starts; failed=""; \
	for seed in $$(seq 1 $(SEEDS)); do \
	  log=$(BUILD)/reset_starts/seed_$$seed.log; \
	  (cd $(ROOT) && $(BUILD)/obj/Vvhub_tb +test=reset_all +verilator+rand+reset+2 +verilator+seed+$$seed \
	    +seed=$$seed +period_ns=$(PERIOD) > $$log 2>&1); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	    failed="$$failed $$seed"; \
	    echo "seed $$seed: $$(grep -m 1 -E 'BENCH FAIL|%Error' $$log)"; \
	  fi; \
	done; \
	echo "reset starts: $(SEEDS) seeds run, $$(echo $$failed | wc -w) failed$${failed:+ (seeds$$failed)}"; \
	test -z "$$failed"

# Disposition latency: every run again with a probe bound into the packet engine. The
# probe reaches inside the design, so it stays out of the sign-off bench. A failed design
# assertion is printed but does not end the run, so that the probes still report.
PROBE_BUILD ?= $(ROOT)/build/tb_probe
PROBE := $(ROOT)/tb/vhub_tb_disposition_probe.sv $(ROOT)/tb/vhub_tb_peak_probe.sv \
         $(ROOT)/tb/vhub_tb_disposition_bind.sv
PROBE += $(ROOT)/tb/vhub_tb_wait_probe.sv $(ROOT)/tb/vhub_tb_wait_bind.sv
PROBE += $(ROOT)/tb/vhub_tb_hold_probe.sv $(ROOT)/tb/vhub_tb_loss_probe.sv $(ROOT)/tb/vhub_tb_pages_probe.sv \
         $(ROOT)/tb/vhub_tb_hold_bind.sv
PROBE += $(ROOT)/tb/vhub_tb_grant_probe.sv $(ROOT)/tb/vhub_tb_grant_bind.sv
PROBE += $(ROOT)/tb/vhub_tb_ready_probe.sv $(ROOT)/tb/vhub_tb_ready_bind.sv
PROBE += $(ROOT)/tb/vhub_tb_close_probe.sv $(ROOT)/tb/vhub_tb_close_bind.sv

$(PROBE_BUILD)/obj/Vvhub_tb: $(BENCH) $(PROBE) $(RTL) $(ROOT)/rtl/vhub_pkg.sv
	mkdir -p $(PROBE_BUILD)
	verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -MAKEFLAGS "OPT_FAST=$(OPT) OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
	  --top-module vhub_tb -Mdir $(PROBE_BUILD)/obj $(ROOT)/rtl/vhub_pkg.sv $(RTL) $(CELLS) $(BENCH) $(PROBE) \
	  > $(PROBE_BUILD)/verilator.log 2>&1 || (tail -40 $(PROBE_BUILD)/verilator.log; false)

disposition: $(PROBE_BUILD)/obj/Vvhub_tb
	@cd $(ROOT) && $(foreach test,$(TESTS),\
	  $(PROBE_BUILD)/obj/Vvhub_tb +test=$(test) $(ARGS_$(test)) +seed=1 +period_ns=$(PERIOD) +verilator+error+limit+100 \
	    > $(PROBE_BUILD)/$(test).log 2>&1; \
	  echo "$(test): $$(grep -E 'disposition latency|peak level|lock hold|read wait|words refused|free pages|late dispositions|grant probe|held low|close probe|%Error:|BENCH' $(PROBE_BUILD)/$(test).log | tr '\n' ' ')";)
