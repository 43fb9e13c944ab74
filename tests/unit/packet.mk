# Packet engine unit bench (make packet_engine)
PACKET_HERE := $(dir $(lastword $(MAKEFILE_LIST)))
PACKET_ROOT := $(abspath $(PACKET_HERE)../..)
PACKET_BUILD := $(PACKET_ROOT)/build/packet
PACKET_RTL := $(PACKET_ROOT)/rtl/vhub_pkg.sv $(sort $(wildcard $(PACKET_ROOT)/rtl/vhub_packet_*.sv))
PACKET_BENCH := $(PACKET_ROOT)/tests/unit/packet_engine_tb.sv
PACKET_VERILATOR := verilator --binary --timing --assert -j 1 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	--top-module packet_engine_tb -Mdir $(PACKET_BUILD)/obj

.PHONY: packet_engine packet_engine_lint

$(PACKET_BUILD)/obj/Vpacket_engine_tb: $(PACKET_RTL) $(PACKET_BENCH)
	mkdir -p $(PACKET_BUILD)
	$(PACKET_VERILATOR) $(PACKET_RTL) $(PACKET_BENCH) > $(PACKET_BUILD)/verilator.log 2>&1 \
		|| (tail -n 40 $(PACKET_BUILD)/verilator.log; exit 1)

packet_engine_lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module vhub_packet_engine $(PACKET_RTL)

packet_engine: packet_engine_lint $(PACKET_BUILD)/obj/Vpacket_engine_tb
	cd $(PACKET_ROOT) && $(PACKET_BUILD)/obj/Vpacket_engine_tb +verilator+quiet > $(PACKET_BUILD)/packet_engine.log
	grep -v '^- ' $(PACKET_BUILD)/packet_engine.log | tail -n 3
	grep -v '^- ' $(PACKET_BUILD)/packet_engine.log | tail -n 1 | grep -qx PASS
