set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set level $env(LEVEL)
set design $level
if {[info exists env(DESIGN)]} {
  set design $env(DESIGN)
}
set mode $env(MODE)
# the constraints' name, where it is not the design's
set constraints $design
if {[info exists env(CONSTRAINTS)]} {
  set constraints $env(CONSTRAINTS)
}
set suffixes {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

# every corner at once, so that the port budgets take the register nearest
# the mean clock arrival at all three
define_corners {*}[dict keys $suffixes]
dict for {corner suffix} $suffixes {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$suffix.lib
  foreach lib $env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $env(NETLIST)
link_design $design
foreach corner [dict keys $suffixes] {
  read_spef -corner $corner $env(PARASITICS)/${level}_$corner.spef
}

# The mode's constraints as sign-off reads them, with the driver, and with
# every budget resolved to the built tree.
set clock_tree_built 1
read_sdc constraints/${constraints}_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $env(SDC_OUT)
