# vhub: RTL to GDS on ASAP7
SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
CONFIG := signoff/vhub.toml
THREADS ?= 8

.PHONY: all model bench unit signoff ci ci-signoff early check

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

# What CI runs on every landing
ci: ci-signoff ci-flow early check

ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,mutants

check: check-floorplan

early: build/vhub/3_place.odb
	signoff run $(CONFIG) --early build/vhub/3_place.odb

include flow/flow.mk
