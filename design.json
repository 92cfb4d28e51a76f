{
  "top": "blesbok_tcs",
  "files": [
    "rtl/tcs_pkg.sv",
    "rtl/tcs_sync.sv",
    "rtl/tcs_reset_sync.sv",
    "rtl/tcs_clock_gate.sv",
    "rtl/tcs_clock_mux.sv",
    "rtl/tcs_clocks.sv",
    "rtl/tcs_sram_2p.sv",
    "rtl/tcs_sram_1p.sv",
    "rtl/tcs_port_rx.sv",
    "rtl/tcs_port_fifo.sv",
    "rtl/tcs_arbiter.sv",
    "rtl/tcs_correction.sv",
    "rtl/tcs_linearize.sv",
    "rtl/tcs_summer.sv",
    "rtl/tcs_compressor.sv",
    "rtl/tcs_trigger_tx.sv",
    "rtl/tcs_spi.sv",
    "rtl/tcs_regs.sv",
    "rtl/tcs_core.sv",
    "rtl/blesbok_tcs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "dig0_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "dig1_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "dig2_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "dig3_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb",
    "files": [
      "tb/tcs_tb_pkg.sv",
      "tb/tcs_tb_bench.sv",
      "tb/tb_blesbok_tcs.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+3",
      "+test=spi",
      "+test=frames +start_in_data",
      "+test=ports",
      "+test=control",
      "+test=arith",
      "+test=vectors +cases=tests/cases/workload.vec:tests/cases/cell_sums.vec",
      "+test=vectors +cases=tests/cases/lost_frames.vec:tests/cases/tot_undershoot.vec:tests/cases/late_losses.vec",
      "+test=frames +seed=2 +clock_spread",
      "+test=ports +seed=3 +clock_spread"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tcs_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/blesbok_tcs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The Readout System of the New H1 Silicon Detectors",
      "Online readout and control unit for high-speed/high resolution readout of silicon tracking detectors"
    ]
  }
}
