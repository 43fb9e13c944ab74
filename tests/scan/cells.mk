# Cell models and netlist copy for the netlist simulations

CELLS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_HOME ?= /opt/orfs/flow

LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY := $(foreach group,AO OA INVBUF SIMPLE SEQ,$(foreach vt,LVT RVT SLVT, \
	$(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
MACRO_MODELS := $(CELLS_ROOT)/sim/cells/fakeram_256x64.v $(CELLS_ROOT)/sim/cells/fakeram_256x128.v

# Repository-relative paths are taken from the top of the checkout
define checkout_path
$(abspath $(if $(filter /%,$(1)),$(1),$(CELLS_ROOT)/$(1)))
endef

.PHONY: FORCE

# cell_models(build folder, netlist). The clock gates and the netlist copy are
# written on every run but touched only when they change, so a netlist given
# by another path is never mistaken for the one built before.
define cell_models
# Kit cells from their Liberty functions, at the slow corner
$(1)/kit_cells.v:
	@mkdir -p $(1)
	@test -n "$(LIBERTY)" || { echo "no Liberty files under $(LIBERTY_DIR)"; exit 1; }
	yosys -q -l $(1)/kit_cells.log -p "read_liberty -ignore_miss_func $(LIBERTY); write_verilog -noattr $$@"

$(1)/clock_gates.v: $(2) FORCE
	@mkdir -p $(1)
	@python3 $(CELLS_ROOT)/tests/scan/clock_gates.py $(2) $$@

$(1)/netlist.v: $(2) FORCE
	@mkdir -p $(1)
	@python3 $(CELLS_ROOT)/tests/scan/netlist_copy.py $(2) $$@
endef
