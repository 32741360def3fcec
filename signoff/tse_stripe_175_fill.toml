include = "signoff/tse_stripe_175_fill.limits.toml"
design = "designs/tse_stripe_175.json"

[[mode]]
name = "func"
sdc = ["constraints/tse_stripe_175_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tse_stripe_175_shift.sdc"]

# partition port budgets: half the period on each side of the boundary
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.1, 2.857]
output_ns = [0.0, 2.857]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.25, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

# power and IR drop over the power virus's steady state, the rate window
# that the workload run prints
[power]
from_ns = "window_start_ns"
to_ns = "window_stop_ns"

[files]
synth = "build/tse_stripe_175/synth.v"
def = "build/tse_stripe_175_fill/final.def"
gds = "build/tse_stripe_175_fill/final.gds"

# Release 1.6 in metal on the routed 1.4 partition after its spare stage: the TopMetal1
# supply straps, which are the partition's supply pins, are widened, and
# the GDS holds fill. Ports, pin order, the outline, every cell with fill
# included, and every other layer's wires and vias stay.
[frozen]
start = "build/tse_stripe_175_spares/final.def"
keep = ["ports", "base_layers", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1"]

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
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the FIFO macros of the top, whose RTL the partition's bench runs
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the partition's own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the synchronizer is bypassed so that scan controls the reset"

[[allow]]
what = "unread_input"
names = ["ev_data[31]"]
reason = "entry bit 31 is reserved, and the top drives it 0"
