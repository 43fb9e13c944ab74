# Divider phase of the vhub netlist around core resets
#   make -C tests/divider NETLIST=build/vhub/final.v

DIVIDER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
DIVIDER_TESTS := $(DIVIDER_ROOT)/tests/divider

NETLIST ?= build/vhub/final.v
BUILD ?= build/netsim/divider
THREADS := 3

include $(DIVIDER_ROOT)/tests/scan/cells.mk

netlist := $(call checkout_path,$(NETLIST))
build := $(call checkout_path,$(BUILD))

# The model runs for seconds, so its C++ is compiled without optimization
VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) --build-jobs $(THREADS) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: all check selftest

all: check

$(eval $(call cell_models,$(build),$(netlist)))

$(netlist):
	@echo "divider check: $@ not found"; exit 1

$(build)/Vdivider_tb: $(build)/kit_cells.v $(build)/clock_gates.v $(build)/netlist.v $(DIVIDER_TESTS)/divider_tb.sv
	$(VERILATOR) --top-module divider_tb --Mdir $(build)/obj -o ../Vdivider_tb \
		$(build)/kit_cells.v $(build)/clock_gates.v $(MACRO_MODELS) $(build)/netlist.v $(DIVIDER_TESTS)/divider_tb.sv \
		> $(build)/build.log 2>&1 || { tail -20 $(build)/build.log; exit 1; }

# The bench prints PASS or FAIL last; anything else fails the target
check: $(build)/Vdivider_tb
	@$(build)/Vdivider_tb +verilator+quiet $(PLUSARGS) > $(build)/run.log 2>&1; \
	grep -v '^- ' $(build)/run.log; \
	test "$$(grep -v '^- ' $(build)/run.log | tail -n 1)" = "PASS"

# Two broken inputs, each of which must fail the check: the link divider
# without its clear, and the bench expecting the link clock a bus cycle late
selftest: $(netlist)
	@mkdir -p $(build)_fault_clear
	python3 $(DIVIDER_TESTS)/divider_fault.py $(netlist) $(build)_fault_clear/faulty.v
	@echo "fault clear:"
	@if $(MAKE) --no-print-directory check NETLIST=$(build)_fault_clear/faulty.v BUILD=$(build)_fault_clear \
	    > $(build)_fault_clear/check.log 2>&1; then echo "fault clear: the check passed"; exit 1; fi; \
	grep -E '^(error at|reset low|no clk_link|[0-9]+ of|FAIL)' $(build)_fault_clear/check.log \
	  || { tail -5 $(build)_fault_clear/check.log; echo "fault clear: the check did not run"; exit 1; }
	@echo "fault phase:"
	@if $(MAKE) --no-print-directory check NETLIST=$(NETLIST) BUILD=$(BUILD) PLUSARGS=+link_lag=1 \
	    > $(build)/check_phase.log 2>&1; then echo "fault phase: the check passed"; exit 1; fi; \
	grep -E '^(error at|reset low|no clk_link|[0-9]+ of|FAIL)' $(build)/check_phase.log \
	  || { tail -5 $(build)/check_phase.log; echo "fault phase: the check did not run"; exit 1; }
	@echo "PASS: every fault fails the check"
