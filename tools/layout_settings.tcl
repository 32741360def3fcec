# Settings of the layout tool that the database keeps from the floorplan on.
# Its repairs would buffer nets against crosstalk, which no limit of the
# project asks for; at a top level that took thousands of buffers.
set_signoff_parts -noise_cures 0

# Cut resistances for extraction, also sourced by the repair after detailed
# routing. The platform's RC script writes a tenth of the technology LEF's
# values into this tool's database, which made extracted nets four times
# less resistive than sign-off's, so the LEF's values are put back.
set cut ""
set channel [open $::env(TECH_LEF)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set cut ""
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut $layer
  } elseif {$cut ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
  }
}
close $channel
