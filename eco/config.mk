# ORFS synthesis of the patched RTL: 1.0's settings, with the sources from build/eco/rtl
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../flow/config.mk)

ECO_RTL_DIR := $(VHUB_ROOT)/build/eco/rtl
export VERILOG_FILES = $(ECO_RTL_DIR)/vhub_pkg.sv $(filter-out %/vhub_pkg.sv,$(sort $(wildcard $(ECO_RTL_DIR)/*.sv)))
