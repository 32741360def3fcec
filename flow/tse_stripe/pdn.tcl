# supplies; the SRAMs' array supply joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails, Metal5 straps east to west (added after the generator, see
# flow/common/metal5_straps.tcl) and TopMetal1 straps north to south. The
# TopMetal1 straps are the partition's supply pins, which the top reaches
# from TopMetal2 and continues south into its spine, so they run to the
# die's edges. Their pitch of 20 um puts at least one strap of each rail
# over every supply zone of an upright SRAM.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.0 -pitch 20.0 -offset 5.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# upright SRAMs: their Metal4 supply pins (VDD!, VDDARRAY! and VSS!) run east
# to west, under the TopMetal1 straps, which join them through via stacks
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist} -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
