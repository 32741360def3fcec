# supplies; the SRAMs' array supply joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails, TopMetal1 straps north to south and TopMetal2 straps east to
# west. TopMetal2 carries the supply from the taps across the die and is
# twice as dense over the south third, where the spine and the partitions'
# tap lanes draw most. Its straps are 12 um wide and at least 8 um apart,
# over the 5 um that the kit wants beside lines wider than 5 um.
set block [ord::get_db_block]
set core_height [expr {[[$block getCoreArea] dy] / double([$block getDbUnitsPerMicron])}]
set strap 12.0
set pitch 80.0
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 40.0 -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width $strap -pitch $pitch -offset 10.0 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $strap -pitch $pitch -offset [expr {10.0 + $pitch / 4}] \
  -starts_with GROUND -number_of_straps [expr {int($core_height / 3 / $pitch)}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 straps are their supply pins, joined from the
# TopMetal2 straps above
define_pdn_grid -name partitions -macro -cells {tse_stripe} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# FIFO SRAMs: Metal5 straps across their upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
