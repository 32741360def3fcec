# Before global placement of the 1.7 top at 156.25 MHz: room for a spare
# cluster, SPARE_ROOM (x1 y1 x2 y2, um), kept free of cells by a blockage
# until the fill cells (flow/tse_top_repair_base/route_spare_room.tcl).
#
# The event input, the FIFO SRAMs' tie cells and part of the dispatcher
# fill the strip between the south edge and u_ev_fifo.u_ram1, 41 um high
# under a macro 137 um high. In the first layout of this top no place in
# or near it had room for a cluster within the 200 um reach of cells at
# x 612 to 650 um, and the spare stage stopped there. Blocking the whole
# strip instead (x 440 to 2006 um) moved 4,900 cells away from the event
# pins and lost 0.96 ns of setup at global route.
lassign $::env(SPARE_ROOM) x1 y1 x2 y2
create_blockage -region [list $x1 $y1 $x2 $y2]
puts "spare room: no cells in ($x1 $y1) ($x2 $y2) um until the fill cells"
