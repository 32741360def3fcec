# Repair on the extracted routes, in the layout tool's own command: setup
# with the level's ROUTED_SETUP_MARGIN, hold with 0.1 ns, and loads and
# slews with a fifth of their limits in hand, since sign-off extracts the
# slow corner with more capacitance than the flow's nominal rules. Changed
# nets are routed again and extracted once more.
set rules [expr {[info exists ::env(RCX_RULES)] ? $::env(RCX_RULES) : "$::env(PLATFORM_DIR)/rcx_patterns.rules"}]
set margin [expr {[info exists ::env(ROUTED_SETUP_MARGIN)] ? $::env(ROUTED_SETUP_MARGIN) : 0.2}]
repair_routed_timing -setup_margin $margin -hold_margin 0.1 \
  -extract_args [list -ext_model_file $rules] \
  -design_args {-cap_margin 20 -slew_margin 20}
