# Physical flow of vhub to placement: build/vhub/ holds N_stage.odb, logs/, reports/ and stamps/ (content hashes)
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(FLOW_ROOT)/flow/scripts
FLOW_WORK := $(FLOW_ROOT)/build/flow
STAGE_DIR := $(FLOW_ROOT)/build/vhub
FLOW_THREADS := 8

# The flow's constraints, func and shift in one file
VHUB_SDC ?= $(FLOW_ROOT)/constraints/vhub.sdc

# Synthesis in ORFS. DONT_USE_CELLS goes on the command line because the
# platform overwrites it: the platform's list plus DFFHQx4, which has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_RESULTS := $(FLOW_WORK)/results/asap7/vhub/base
ORFS_ARGS := DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  VHUB_SDC=$(VHUB_SDC) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(SYNTH_DONT_USE)'
SYNTH_INPUTS := $(FLOW_ROOT)/flow/config.mk $(FLOW_SCRIPTS)/synth.tcl $(VHUB_SDC) \
  $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))

ORFS_MAKE := make
STAMP := python3 $(FLOW_SCRIPTS)/stamp.py
OPENROAD_ENV := FLOW_HOME=$(FLOW_HOME) VHUB_BUILD=$(STAGE_DIR) VHUB_SDC=$(VHUB_SDC) VHUB_THREADS=$(FLOW_THREADS)

.PHONY: synth floorplan pdn scan place stitch ci-flow check-floorplan FORCE
FORCE:

synth: $(STAGE_DIR)/1_synth.v
floorplan: $(STAGE_DIR)/2_1_floorplan.odb
pdn: $(STAGE_DIR)/2_2_pdn.odb
scan: $(STAGE_DIR)/2_3_scan.odb
place: $(STAGE_DIR)/3_place.odb
stitch: $(STAGE_DIR)/3_2_stitch.odb

# Stamps run every time and change only with their inputs' contents
$(STAGE_DIR)/stamps/1_synth.sha: $(SYNTH_INPUTS) FORCE
	@$(STAMP) $@ --var "dont_use=$(SYNTH_DONT_USE)" $(SYNTH_INPUTS)

$(STAGE_DIR)/1_synth.v: $(STAGE_DIR)/stamps/1_synth.sha
	@mkdir -p $(STAGE_DIR)/logs $(STAGE_DIR)/reports
	rm -f $@
	$(ORFS_MAKE) -C $(FLOW_HOME) $(ORFS_ARGS) clean_synth > $(STAGE_DIR)/logs/1_synth.log 2>&1
	@start=$$(date +%s); \
	$(ORFS_MAKE) -C $(FLOW_HOME) $(ORFS_ARGS) synth >> $(STAGE_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(STAGE_DIR)/logs/1_synth.log; exit 1; }; \
	echo "1_synth $$(( $$(date +%s) - start )) s" > $(STAGE_DIR)/reports/1_synth.time
	cp $(ORFS_RESULTS)/1_2_yosys.v $(STAGE_DIR)/1_synth.v.part
	cp $(FLOW_WORK)/reports/asap7/vhub/base/synth_stat.txt $(STAGE_DIR)/reports/1_synth_stat.txt
	cp $(FLOW_WORK)/reports/asap7/vhub/base/synth_ungated.txt $(STAGE_DIR)/reports/1_synth_ungated.txt
	python3 $(FLOW_SCRIPTS)/vt_share.py $(STAGE_DIR)/1_synth.v.part --max-slvt 28 | tee $(STAGE_DIR)/reports/1_synth_vt.rpt
	mv $(STAGE_DIR)/1_synth.v.part $@

# One OpenROAD stage: name, script, inputs
define openroad_stage
$(STAGE_DIR)/stamps/$(1).sha: $(3) FORCE
	@$(STAMP) $$@ $(FLOW_SCRIPTS)/$(2) $(FLOW_SCRIPTS)/load.tcl $(VHUB_SDC) $(3)

$(STAGE_DIR)/$(1).odb: $(STAGE_DIR)/stamps/$(1).sha
	@mkdir -p $(STAGE_DIR)/logs $(STAGE_DIR)/reports
	rm -f $$@
	@start=$$$$(date +%s); \
	$(OPENROAD_ENV) openroad -no_init -exit $(FLOW_SCRIPTS)/$(2) > $(STAGE_DIR)/logs/$(1).log 2>&1; \
	if [ ! -f $$@ ]; then grep -E "Error|ERROR" $(STAGE_DIR)/logs/$(1).log | tail -5; \
	  echo "$(1) failed, see $(STAGE_DIR)/logs/$(1).log"; exit 1; fi; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(STAGE_DIR)/reports/$(1).time
endef

$(eval $(call openroad_stage,2_1_floorplan,floorplan.tcl,$(STAGE_DIR)/1_synth.v $(FLOW_ROOT)/flow/outline.json))
$(eval $(call openroad_stage,2_2_pdn,pdn.tcl,$(STAGE_DIR)/2_1_floorplan.odb))
$(eval $(call openroad_stage,2_3_scan,scan_swap.tcl,$(STAGE_DIR)/2_2_pdn.odb))
$(eval $(call openroad_stage,3_1_place,place.tcl,$(STAGE_DIR)/2_3_scan.odb))
$(eval $(call openroad_stage,3_2_stitch,scan_stitch.tcl,$(STAGE_DIR)/3_1_place.odb))
$(eval $(call openroad_stage,3_place,repair_timing.tcl,$(STAGE_DIR)/3_2_stitch.odb))

# Floorplan and scan targets on the placed database
CHECK_ENV := $(OPENROAD_ENV) VHUB_CHECK_ODB=$(STAGE_DIR)/3_place.odb VHUB_CHECK_FLOORPLAN=$(STAGE_DIR)/2_3_scan.odb
check-floorplan: $(STAGE_DIR)/3_place.odb
	$(CHECK_ENV) openroad -no_init -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl

# CI: the flow through placement, the tools' own checks, then the targets
ci-flow: $(STAGE_DIR)/3_place.odb
	$(CHECK_ENV) openroad -no_init -exit $(FLOW_SCRIPTS)/ci_checks.tcl
	$(CHECK_ENV) openroad -no_init -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl
	@cat $(STAGE_DIR)/reports/*.time

# Named paths (pool read, arbiter stages) and the placement picture
.PHONY: report-paths picture
report-paths: $(STAGE_DIR)/3_place.odb
	$(OPENROAD_ENV) openroad -no_init -exit $(FLOW_SCRIPTS)/report_paths.tcl > $(STAGE_DIR)/logs/report_paths.log 2>&1
	cat $(STAGE_DIR)/reports/3_place_named_paths.rpt

picture: $(STAGE_DIR)/3_place.odb
	echo "read_db $(STAGE_DIR)/3_place.odb" > $(FLOW_WORK)/picture_def.tcl
	echo "write_def $(FLOW_WORK)/picture.def" >> $(FLOW_WORK)/picture_def.tcl
	openroad -no_init -exit $(FLOW_WORK)/picture_def.tcl > $(STAGE_DIR)/logs/picture.log 2>&1
	FLOW_HOME=$(FLOW_HOME) VHUB_PICTURE_DEF=$(FLOW_WORK)/picture.def VHUB_PICTURE=$(FLOW_ROOT)/doc/images/placement.png \
	  $(PYTHON_EXE) $(FLOW_SCRIPTS)/picture.py

# The same picture of the final layout, for the README
.PHONY: picture-final
picture-final: $(STAGE_DIR)/final.def
	FLOW_HOME=$(FLOW_HOME) VHUB_PICTURE_DEF=$(STAGE_DIR)/final.def VHUB_PICTURE=$(FLOW_ROOT)/doc/images/layout.png \
	  $(PYTHON_EXE) $(FLOW_SCRIPTS)/picture.py

# Clock tree, routing and finish
.PHONY: cts route eco finish gds final
cts: $(STAGE_DIR)/4_cts.odb
route: $(STAGE_DIR)/5_route.odb
eco: $(STAGE_DIR)/5_6_eco_hold.odb
finish: $(STAGE_DIR)/6_final.odb
gds: $(STAGE_DIR)/final.gds
final: $(STAGE_DIR)/final.odb $(STAGE_DIR)/final.gds

define backend_stage
$(STAGE_DIR)/stamps/$(1).sha: $(3) FORCE
	@$(STAMP) $$@ $(FLOW_SCRIPTS)/$(2) $(FLOW_SCRIPTS)/load.tcl $(VHUB_SDC) $(3)

$(STAGE_DIR)/$(1).odb: $(STAGE_DIR)/stamps/$(1).sha
	@mkdir -p $(STAGE_DIR)/logs $(STAGE_DIR)/reports
	rm -f $$@
	@start=$$$$(date +%s); \
	$(OPENROAD_ENV) openroad -no_init -exit $(FLOW_SCRIPTS)/$(2) > $(STAGE_DIR)/logs/$(1).log 2>&1; \
	if [ ! -f $$@ ]; then grep -E "Error|ERROR" $(STAGE_DIR)/logs/$(1).log | tail -5; \
	  echo "$(1) failed, see $(STAGE_DIR)/logs/$(1).log"; exit 1; fi; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(STAGE_DIR)/reports/$(1).time
endef

$(eval $(call backend_stage,4_1_cts,cts.tcl,$(STAGE_DIR)/3_place.odb $(FLOW_SCRIPTS)/clock_report.tcl))
$(eval $(call backend_stage,4_2_hold_fast,hold_fast.tcl,$(STAGE_DIR)/4_1_cts.odb $(FLOW_SCRIPTS)/hold.tcl $(FLOW_SCRIPTS)/clock_report.tcl))
$(eval $(call backend_stage,4_2_hold_shift,hold_shift.tcl,$(STAGE_DIR)/4_2_hold_fast.odb $(FLOW_SCRIPTS)/corner_gates.tcl))
$(eval $(call backend_stage,4_3_hold_typical,hold_typical.tcl,$(STAGE_DIR)/4_2_hold_shift.odb $(FLOW_SCRIPTS)/hold.tcl $(FLOW_SCRIPTS)/clock_report.tcl))
$(eval $(call backend_stage,4_cts,hold_slow.tcl,$(STAGE_DIR)/4_3_hold_typical.odb $(FLOW_SCRIPTS)/hold.tcl $(FLOW_SCRIPTS)/clock_report.tcl))
$(eval $(call backend_stage,5_route,route.tcl,$(STAGE_DIR)/4_cts.odb))
ECO_SCRIPTS := $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/eco_clock.tcl $(FLOW_SCRIPTS)/corner_gates.tcl $(FLOW_SCRIPTS)/eco_route.tcl $(FLOW_SCRIPTS)/eco_route_fix.tcl $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/clock_report.tcl $(FLOW_SCRIPTS)/net_names.tcl
$(eval $(call backend_stage,5_1_eco_slow,eco_slow.tcl,$(STAGE_DIR)/5_route.odb $(ECO_SCRIPTS)))
$(eval $(call backend_stage,5_2_eco_fast,eco_fast.tcl,$(STAGE_DIR)/5_1_eco_slow.odb $(ECO_SCRIPTS)))
$(eval $(call backend_stage,5_3_eco_shift,eco_shift.tcl,$(STAGE_DIR)/5_2_eco_fast.odb $(ECO_SCRIPTS)))
$(eval $(call backend_stage,5_4_eco_shift_slow,eco_shift_slow.tcl,$(STAGE_DIR)/5_3_eco_shift.odb $(ECO_SCRIPTS)))
$(eval $(call backend_stage,5_eco,eco_setup.tcl,$(STAGE_DIR)/5_4_eco_shift_slow.odb $(ECO_SCRIPTS)))
SWAP_SCRIPTS := $(FLOW_SCRIPTS)/eco_swap_hold.tcl $(FLOW_SCRIPTS)/corner_gates.tcl $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/net_names.tcl
$(eval $(call backend_stage,5_5_eco_swap,eco_swap.tcl,$(STAGE_DIR)/5_eco.odb $(SWAP_SCRIPTS)))
$(eval $(call backend_stage,5_6_eco_hold,eco_hold_shift.tcl,$(STAGE_DIR)/5_5_eco_swap.odb $(ECO_SCRIPTS)))
$(eval $(call backend_stage,6_final,finish.tcl,$(STAGE_DIR)/5_6_eco_hold.odb $(FLOW_SCRIPTS)/net_names.tcl))

# Nets whose wires the ECO stages changed, against the routed database
.PHONY: eco-wires
eco-wires: $(STAGE_DIR)/5_eco.odb
	$(OPENROAD_ENV) openroad -no_init -exit $(FLOW_SCRIPTS)/eco_wires.tcl > $(STAGE_DIR)/logs/eco_wires.log 2>&1

# The finish stage writes the final database, DEF and netlist beside 6_final.odb
$(STAGE_DIR)/final.odb $(STAGE_DIR)/final.def $(STAGE_DIR)/final.v: $(STAGE_DIR)/6_final.odb
	@test -f $@ || { echo "$@ missing: run the finish stage again"; exit 1; }

# GDS by KLayout from the final DEF, with the kit's cell layouts merged
GDS_INPUTS := $(FLOW_SCRIPTS)/gds.py $(STAGE_DIR)/final.def
$(STAGE_DIR)/stamps/final_gds.sha: $(STAGE_DIR)/final.def FORCE
	@$(STAMP) $@ $(GDS_INPUTS)

$(STAGE_DIR)/final.gds: $(STAGE_DIR)/stamps/final_gds.sha
	rm -f $@
	@start=$$(date +%s); \
	FLOW_HOME=$(FLOW_HOME) VHUB_BUILD=$(STAGE_DIR) klayout -zz -r $(FLOW_SCRIPTS)/gds.py > $(STAGE_DIR)/logs/final_gds.log 2>&1 \
	  || { tail -20 $(STAGE_DIR)/logs/final_gds.log; exit 1; }; \
	echo "final_gds $$(( $$(date +%s) - start )) s" > $(STAGE_DIR)/reports/final_gds.time

# Sign-off's feed points at the landing pads, from the power grid stage
.PHONY: pad-sources
pad-sources: $(STAGE_DIR)/2_2_pdn.odb
	$(OPENROAD_ENV) VHUB_PAD_SOURCES=$(FLOW_ROOT)/signoff/vhub_power.toml openroad -no_init -exit $(FLOW_SCRIPTS)/pad_sources.tcl
