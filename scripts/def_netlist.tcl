# Writes the netlist of a placed DEF for gate-level simulation before the
# flow's final netlist exists. Cells without signal pins (fill, taps, decap)
# are left out, as the flow's final netlist leaves them out.

foreach lef $env(LEFS) {
  read_lef $lef
}
read_def $env(DEF)

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set mterm
    }]
    if {![llength $signal_pins]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $env(NETLIST)
