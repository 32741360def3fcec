# After the tree of the 1.7 top at 175 MHz: the 1.4 top's steps
# (flow/tse_top_175/clock_partition_inputs.tcl), then a buffer on every
# signal net longer than LONG_WIRE_LENGTH (um), and timing repair again.
#
# The repairs left chain 9's scan_out net, from the east partition's pin to
# the west edge, with an inv_4 driving 1,780 um of the spine on its own
# (0.94 ns on that hop; setup -0.447 ns after the tree and -0.140 ns at
# global route, where the 1.4 top had eight inv_8 on the same net). Wire
# length splits such nets before timing repair sizes what is left. The
# length is the layout tool's own optimum for buffered wire in this kit
# (1,472 um, which it reports when asked for less): at 800 um it buffered
# 348 nets, and the SRAM read paths into u_bist lost 0.4 ns.

source [file join [file dirname [info script]] .. tse_top_175 clock_partition_inputs.tcl]

estimate_parasitics -placement
repair_design -max_wire_length $::env(LONG_WIRE_LENGTH)
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
