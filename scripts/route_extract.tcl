# Nominal extraction of a routed DEF (DEF, with LEFS), written to SPEF, for
# scripts/spef_opens.py: the timer reads a net's wires in the order of the
# DEF's paths, and a path that starts at no point of the paths before it
# leaves its pins out of the net's resistor network.
foreach path [concat $env(LEFS) [list $env(DEF)]] {
  if {![file readable $path]} {
    error "$path is missing"
  }
}
foreach lef $env(LEFS) {
  read_lef $lef
}
read_def $env(DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $env(SPEF)
