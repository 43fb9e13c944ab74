# Scan shift simulation of the vhub netlist through every chain
#   make -C tests/scan NETLIST=build/vhub/final.v STITCH_REPORT=build/vhub/reports/3_2_stitch.rpt

SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SCAN_TESTS := $(SCAN_ROOT)/tests/scan

NETLIST ?= build/vhub/final.v
STITCH_REPORT ?= build/vhub/reports/3_2_stitch.rpt
BUILD ?= build/netsim/scan
SEED ?= 1
THREADS := 3

include $(SCAN_TESTS)/cells.mk

netlist := $(call checkout_path,$(NETLIST))
report := $(call checkout_path,$(STITCH_REPORT))
build := $(call checkout_path,$(BUILD))

# The model runs for seconds, so its C++ is compiled without optimization
VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) --build-jobs $(THREADS) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: all check selftest

all: check

$(eval $(call cell_models,$(build),$(netlist)))

$(netlist) $(report):
	@echo "scan check: $@ not found"; exit 1

# Chains traced in the netlist and held against the stitch report
$(build)/scan_chains.svh: $(build)/netlist.v $(report) FORCE
	@python3 $(SCAN_TESTS)/scan_chains.py $(build)/netlist.v $(report) $@

$(build)/Vscan_tb: $(build)/scan_chains.svh $(build)/kit_cells.v $(build)/clock_gates.v $(build)/netlist.v \
		$(SCAN_TESTS)/scan_tb.sv
	$(VERILATOR) --top-module scan_tb --Mdir $(build)/obj -o ../Vscan_tb -I$(build) \
		$(build)/kit_cells.v $(build)/clock_gates.v $(MACRO_MODELS) $(build)/netlist.v $(SCAN_TESTS)/scan_tb.sv \
		> $(build)/build.log 2>&1 || { tail -20 $(build)/build.log; exit 1; }

# The bench prints PASS or FAIL last; anything else fails the target
check: $(build)/Vscan_tb
	@$(build)/Vscan_tb +verilator+quiet +seed=$(SEED) > $(build)/run.log 2>&1; \
	grep -v '^- ' $(build)/run.log; \
	test "$$(grep -v '^- ' $(build)/run.log | tail -n 1)" = "PASS"

# The check on three broken inputs, each of which must fail it: a clock gate
# with its test enable tied low, a flop taken out of a chain, and a stitch
# report that counts one flop too many on chain 7
FAULTS := gate skip report

selftest: $(netlist) $(report)
	@for fault in $(FAULTS); do \
	  dir=$(build)_fault_$$fault; mkdir -p $$dir; \
	  netlist=$(netlist); report=$(report); \
	  if [ $$fault = report ]; then \
	    report=$$dir/stitch.rpt; \
	    awk '$$1 == "chain" && $$2 == 7 { $$6 = $$6 + 1 } { print }' $(report) > $$report; \
	  else \
	    netlist=$$dir/faulty.v; \
	    python3 $(SCAN_TESTS)/netlist_faults.py $$fault $(netlist) $$netlist || exit 1; \
	  fi; \
	  echo "fault $$fault:"; \
	  if $(MAKE) --no-print-directory check NETLIST=$$netlist STITCH_REPORT=$$report BUILD=$$dir > $$dir/check.log 2>&1; then \
	    echo "fault $$fault: the check passed"; exit 1; \
	  fi; \
	  grep -E '^(chain [0-9]+: [0-9]+ of|netlist trace|chain [0-9]+ position .* wrong|chain [0-9]+: .*scan path|FAIL)' \
	    $$dir/check.log \
	    || { tail -5 $$dir/check.log; echo "fault $$fault: the check did not run"; exit 1; }; \
	done; \
	echo "PASS: every fault fails the check"
