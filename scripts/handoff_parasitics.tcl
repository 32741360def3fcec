set level $env(LEVEL)
set design $level
if {[info exists env(DESIGN)]} {
  set design $env(DESIGN)
}
set out $env(OUT)
set rules $env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

foreach lef $env(LEFS) {
  read_lef $lef
}
read_def $env(DEF)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "$env(DEF) holds [$block getName], not $design"
}

# netlist without the cells that have no signal pin (fill)
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals [lmap term [$master getMTerms] { expr {[$term getSigType] ni {POWER GROUND}} }]
  if {1 ni $signals} {
    lappend physical [$master getName]
  }
}
file mkdir $out
write_verilog -remove_cells $physical $out/$level.v

# typical corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $out/${level}_typ.spef

# The rules are nominal only, so the slow and fast corners take the same
# extraction with its capacitance times 1.12 and 0.88, set by the unit in
# the header, as the sign-off timing does.
foreach {corner scale} {slow 1.12 fast 0.88} {
  set source [open $out/${level}_typ.spef]
  set copy [open $out/${level}_$corner.spef.new w]
  set scaled 0
  while {!$scaled && [gets $source line] >= 0 && $line ne "*NAME_MAP"} {
    if {$line eq "*C_UNIT 1 PF"} {
      set line "*C_UNIT $scale PF"
      set scaled 1
    }
    puts $copy $line
  }
  if {!$scaled} {
    error "no *C_UNIT 1 PF line in the header of ${level}_typ.spef"
  }
  fcopy $source $copy
  close $source
  close $copy
  file rename -force $out/${level}_$corner.spef.new $out/${level}_$corner.spef
}
