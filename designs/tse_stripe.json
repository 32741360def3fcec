{
  "top": "tse_stripe",
  "files": [
    "rtl/tse_pkg.sv",
    "rtl/tse_sync.sv",
    "rtl/tse_clock_gate.sv",
    "rtl/tse_ram_1p_256x64.sv",
    "rtl/tse_bank_port.sv",
    "rtl/tse_surface.sv",
    "rtl/tse_decay.sv",
    "rtl/tse_tap_lane.sv",
    "rtl/tse_tap_bank.sv",
    "rtl/tse_taps.sv",
    "rtl/tse_adder_tree.sv",
    "rtl/tse_sum.sv",
    "rtl/tse_state.sv",
    "rtl/tse_in.sv",
    "rtl/tse_feat_out.sv",
    "rtl/tse_stripe_cfg.sv",
    "rtl/tse_stripe_bist.sv",
    "rtl/tse_stripe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tse_top_tb",
    "files": [
      "rtl/tse_ram_2p_256x32.sv",
      "rtl/tse_ev_in.sv",
      "rtl/tse_ev_fifo.sv",
      "rtl/tse_dispatch.sv",
      "rtl/tse_queue.sv",
      "rtl/tse_feat_merge.sv",
      "rtl/tse_ring.sv",
      "rtl/tse_cfg.sv",
      "rtl/tse_reset.sv",
      "rtl/tse_bist.sv",
      "rtl/tse_top.sv",
      "tb/tse_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_stripe0",
    "plusargs": [
      "+test=workload",
      "+test=halo",
      "+test=backpressure",
      "+test=toggle",
      "+test=time",
      "+test=bist",
      "+test=handshake",
      "+test=arithmetic",
      "+test=resets",
      "+test=ring",
      "+test=random",
      "+test=timebase"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tse_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tse_stripe/config.mk",
    "sdc": [
      "constraints/tse_stripe_func.sdc"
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
