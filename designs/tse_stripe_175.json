{
  "top": "tse_stripe",
  "files": [
    "build/speed_175/src/rtl/tse_pkg.sv",
    "build/speed_175/src/rtl/tse_sync.sv",
    "build/speed_175/src/rtl/tse_clock_gate.sv",
    "build/speed_175/src/rtl/tse_ram_1p_256x64.sv",
    "build/speed_175/src/rtl/tse_bank_port.sv",
    "build/speed_175/src/rtl/tse_surface.sv",
    "build/speed_175/src/rtl/tse_decay.sv",
    "build/speed_175/src/rtl/tse_tap_lane.sv",
    "build/speed_175/src/rtl/tse_tap_bank.sv",
    "build/speed_175/src/rtl/tse_taps.sv",
    "build/speed_175/src/rtl/tse_adder_tree.sv",
    "build/speed_175/src/rtl/tse_sum.sv",
    "build/speed_175/src/rtl/tse_state.sv",
    "build/speed_175/src/rtl/tse_in.sv",
    "build/speed_175/src/rtl/tse_feat_out.sv",
    "build/speed_175/src/rtl/tse_stripe_cfg.sv",
    "build/speed_175/src/rtl/tse_stripe_bist.sv",
    "build/speed_175/src/rtl/tse_stripe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 5.714,
      "target_ns": 5.714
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
      "build/speed_175/src/rtl/tse_ram_2p_256x32.sv",
      "build/speed_175/src/rtl/tse_ev_in.sv",
      "build/speed_175/src/rtl/tse_ev_fifo.sv",
      "build/speed_175/src/rtl/tse_dispatch.sv",
      "build/speed_175/src/rtl/tse_queue.sv",
      "build/speed_175/src/rtl/tse_feat_merge.sv",
      "build/speed_175/src/rtl/tse_ring.sv",
      "build/speed_175/src/rtl/tse_cfg.sv",
      "build/speed_175/src/rtl/tse_reset.sv",
      "build/speed_175/src/rtl/tse_bist.sv",
      "build/speed_175/src/rtl/tse_top.sv",
      "build/speed_175/src/tb/tse_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/speed_175/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_stripe0",
    "plusargs": [
      "+test=workload +cases=build/speed_175/src/tests/cases",
      "+test=halo,timebase +cases=build/speed_175/src/tests/cases",
      "+test=backpressure +cases=build/speed_175/src/tests/cases",
      "+test=toggle,bist +cases=build/speed_175/src/tests/cases",
      "+test=time +cases=build/speed_175/src/tests/cases",
      "+test=handshake +cases=build/speed_175/src/tests/cases",
      "+test=arithmetic +cases=build/speed_175/src/tests/cases",
      "+test=resets +cases=build/speed_175/src/tests/cases",
      "+test=ring,mask_regs +cases=build/speed_175/src/tests/cases",
      "+test=random +cases=build/speed_175/src/tests/cases",
      "+test=mask_pixels,mask_entries,mask_flow,mask_time,mask_resets,mask_test_mode,mask_room,mask_test_events +cases=build/speed_175/src/tests/cases",
      "+test=stall_flag,stall_window +cases=build/speed_175/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/speed_175/src/model/tse_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tse_stripe_175/config.mk",
    "sdc": [
      "constraints/tse_stripe_175_func.sdc"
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
