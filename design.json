{
  "top": "saury_ttd",
  "files": [
    "rtl/saury_pkg.sv",
    "rtl/gen/farrow_coef_pkg.sv",
    "rtl/gen/channelizer_coef_pkg.sv",
    "rtl/beam_adder.sv",
    "rtl/channelizer.sv",
    "rtl/clock_gate.sv",
    "rtl/conj_mul.sv",
    "rtl/cordic.sv",
    "rtl/correlator.sv",
    "rtl/csr.sv",
    "rtl/farrow.sv",
    "rtl/fit.sv",
    "rtl/fit_loop.sv",
    "rtl/int_delay.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/rx_capture.sv",
    "rtl/rx_fifo.sv",
    "rtl/saury_ttd.sv",
    "rtl/snapshot.sv",
    "rtl/sram_256x32.sv",
    "rtl/steer_lane.sv",
    "rtl/steer_table.sv",
    "rtl/sync_2ff.sv",
    "rtl/tpram_64x64.sv",
    "rtl/track_ctrl.sv",
    "rtl/tracker.sv",
    "rtl/weight_mul.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.777778,
      "target_ns": 1.777778
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.777778,
      "target_ns": 1.777778
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.777778,
      "target_ns": 1.777778
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.777778,
      "target_ns": 1.777778
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "saury_ttd_tb",
    "files": [
      "tb/saury_ref_pkg.sv",
      "tb/saury_ttd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/track_exact_input.hex",
      "tests/cases/track_exact_snapshot.hex",
      "tests/cases/track_exact_expect.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_rx",
      "+test=reset_ring",
      "+test=strobe_phase",
      "+test=swap",
      "+test=track",
      "+test=ring_csr",
      "+test=phase_sweep",
      "+test=fifo_flags",
      "+test=track_exact"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/saury_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "sdc/saury_ttd_flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
