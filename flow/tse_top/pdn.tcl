# supplies; the SRAMs' array supply joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_height [expr {[$core dy] / double($micron)}]

# Metal1 rails, Metal5 straps east to west (added after the generator, see
# flow/common/metal5_straps.tcl), TopMetal1 straps north to south and
# TopMetal2 straps east to west, twice as dense over the south third, where
# the spine and the partitions' logic draw most. TopMetal2 straps are 12 um
# wide and at least 8 um apart, over the 5 um that the kit wants beside
# lines wider than 5 um.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# The spine's TopMetal1 straps continue each partition's TopMetal1 supply
# pins south, at the same places, so that the spine joins the grid over the
# partitions along their whole width and not only in the channels. Each
# set covers its partition and the channel east of it.
set pin_pitch 20.0
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "tse_stripe" ? $inst : [continue]}}]] {
  set first {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
    foreach {layer rect} [join [$iterm getGeometries]] {
      if {[$layer getName] ne "TopMetal1"} continue
      set centre [expr {([$rect xMin] + [$rect xMax]) / 2.0 / $micron}]
      if {$first eq "" || $centre < $first} {
        set first $centre
        set starts_with [$net getSigType]
      }
    }
  }
  if {$first eq ""} {
    error "[$inst getName] has no TopMetal1 supply pins"
  }
  set count [expr {int(([[$inst getBBox] xMax] / double($micron) + $::env(STRIPE_CHANNEL) - $first) / $pin_pitch)}]
  add_pdn_stripe -grid core -layer TopMetal1 -width 2.0 -pitch $pin_pitch -offset [expr {$first - $core_left}] \
    -number_of_straps $count -starts_with $starts_with
}

set strap 12.0
set pitch 80.0
add_pdn_stripe -grid core -layer TopMetal2 -width $strap -pitch $pitch -offset 10.0 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $strap -pitch $pitch -offset [expr {10.0 + $pitch / 4}] \
  -starts_with GROUND -number_of_straps [expr {int($core_height / 3 / $pitch)}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 straps are their supply pins, joined from the
# TopMetal2 straps above
define_pdn_grid -name partitions -macro -cells {tse_stripe} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# FIFO SRAMs: Metal5 straps across their upright Metal4 supply pins, under
# the 1.4 um above which a Via4 or TopVia1 needs two cuts
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 1.2 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
