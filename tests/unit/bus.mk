# Unit benches of the bus domain (DMA engines, descriptor fetcher, AXI manager, message port)

BUS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUS_BUILD := $(BUS_ROOT)/build/bus
BUS_THREADS ?= 2

BUS_RTL := \
	$(BUS_ROOT)/rtl/vhub_pkg.sv \
	$(BUS_ROOT)/rtl/vhub_axi_round_robin.sv \
	$(BUS_ROOT)/rtl/vhub_dma_engine.sv \
	$(BUS_ROOT)/rtl/vhub_desc_fetch.sv \
	$(BUS_ROOT)/rtl/vhub_axi_manager.sv \
	$(BUS_ROOT)/rtl/vhub_msg_port.sv

BUS_BENCH := \
	$(BUS_ROOT)/tests/unit/bus_axi_memory.sv \
	$(BUS_ROOT)/tests/unit/bus_domain_tb.sv

BUS_TESTS := in_stream out_stream split errors messages reset drop
BUS_ENGINE_COUNTS := 4 8 12

.PHONY: bus-unit bus-reset bus-synth

# One simulator build per engine count, each test run from it
define bus_build
$(BUS_BUILD)/engines$(1)/Vbus_domain_tb: $(BUS_RTL) $(BUS_BENCH)
	mkdir -p $(BUS_BUILD)/engines$(1)
	verilator --binary --timing --assert -j $(BUS_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY --quiet-stats \
		--top-module bus_domain_tb -GENGINES=$(1) \
		--Mdir $(BUS_BUILD)/engines$(1) -o Vbus_domain_tb $(BUS_RTL) $(BUS_BENCH) > $(BUS_BUILD)/engines$(1)/build.log 2>&1 \
		|| (tail -20 $(BUS_BUILD)/engines$(1)/build.log; exit 1)
endef
$(foreach n,$(BUS_ENGINE_COUNTS),$(eval $(call bus_build,$(n))))

bus-unit: $(foreach n,$(BUS_ENGINE_COUNTS),$(BUS_BUILD)/engines$(n)/Vbus_domain_tb)
	@fail=0; \
	for n in $(BUS_ENGINE_COUNTS); do \
	  for t in $(BUS_TESTS); do \
	    $(BUS_BUILD)/engines$$n/Vbus_domain_tb +test=$$t +verilator+quiet > $(BUS_BUILD)/engines$$n/$$t.log 2>&1; \
	    last=$$(tail -n 1 $(BUS_BUILD)/engines$$n/$$t.log); \
	    echo "engines $$n $$t: $$last"; \
	    [ "$$last" = "PASS" ] || fail=1; \
	  done; \
	done; \
	for n in $(BUS_ENGINE_COUNTS); do \
	  $(BUS_BUILD)/engines$$n/Vbus_domain_tb +test=in_stream +interleave +verilator+quiet > $(BUS_BUILD)/engines$$n/in_stream.interleave.log 2>&1; \
	  last=$$(tail -n 1 $(BUS_BUILD)/engines$$n/in_stream.interleave.log); \
	  echo "engines $$n in_stream, R beats interleaved across IDs: $$last"; \
	  [ "$$last" = "PASS" ] || fail=1; \
	  for t in in_stream out_stream; do \
	    $(BUS_BUILD)/engines$$n/Vbus_domain_tb +test=$$t +read_latency=64 +verilator+quiet > $(BUS_BUILD)/engines$$n/$$t.latency64.log 2>&1; \
	    last=$$(tail -n 1 $(BUS_BUILD)/engines$$n/$$t.latency64.log); \
	    echo "engines $$n $$t, read latency 64: $$last"; \
	    [ "$$last" = "PASS" ] || fail=1; \
	  done; \
	done; \
	exit $$fail

# Four-state reset check with Icarus
bus-reset: $(BUS_RTL) $(BUS_ROOT)/tests/unit/bus_reset_tb.sv
	mkdir -p $(BUS_BUILD)
	iverilog -g2012 -o $(BUS_BUILD)/bus_reset_tb.vvp -s bus_reset_tb $(BUS_RTL) $(BUS_ROOT)/tests/unit/bus_reset_tb.sv \
		> $(BUS_BUILD)/bus_reset_tb.build.log 2>&1 || (cat $(BUS_BUILD)/bus_reset_tb.build.log; exit 1)
	vvp -n $(BUS_BUILD)/bus_reset_tb.vvp > $(BUS_BUILD)/bus_reset_tb.log 2>&1
	@last=$$(tail -n 1 $(BUS_BUILD)/bus_reset_tb.log); echo "four-state reset: $$last"; [ "$$last" = "PASS" ]

# Cell counts of each unit at the slow corner, standalone and flattened
BUS_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
BUS_LIB_NAMES := AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120
BUS_SEQ_LIB := $(BUS_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
BUS_SYNTH_UNITS := vhub_dma_engine vhub_desc_fetch vhub_axi_manager vhub_msg_port
BUS_SYNTH_ENGINES ?= 8

$(BUS_BUILD)/synth/lib.done:
	mkdir -p $(BUS_BUILD)/synth
	for name in $(BUS_LIB_NAMES); do \
	  gunzip -c $(BUS_LIB_DIR)/asap7sc7p5t_$$name.lib.gz > $(BUS_BUILD)/synth/$$name.lib; \
	done
	touch $@

bus-synth: $(BUS_BUILD)/synth/lib.done $(BUS_RTL)
	@for unit in $(BUS_SYNTH_UNITS); do \
	  param=""; \
	  [ $$unit = vhub_dma_engine ] || param="-G DMA_ENGINES=$(BUS_SYNTH_ENGINES)"; \
	  yosys -q -l $(BUS_BUILD)/synth/$$unit.log -p " \
	    read_slang $(BUS_RTL) --top $$unit $$param; \
	    hierarchy -top $$unit; \
	    chformal -remove; \
	    synth -top $$unit -flatten; \
	    dfflibmap -liberty $(BUS_SEQ_LIB); \
	    abc $(foreach name,$(BUS_LIB_NAMES),-liberty $(BUS_BUILD)/synth/$(name).lib) -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*; \
	    opt_clean; \
	    tee -o $(BUS_BUILD)/synth/$$unit.stat stat; \
	    write_verilog -noattr $(BUS_BUILD)/synth/$$unit.v"; \
	  echo "$$unit: $$(grep -m1 -E '^ +[0-9]+ +cells' $(BUS_BUILD)/synth/$$unit.stat | awk '{print $$1}') cells"; \
	done
