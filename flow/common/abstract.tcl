# A level's views for the level above, from its routed database: Liberty at
# one corner (CORNER) in a session of its own, since with several corners
# loaded the fast view takes the slow clock-to-output, and the LEF abstract.
# The constraints are read without the port driver, which would otherwise
# count into every arc, and with the built tree.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# the corner's wires: the nominal extraction with the capacitance scaled as
# sign-off scales it (typical stays nominal)
set factors [dict merge {typ 1} $::env(CORNER_CAPACITANCE)]
set channel [open $::env(SPEF)]
set nominal [read $channel]
close $channel
if {[regsub -line {^\*C_UNIT\s+1\s+PF$} $nominal "*C_UNIT [dict get $factors $corner] PF" text] != 1} {
  error "$::env(SPEF) has no nominal capacitance unit"
}
set spef $::env(VIEWS)/[file rootname [file tail $::env(SPEF)]]_$corner.spef
file mkdir $::env(VIEWS)
set channel [open $spef w]
puts -nonewline $channel $text
close $channel
read_spef $spef
file delete $spef

set timing_view 1
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set level $::env(LEVEL)
file mkdir $::env(VIEWS)
write_timing_model -library_name ${level}_$corner $::env(VIEWS)/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$level.lef
}
