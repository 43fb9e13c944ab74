# Four-state reset check on a synthesized or final netlist (Icarus)
#   make -C tests/xcheck NETLIST=build/vhub/1_synth.v

XCHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

NETLIST ?= build/vhub/1_synth.v
BUILD ?= build/xcheck/netlist

include $(XCHECK_ROOT)/tests/scan/cells.mk

netlist := $(call checkout_path,$(NETLIST))
build := $(call checkout_path,$(BUILD))

.PHONY: check

check: $(build)/run.log
	@tail -3 $(build)/run.log; test "$$(grep -E '^(PASS|FAIL)' $(build)/run.log)" = "PASS"

$(netlist):
	@echo "four-state netlist check: $@ not found"; exit 1

# Yosys writes two-space indentation, which the clock gate and copy scripts do not read
$(build)/indented.v: $(netlist) FORCE
	@mkdir -p $(build)
	@sed 's/^  / /' $(netlist) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call cell_models,$(build),$(build)/indented.v))

$(build)/xcheck.vvp: $(build)/kit_cells.v $(build)/clock_gates.v $(build)/netlist.v $(XCHECK_ROOT)/tests/xcheck/vhub_xcheck_tb.sv
	iverilog -g2012 -o $@ $(build)/kit_cells.v $(build)/clock_gates.v $(MACRO_MODELS) $(build)/netlist.v \
	  $(XCHECK_ROOT)/tests/xcheck/vhub_xcheck_tb.sv > $(build)/build.log 2>&1 || { tail -20 $(build)/build.log; exit 1; }

$(build)/run.log: $(build)/xcheck.vvp FORCE
	vvp -n $(build)/xcheck.vvp > $@ 2>&1 || true
