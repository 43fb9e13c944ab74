# vhub: RTL to GDS on ASAP7
SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
CONFIG := signoff/vhub.toml
THREADS ?= 8

.PHONY: all model bench unit signoff ci ci-signoff early check xcheck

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

signoff:
	signoff run $(CONFIG)

# Four-state reset check: no control output unknown after reset (Icarus)
RTL_FILES = $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

xcheck:
	mkdir -p build/xcheck
	iverilog -g2012 -o build/xcheck/xcheck.vvp $(RTL_FILES) sim/cells/*.v tests/xcheck/vhub_xcheck_tb.sv \
	  > build/xcheck/build.log 2>&1 || (tail -20 build/xcheck/build.log; false)
	vvp -n build/xcheck/xcheck.vvp > build/xcheck/run.log 2>&1; tail -3 build/xcheck/run.log; \
	  test "$$(grep -E '^(PASS|FAIL)' build/xcheck/run.log)" = "PASS"

# What CI runs on every landing
ci: ci-signoff xcheck ci-flow early check

ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,mutants

check: check-floorplan

early: build/vhub/3_place.odb
	signoff run $(CONFIG) --early build/vhub/3_place.odb

include flow/flow.mk
