{
  "top": "vhub",
  "files": [
    "build/eco/rtl/vhub_pkg.sv",
    "build/eco/rtl/vhub.sv",
    "build/eco/rtl/vhub_clocks.sv",
    "build/eco/rtl/vhub_clock_mux.sv",
    "build/eco/rtl/vhub_clock_delay.sv",
    "build/eco/rtl/vhub_clock_gate.sv",
    "build/eco/rtl/vhub_reset_sync.sv",
    "build/eco/rtl/vhub_sram_256x64.sv",
    "build/eco/rtl/vhub_sram_256x128.sv",
    "build/eco/rtl/vhub_link_port.sv",
    "build/eco/rtl/vhub_rx_path.sv",
    "build/eco/rtl/vhub_tx_path.sv",
    "build/eco/rtl/vhub_packet_engine.sv",
    "build/eco/rtl/vhub_addr_demux.sv",
    "build/eco/rtl/vhub_hub.sv",
    "build/eco/rtl/vhub_context_pipe.sv",
    "build/eco/rtl/vhub_arbiter.sv",
    "build/eco/rtl/vhub_pool.sv",
    "build/eco/rtl/vhub_pool_allocator.sv",
    "build/eco/rtl/vhub_dma_engine.sv",
    "build/eco/rtl/vhub_desc_fetch.sv",
    "build/eco/rtl/vhub_axi_manager.sv",
    "build/eco/rtl/vhub_axi_round_robin.sv",
    "build/eco/rtl/vhub_msg_port.sv",
    "build/eco/rtl/vhub_context_pages.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_bus_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vhub_tb",
    "files": [
      "tb/vhub_ref_pkg.sv",
      "tb/vhub_tb_link.sv",
      "tb/vhub_tb_axi_mem.sv",
      "tb/vhub_tb_mailbox.sv",
      "tb/vhub_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=errors",
      "+test=review",
      "+test=hub",
      "+test=arbiter",
      "+test=pool",
      "+test=reset_link",
      "+test=reset_bus",
      "+test=reset_core",
      "+test=reset_all +verilator+rand+reset+2 +verilator+seed+7",
      "+test=corners"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/vhub_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/config.mk",
    "sdc": [
      "constraints/vhub.sdc"
    ]
  },
  "goal": {
    "figure": "bench_duplex_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
