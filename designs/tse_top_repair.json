{
  "top": "tse_top",
  "files": [
    "build/tse_top_repair/src/rtl/tse_pkg.sv",
    "build/tse_top_repair/src/rtl/tse_sync.sv",
    "build/tse_top_repair/src/rtl/tse_clock_gate.sv",
    "build/tse_top_repair/src/rtl/tse_ram_1p_256x64.sv",
    "build/tse_top_repair/src/rtl/tse_bank_port.sv",
    "build/tse_top_repair/src/rtl/tse_surface.sv",
    "build/tse_top_repair/src/rtl/tse_decay.sv",
    "build/tse_top_repair/src/rtl/tse_tap_lane.sv",
    "build/tse_top_repair/src/rtl/tse_tap_bank.sv",
    "build/tse_top_repair/src/rtl/tse_taps.sv",
    "build/tse_top_repair/src/rtl/tse_adder_tree.sv",
    "build/tse_top_repair/src/rtl/tse_sum.sv",
    "build/tse_top_repair/src/rtl/tse_state.sv",
    "build/tse_top_repair/src/rtl/tse_in.sv",
    "build/tse_top_repair/src/rtl/tse_feat_out.sv",
    "build/tse_top_repair/src/rtl/tse_stripe_cfg.sv",
    "build/tse_top_repair/src/rtl/tse_stripe_bist.sv",
    "build/tse_top_repair/src/rtl/tse_stripe.sv",
    "build/tse_top_repair/src/rtl/tse_ram_2p_256x32.sv",
    "build/tse_top_repair/src/rtl/tse_ev_in.sv",
    "build/tse_top_repair/src/rtl/tse_ev_fifo.sv",
    "build/tse_top_repair/src/rtl/tse_dispatch.sv",
    "build/tse_top_repair/src/rtl/tse_queue.sv",
    "build/tse_top_repair/src/rtl/tse_feat_merge.sv",
    "build/tse_top_repair/src/rtl/tse_ring.sv",
    "build/tse_top_repair/src/rtl/tse_cfg.sv",
    "build/tse_top_repair/src/rtl/tse_reset.sv",
    "build/tse_top_repair/src/rtl/tse_bist.sv",
    "build/tse_top_repair/src/rtl/tse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
      "build/tse_top_repair/src/tb/tse_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/tse_top_repair/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/tse_top_repair/src/tests/cases",
      "+test=halo,timebase,ring,mask_regs,ring_short_frames,ring_reset_response +cases=build/tse_top_repair/src/tests/cases",
      "+test=backpressure,resets +cases=build/tse_top_repair/src/tests/cases",
      "+test=toggle,bist,control_write,control_broadcast +cases=build/tse_top_repair/src/tests/cases",
      "+test=time,arithmetic,time_lanes +cases=build/tse_top_repair/src/tests/cases",
      "+test=handshake +cases=build/tse_top_repair/src/tests/cases",
      "+test=random +cases=build/tse_top_repair/src/tests/cases",
      "+test=mask_pixels,mask_entries,mask_flow,mask_time,mask_resets,mask_test_mode,mask_room,mask_test_events +cases=build/tse_top_repair/src/tests/cases",
      "+test=stall_flag,stall_window +cases=build/tse_top_repair/src/tests/cases",
      "+test=ready_after_valid,ready_after_valid_bist,ready_after_valid_reset +cases=build/tse_top_repair/src/tests/cases",
      "+test=ready_held_low,ready_held_low_bist,ready_held_low_reset +cases=build/tse_top_repair/src/tests/cases",
      "+test=ready_drop_at_rise,ready_drop_at_rise_bist,ready_drop_at_rise_reset +cases=build/tse_top_repair/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/tse_top_repair/src/model/tse_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "tse_stripe"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tse_top/config.mk",
    "sdc": [
      "constraints/tse_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
