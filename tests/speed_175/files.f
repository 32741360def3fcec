build/speed_175/src/rtl/tse_pkg.sv
build/speed_175/src/rtl/tse_adder_tree.sv
build/speed_175/src/rtl/tse_bank_port.sv
build/speed_175/src/rtl/tse_bist.sv
build/speed_175/src/rtl/tse_cfg.sv
build/speed_175/src/rtl/tse_clock_gate.sv
build/speed_175/src/rtl/tse_decay.sv
build/speed_175/src/rtl/tse_dispatch.sv
build/speed_175/src/rtl/tse_ev_fifo.sv
build/speed_175/src/rtl/tse_ev_in.sv
build/speed_175/src/rtl/tse_feat_merge.sv
build/speed_175/src/rtl/tse_feat_out.sv
build/speed_175/src/rtl/tse_in.sv
build/speed_175/src/rtl/tse_queue.sv
build/speed_175/src/rtl/tse_ram_1p_256x64.sv
build/speed_175/src/rtl/tse_ram_2p_256x32.sv
build/speed_175/src/rtl/tse_reset.sv
build/speed_175/src/rtl/tse_ring.sv
build/speed_175/src/rtl/tse_state.sv
build/speed_175/src/rtl/tse_stripe.sv
build/speed_175/src/rtl/tse_stripe_bist.sv
build/speed_175/src/rtl/tse_stripe_cfg.sv
build/speed_175/src/rtl/tse_sum.sv
build/speed_175/src/rtl/tse_surface.sv
build/speed_175/src/rtl/tse_sync.sv
build/speed_175/src/rtl/tse_tap_bank.sv
build/speed_175/src/rtl/tse_tap_lane.sv
build/speed_175/src/rtl/tse_taps.sv
build/speed_175/src/rtl/tse_top.sv
tests/speed_175/speed_probe_pkg.sv
tests/speed_175/march_probe.sv
tests/speed_175/control_probe.sv
tests/speed_175/sequence_probe.sv
tests/speed_175/ready_probe.sv
tests/speed_175/speed_bist_tb.sv
