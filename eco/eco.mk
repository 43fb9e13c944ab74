# Release 1.1: the functional ECO of the receive hold on the 1.0 final database.
# 1.0's RTL and scripts are not touched: the RTL patch goes onto a copy in
# build/eco/rtl, and every ECO result lands in build/eco/.
ECO_DIR := $(FLOW_ROOT)/build/eco
ECO_PATCH := $(FLOW_ROOT)/eco/rx_hold.patch
ECO_LOGIC := $(FLOW_ROOT)/eco/rx_hold_logic.v
ECO_ENV := FLOW_HOME=$(FLOW_HOME) VHUB_BUILD=$(ECO_DIR) VHUB_SDC=$(VHUB_SDC) VHUB_THREADS=$(FLOW_THREADS)
ECO_ORFS_ARGS := DESIGN_CONFIG=$(FLOW_ROOT)/eco/config.mk WORK_HOME=$(ECO_DIR)/flow \
  VHUB_SDC=$(VHUB_SDC) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(SYNTH_DONT_USE)'
ECO_LIBS := SIMPLE INVBUF AO OA

.PHONY: eco-rtl eco-synth eco-layout eco-final signoff-eco own-checks-eco

eco-rtl: $(ECO_DIR)/rtl/patched
eco-synth: $(ECO_DIR)/1_synth.v
eco-layout: $(ECO_DIR)/5_5_eco_swap.odb
eco-final: $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds

# Patched copy of the RTL
$(ECO_DIR)/stamps/rtl.sha: $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)) $(ECO_PATCH) FORCE
	@mkdir -p $(ECO_DIR)/stamps
	@$(STAMP) $@ $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)) $(ECO_PATCH)

$(ECO_DIR)/rtl/patched: $(ECO_DIR)/stamps/rtl.sha
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)/rtl
	cp $(FLOW_ROOT)/rtl/*.sv $(ECO_DIR)/rtl/
	patch -p1 -d $(ECO_DIR) < $(ECO_PATCH)
	touch $@

# Synthesis of the patched RTL with 1.0's settings: sign-off's equivalence
# check compares the ECO's final netlist with it
$(ECO_DIR)/1_synth.v: $(ECO_DIR)/rtl/patched $(SYNTH_INPUTS) $(FLOW_ROOT)/eco/config.mk
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	rm -f $@
	$(ORFS_MAKE) -C $(FLOW_HOME) $(ECO_ORFS_ARGS) clean_synth > $(ECO_DIR)/logs/1_synth.log 2>&1
	$(ORFS_MAKE) -C $(FLOW_HOME) $(ECO_ORFS_ARGS) synth >> $(ECO_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/1_synth.log; exit 1; }
	cp $(ECO_DIR)/flow/results/asap7/vhub/base/1_2_yosys.v $@

# The changed logic, synthesized alone on the LVT cells at SS
$(ECO_DIR)/logic/rx_hold_cells.v: $(ECO_LOGIC)
	@mkdir -p $(ECO_DIR)/logic
	$(foreach lib,$(ECO_LIBS),zcat $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(lib)_LVT_SS_nldm_2*.lib.gz > $(ECO_DIR)/logic/$(lib).lib;)
	cd $(ECO_DIR)/logic && yosys -q -l synth.log -p "read_verilog $(ECO_LOGIC); \
	  synth -top vhub_eco_rx_hold -flatten; \
	  abc $(foreach lib,$(ECO_LIBS),-liberty $(lib).lib) -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*; \
	  opt_clean -purge; tee -o stat.txt stat; write_verilog -noattr $@.part"
	mv $@.part $@

# Placement and routing of the new cells on the 1.0 final database
$(ECO_DIR)/stamps/7_eco_function.sha: $(STAGE_DIR)/final.odb $(ECO_DIR)/logic/rx_hold_cells.v FORCE
	@mkdir -p $(ECO_DIR)/stamps
	@$(STAMP) $@ $(FLOW_SCRIPTS)/eco_function.tcl $(FLOW_SCRIPTS)/eco_route.tcl $(FLOW_SCRIPTS)/load.tcl \
	  $(VHUB_SDC) $(STAGE_DIR)/final.odb $(ECO_DIR)/logic/rx_hold_cells.v

$(ECO_DIR)/5_5_eco_swap.odb: $(ECO_DIR)/stamps/7_eco_function.sha
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	rm -f $@
	@start=$$(date +%s); \
	$(ECO_ENV) VHUB_ECO_START=$(STAGE_DIR)/final.odb VHUB_ECO_LOGIC=$(ECO_DIR)/logic/rx_hold_cells.v \
	  openroad -no_init -exit $(FLOW_SCRIPTS)/eco_function.tcl > $(ECO_DIR)/logs/7_eco_function.log 2>&1; \
	if [ ! -f $@ ]; then grep -E "Error|ERROR" $(ECO_DIR)/logs/7_eco_function.log | tail -5; \
	  echo "7_eco_function failed, see $(ECO_DIR)/logs/7_eco_function.log"; exit 1; fi; \
	echo "7_eco_function $$(( $$(date +%s) - start )) s" > $(ECO_DIR)/reports/7_eco_function.time

# Fill, supplies, final views and extraction with 1.0's finish stage, then GDS
$(ECO_DIR)/6_final.odb: $(ECO_DIR)/5_5_eco_swap.odb
	rm -f $@
	@start=$$(date +%s); \
	$(ECO_ENV) openroad -no_init -exit $(FLOW_SCRIPTS)/finish.tcl > $(ECO_DIR)/logs/6_final.log 2>&1; \
	if [ ! -f $@ ]; then tail -5 $(ECO_DIR)/logs/6_final.log; exit 1; fi; \
	echo "6_final $$(( $$(date +%s) - start )) s" > $(ECO_DIR)/reports/6_final.time

$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_DIR)/6_final.odb
	@test -f $@

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def $(FLOW_SCRIPTS)/gds.py
	rm -f $@
	FLOW_HOME=$(FLOW_HOME) VHUB_BUILD=$(ECO_DIR) klayout -zz -r $(FLOW_SCRIPTS)/gds.py > $(ECO_DIR)/logs/final_gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/final_gds.log; exit 1; }

# Sign-off of release 1.1 and the project's own checks on its final database
signoff-eco: eco-final $(ECO_DIR)/1_synth.v
	@status=0; \
	signoff run signoff/vhub_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks-eco || status=1; \
	exit $$status

own-checks-eco: $(ECO_DIR)/final.v $(ECO_DIR)/final.odb
	@status=0; \
	$(MAKE) -C tests/scan NETLIST=build/eco/final.v STITCH_REPORT=build/vhub/reports/3_2_stitch.rpt || status=1; \
	$(MAKE) -C tests/divider NETLIST=build/eco/final.v || status=1; \
	$(MAKE) check-clocks CHECKS_DIR=$(ECO_DIR)/clockcheck ODB=build/eco/final.odb \
	  SPEF_SLOW=build/eco/6_final.spef SPEF_FAST=build/eco/6_final.spef || status=1; \
	$(MAKE) check-cells CHECKS_DIR=$(ECO_DIR)/clockcheck ODB=build/eco/final.odb || status=1; \
	exit $$status
