{
  "top": "ttu",
  "files": [
    "build/eco/src/rtl/ttu_pkg.sv",
    "build/eco/src/rtl/ttu_clock_gate.sv",
    "build/eco/src/rtl/ttu_clock_mux.sv",
    "build/eco/src/rtl/ttu_sync.sv",
    "build/eco/src/rtl/ttu_reset_sync.sv",
    "build/eco/src/rtl/ttu_filter.sv",
    "build/eco/src/rtl/ttu_tokenizer.sv",
    "build/eco/src/rtl/ttu_window.sv",
    "build/eco/src/rtl/ttu_merge.sv",
    "build/eco/src/rtl/ttu_packer.sv",
    "build/eco/src/rtl/ttu_sram.sv",
    "build/eco/src/rtl/ttu_buffer.sv",
    "build/eco/src/rtl/ttu_drain.sv",
    "build/eco/src/rtl/ttu_timestamp.sv",
    "build/eco/src/rtl/ttu_regs.sv",
    "build/eco/src/rtl/ttu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sclk",
      "period_ns": 0.832,
      "target_ns": 0.832
    },
    {
      "port": "fclk",
      "period_ns": 0.802,
      "target_ns": 0.802
    },
    {
      "port": "tclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "sclk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fclk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ttu_tb",
    "files": [
      "views/fakeregfile_128x64.sv",
      "build/eco/src/tb/ttu_tb_axi_memory.sv",
      "build/eco/src/tb/ttu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +verilator+seed+1",
      "+test=wrap,basic +verilator+seed+2",
      "+test=overload +verilator+seed+3",
      "+test=idle_anchor +verilator+seed+4",
      "+test=memfull +verilator+seed+5",
      "+test=buffer_reset +verilator+seed+6",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=axi_reset +verilator+seed+8",
      "+test=start_reset +verilator+seed+9",
      "+test=axi_errors +verilator+seed+10",
      "+test=stop +verilator+seed+11",
      "+test=config,capture_reset +verilator+seed+12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/ttu_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ttu_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
