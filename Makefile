# vhub: RTL to GDS on ASAP7
SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
CONFIG := signoff/vhub.toml
THREADS ?= 8

.PHONY: all model bench unit signoff own-checks ci ci-function ci-signoff early check xcheck xcheck-powerup xcheck-netlist handoff

all: place

# Protocol and pipeline models (outside CI)
model:
	$(MAKE) -C model

# Unit benches
unit:
	$(MAKE) -C tests/unit

# Sign-off: the design, the bench and its mutants, from the sources alone
bench:
	signoff run $(CONFIG) --only lock,design,bench

# Four-state reset check: no control output unknown after reset (Icarus)
XCHECK_DESIGN ?= design.json
RTL_FILES = $(shell python3 -c "import json;print(' '.join(json.load(open('$(XCHECK_DESIGN)'))['files']))")

xcheck:
	mkdir -p build/xcheck
	iverilog -g2012 -o build/xcheck/xcheck.vvp $(RTL_FILES) sim/cells/*.v tests/xcheck/vhub_xcheck_tb.sv \
	  > build/xcheck/build.log 2>&1 || (tail -20 build/xcheck/build.log; false)
	vvp -n build/xcheck/xcheck.vvp > build/xcheck/run.log 2>&1; tail -3 build/xcheck/run.log; \
	  test "$$(grep -E '^(PASS|FAIL)' build/xcheck/run.log)" = "PASS"

# The port handshakes through a core reset from power-up states that already read as a
# core reset 32 edges old: state 1 as found in the link domain, state 2 with the bus
# domain open as well
xcheck-powerup:
	mkdir -p build/xcheck
	iverilog -g2012 -o build/xcheck/powerup.vvp $(RTL_FILES) sim/cells/*.v tb/vhub_tb_close_probe.sv tests/xcheck/vhub_xcheck_powerup_tb.sv \
	  > build/xcheck/powerup_build.log 2>&1 || (tail -20 build/xcheck/powerup_build.log; false)
	@status=0; for state in 1 2; do \
	  vvp -n build/xcheck/powerup.vvp +state=$$state > build/xcheck/powerup_$$state.log 2>&1; \
	  grep -E "^(power-up|close probe|PASS|FAIL)" build/xcheck/powerup_$$state.log; \
	  test "$$(grep -E '^(PASS|FAIL)' build/xcheck/powerup_$$state.log)" = "PASS" || status=1; \
	done; exit $$status

# The same check on the synthesized netlist, whose gates are not X-optimistic as RTL
# branches are. NETLIST=... checks another netlist (for example build/vhub/final.v).
NETLIST ?= build/vhub/1_synth.v

xcheck-netlist: $(NETLIST)
	$(MAKE) -C tests/xcheck NETLIST=$(abspath $(NETLIST)) BUILD=$(abspath build/xcheck/netlist)

# What CI runs on every landing. The bench checks and the flow share no files, so
# they run side by side, with their cores pinned (6 for sign-off, THREADS for the flow).
CI_SIGNOFF_CORES ?= 6

ci:
	@mkdir -p build; status=0; \
	$(MAKE) ci-function > build/ci-function.log 2>&1 & function=$$!; \
	$(MAKE) ci-flow early check xcheck-netlist || status=1; \
	wait $$function || status=1; \
	cat build/ci-function.log; \
	exit $$status

ci-function: ci-signoff
	$(MAKE) xcheck
	$(MAKE) xcheck-powerup

ci-signoff:
	signoff run $(CONFIG) -j $(CI_SIGNOFF_CORES) --only lock,design,bench,mutants,coverage

check: check-floorplan

early: build/vhub/3_place.odb
	signoff run $(CONFIG) --early build/vhub/3_place.odb

include flow/flow.mk
include flow/handoff.mk
include scripts/checks.mk

# Sign-off of the final layout, then the project's own checks. Every part
# runs, and the target fails if any part failed. SIGNOFF_FLAGS=--record
# writes the run's figures into runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: final
	@status=0; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# What sign-off does not measure: scan shift through every chain, the
# dividers' phase at every core phase of the reset, clock insertion and skew
# per domain and crossing, and the Vt share, utilization and outline.
# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
FINAL_SPEF = build/vhub/6_final.spef
own-checks: $(STAGE_DIR)/final.v $(STAGE_DIR)/final.odb
	@status=0; \
	$(MAKE) -C tests/scan NETLIST=build/vhub/final.v STITCH_REPORT=build/vhub/reports/3_2_stitch.rpt || status=1; \
	$(MAKE) -C tests/divider NETLIST=build/vhub/final.v || status=1; \
	$(MAKE) check-clocks ODB=build/vhub/final.odb SPEF_SLOW=$(FINAL_SPEF) SPEF_FAST=$(FINAL_SPEF) || status=1; \
	$(MAKE) check-cells ODB=build/vhub/final.odb || status=1; \
	exit $$status
