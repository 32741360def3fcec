include = "signoff/tse_top_175_repair.limits.toml"
design = "designs/tse_top_175_repair.json"

[[mode]]
name = "func"
sdc = ["constraints/tse_top_175_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tse_top_175_shift.sdc"]

# budgets where the specification's limits leave them open: scan at half
# the period of its chain's clock, and in shift mode the functional ports
# as in func
# (the least input delay, 0.1 ns in the constraints, is 1.8% of the
# 5.714 ns period, where 1.6% was 0.1 ns of 6.4 ns)
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [1.8, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "ev_*"
modes = ["shift"]
input_ns = [0.1, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "feat_*"
modes = ["shift"]
input_ns = [0.1, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["ring_sel", "ring_din", "ring_dout"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# power and IR drop over the power virus's steady state, the rate window
# that the workload run prints
[power]
from_ns = "window_start_ns"
to_ns = "window_stop_ns"

[files]
# the grade's 1.7 RTL, synthesized by the flow of the new layout
synth = "build/tse_top_175_repair_base/synth.v"
def = "build/tse_top_175_repair/final.def"
gds = "build/tse_top_175_repair/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the widened and filled partition, whose own sign-off run the levels check reads
[[macro]]
name = "tse_stripe"
lef = "build/tse_stripe_175_fill/views/tse_stripe.lef"
gds = "build/tse_stripe_175_fill/final.gds"
lib = { slow = "build/tse_stripe_175_fill/views/tse_stripe_slow.lib", typical = "build/tse_stripe_175_fill/views/tse_stripe_typ.lib", fast = "build/tse_stripe_175_fill/views/tse_stripe_fast.lib" }
report = "build/signoff/tse_stripe_175_fill/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops after the floorplan and the chains are stitched after global placement"

# Each reset reaches only the synchronizer that releases it into its own
# domain; the ring domain sees rst_n only through a synchronizer of its own.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.stage", "u_reset.u_core_sync.q"]
modes = ["func"]
reason = "rst_n resets the core domain: asserted asynchronously and released through the core domain's synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset.u_ring_sync.stage", "u_reset.u_ring_sync.q"]
modes = ["func"]
reason = "ring_rst_n resets the ring domain: asserted asynchronously and released through the ring domain's synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_reset.u_core_active_sync.stage"]
modes = ["func"]
reason = "the ring domain sees rst_n, its assertion as well as its release, only through two flip-flops on ring_clk that no reset clears"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the synchronizers are bypassed so that scan controls every reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.ring_acknowledge", "u_ring.request"]
reason = "the request and acknowledge of the four-phase ring handshake, each through a two-stage synchronizer of the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.frame"]
reason = "the frame holds from the request's rise until the acknowledge returns, and the core takes it only after its request synchronizer shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.ring_read_data"]
to = ["u_ring.read_data"]
reason = "the read data holds while the acknowledge is high, and the ring loads it only after its acknowledge synchronizer shows the acknowledge"
