# Clock insertion and skew, and SLVT share, utilization and outline, on a built database
CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_DIR := $(CHECKS_ROOT)/build/clockcheck
FLOW_HOME ?= /opt/orfs/flow

# Inputs. Without SPEF the clock check estimates parasitics from placement.
ODB ?= $(CHECKS_ROOT)/build/vhub/6_final.odb
DEF ?=
SPEF_SLOW ?=
SPEF_FAST ?=
OUTLINE ?= $(CHECKS_ROOT)/flow/outline.json

CHECKS_ENV := FLOW_HOME=$(FLOW_HOME) VHUB_BUILD=$(CHECKS_DIR) VHUB_THREADS=2 \
  VHUB_SDC=$(CHECKS_ROOT)/constraints/vhub.sdc

.PHONY: check-clocks check-cells

# One openroad session per mode and corner, one after the other. A session
# that leaves no report counts as a failure.
check-clocks:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/clocks_*.rpt $(CHECKS_DIR)/clocks_summary.part
	@status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    name=clocks_$${mode}_$${corner}; \
	    if [ $$corner = slow ]; then spef="$(SPEF_SLOW)"; else spef="$(SPEF_FAST)"; fi; \
	    start=$$(date +%s); \
	    $(CHECKS_ENV) VHUB_CLOCK_MODE=$$mode VHUB_CLOCK_CORNER=$$corner \
	      VHUB_CLOCK_ODB=$(abspath $(ODB)) VHUB_CLOCK_SPEF="$$spef" VHUB_CLOCK_REPORT=$(CHECKS_DIR)/$$name.rpt \
	      openroad -no_init -exit $(CHECKS_ROOT)/scripts/check_clocks.tcl > $(CHECKS_DIR)/$$name.log 2>&1 || status=1; \
	    echo "$$name $$(( $$(date +%s) - start )) s"; \
	    if grep -q '^CHECK' $(CHECKS_DIR)/$$name.rpt 2>/dev/null; then \
	      grep '^CHECK' $(CHECKS_DIR)/$$name.rpt >> $(CHECKS_DIR)/clocks_summary.part; \
	    else \
	      echo "CHECK $$mode $$corner run \"no report, see $$name.log\" - - FAIL" >> $(CHECKS_DIR)/clocks_summary.part; \
	      tail -5 $(CHECKS_DIR)/$$name.log; \
	    fi; \
	  done; \
	done; \
	grep -h '^NOTE' $(CHECKS_DIR)/clocks_*.rpt 2>/dev/null | sort -u >> $(CHECKS_DIR)/clocks_summary.part; \
	failed=$$(grep -c ' FAIL$$' $(CHECKS_DIR)/clocks_summary.part); \
	echo "clock check: $$failed of $$(grep -c '^CHECK' $(CHECKS_DIR)/clocks_summary.part) items fail" >> $(CHECKS_DIR)/clocks_summary.part; \
	mv $(CHECKS_DIR)/clocks_summary.part $(CHECKS_DIR)/clocks_summary.rpt; \
	cat $(CHECKS_DIR)/clocks_summary.rpt; \
	test $$status -eq 0 -a $$failed -eq 0

check-cells:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/cells.rpt
	@$(CHECKS_ENV) VHUB_CELLS_DESIGN=$(abspath $(or $(DEF),$(ODB))) VHUB_OUTLINE=$(abspath $(OUTLINE)) \
	  VHUB_CELLS_REPORT=$(CHECKS_DIR)/cells.rpt \
	  openroad -no_init -exit $(CHECKS_ROOT)/scripts/check_cells.tcl > $(CHECKS_DIR)/cells.log 2>&1; \
	status=$$?; \
	if [ -f $(CHECKS_DIR)/cells.rpt ]; then cat $(CHECKS_DIR)/cells.rpt; else tail -5 $(CHECKS_DIR)/cells.log; fi; \
	exit $$status
