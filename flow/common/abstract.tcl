# The partition's views for the top: Liberty at one corner (CORNER) in a
# session of its own, since with several corners loaded the fast view takes
# the slow clock-to-output, and the LEF abstract. The constraints are read
# without the port driver, which would otherwise count into every arc.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CORNER)
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_suffix.lib
read_db $::env(ODB)

set timing_view 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

file mkdir $::env(VIEWS)
write_timing_model -library_name tse_stripe_$corner $::env(VIEWS)/tse_stripe_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/tse_stripe.lef
}
