include = "signoff/tse_top_175_fill.limits.toml"
design = "designs/tse_top_175_feat_stage.json"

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
# the 1.5 RTL of the grade, synthesized, so that equivalence proves the
# change in metal
synth = "build/tse_top_175_feat_stage/synth.v"
def = "build/tse_top_175_fill/final.def"
gds = "build/tse_top_175_fill/final.gds"

# Release 1.6 in metal on the routed 1.5 top of the 175 MHz grade: the spine's
# TopMetal1 supply straps are widened, and the GDS holds fill. Ports, pins,
# their order, the outline, every cell with fill included, and every other
# layer's wires and vias stay.
[frozen]
start = "build/tse_top_175_feat_stage/final.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopVia2", "TopMetal2"]

# the change's own targets: no cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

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

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each is asserted asynchronously and released through synchronizers of the domains that it resets; in this design rst_n also clears u_reset.u_core_active_sync directly, so its assertion reaches the ring domain's frame accept without a synchronizer, a fault that this entry covers and that the release 1.7 tops repair"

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
