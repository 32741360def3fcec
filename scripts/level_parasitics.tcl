set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set out $env(OUT)

foreach lef $env(LEFS) {
  read_lef $lef
}
read_def $env(DEF)
if {![llength [[ord::get_db_block] getNets]]} {
  error "no nets in $env(DEF)"
}

# netlist
file mkdir $out/layout $out/parasitics
write_verilog $out/layout/final.v

# The platform's rules have one process corner, so both timing corners take
# the same nominal parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/parasitics/slow_1p08V_125C.spef
file copy -force $out/parasitics/slow_1p08V_125C.spef $out/parasitics/fast_1p32V_m40C.spef
