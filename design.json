{
  "top": "vhub",
  "files": [
    "rtl/vhub_pkg.sv",
    "rtl/vhub.sv",
    "rtl/vhub_clocks.sv",
    "rtl/vhub_clock_mux.sv",
    "rtl/vhub_clock_delay.sv",
    "rtl/vhub_clock_gate.sv",
    "rtl/vhub_reset_sync.sv",
    "rtl/vhub_sram_256x64.sv",
    "rtl/vhub_sram_256x128.sv",
    "rtl/vhub_link_port.sv",
    "rtl/vhub_rx_path.sv",
    "rtl/vhub_tx_path.sv",
    "rtl/vhub_packet_engine.sv",
    "rtl/vhub_addr_demux.sv",
    "rtl/vhub_hub.sv",
    "rtl/vhub_context_pipe.sv",
    "rtl/vhub_arbiter.sv",
    "rtl/vhub_pool.sv",
    "rtl/vhub_pool_allocator.sv",
    "rtl/vhub_dma_engine.sv",
    "rtl/vhub_desc_fetch.sv",
    "rtl/vhub_axi_manager.sv",
    "rtl/vhub_axi_round_robin.sv",
    "rtl/vhub_msg_port.sv",
    "rtl/vhub_context_pages.sv"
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
    "config": "flow/config.mk",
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
