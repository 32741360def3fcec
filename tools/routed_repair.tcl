# Repair on the extracted routes, in the layout tool's own command, at
# sign-off's slow corner: the kit's rules with the technology LEF's cut
# resistances, and the wire capacitance scaled by the slow factor of
# CORNER_CAPACITANCE. The fast corner gets the same wires here and its own
# in the final report. Setup keeps the level's ROUTED_SETUP_MARGIN, hold
# 0.1 ns, and loads and slews a twentieth of their limits, for the
# difference between this extraction and sign-off's. Changed nets are
# routed again and extracted once more.
source [file join [file dirname [info script]] layout_settings.tcl]

# slow corner's rules
set rules [expr {[info exists ::env(RCX_RULES)] ? $::env(RCX_RULES) : "$::env(PLATFORM_DIR)/rcx_patterns.rules"}]
set factor [dict get $::env(CORNER_CAPACITANCE) slow]
set slow_rules $::env(OBJECTS_DIR)/rcx_slow.rules
set source [open $rules]
set target [open $slow_rules w]
set resistance 0
while {[gets $source line] >= 0} {
  if {[regexp {^Metal \d+ (\S+)} $line -> table]} {
    set resistance [expr {$table eq "RESOVER"}]
  } elseif {!$resistance && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
    lassign $line distance coupling fringe ohms
    set line [list $distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $ohms]
  }
  puts $target $line
}
close $source
close $target

# Port delays count from the registers' mean clock arrival, so the
# constraints are read again on the extracted routes.
extract_parasitics -for_timing -ext_model_file $slow_rules
set ::clock_tree_built 1
uplevel #0 [list source $::env(FLOW_SDC)]
set_propagated_clock [all_clocks]

set margin [expr {[info exists ::env(ROUTED_SETUP_MARGIN)] ? $::env(ROUTED_SETUP_MARGIN) : 0.0}]
repair_routed_timing -setup_margin $margin -hold_margin 0.1 \
  -extract_args [list -ext_model_file $slow_rules] \
  -design_args {-cap_margin 5 -slew_margin 5}
