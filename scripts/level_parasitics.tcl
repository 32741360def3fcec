set out $env(OUT)
set rules $env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

foreach lef $env(LEFS) {
  read_lef $lef
}
read_def $env(DEF)
if {![llength [[ord::get_db_block] getNets]]} {
  error "no nets in $env(DEF)"
}

# netlist
file mkdir $out/layout $out/parasitics
write_verilog $out/layout/final.v

# Sign-off's cut resistances are set outright, since the platform's RC
# settings give other values wherever they have run.
set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set tech [ord::get_db_tech]
dict for {name ohms} $cuts {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "the technology has no layer $name"
  }
  $layer setResistance $ohms
}

# typical corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $out/parasitics/typ_1p20V_25C.spef

# The rules are nominal only. The slow and fast corners take the same
# extraction with the capacitance unit scaled by the level's factor.
set factors [dict merge {typ 1} $env(CORNER_CAPACITANCE)]
set channel [open $out/parasitics/typ_1p20V_25C.spef]
set nominal [read $channel]
close $channel
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  if {![dict exists $factors $corner]} {
    error "CORNER_CAPACITANCE has no factor for the $corner corner"
  }
  if {[regsub -line {^\*C_UNIT\s+1\s+PF$} $nominal "*C_UNIT [dict get $factors $corner] PF" text] != 1} {
    error "typ_1p20V_25C.spef has no nominal capacitance unit"
  }
  set channel [open $out/parasitics/$name.spef.new w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $out/parasitics/$name.spef.new $out/parasitics/$name.spef
}
