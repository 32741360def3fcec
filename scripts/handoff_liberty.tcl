set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set level $env(LEVEL)
set design $level
if {[info exists env(DESIGN)]} {
  set design $env(DESIGN)
}
set mode $env(MODE)
# the constraints' name, where it is not the design's
set constraints $design
if {[info exists env(CONSTRAINTS)]} {
  set constraints $env(CONSTRAINTS)
}
set corner $env(CORNER)
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set_thread_count $env(THREADS)

read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
foreach lib $env(LIBS) {
  read_liberty $lib
}
foreach lef $env(LEFS) {
  read_lef $lef
}
read_def $env(DEF)
read_spef $env(SPEF)

# every driver with loads has parasitics, so the SPEF fits the database
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "[llength $unannotated] drivers without parasitics in $env(SPEF), [lindex $unannotated 0] the first"
}

# The view is timed in one corner only, since with several loaded the fast
# view takes the slow clock-to-output. The constraints are read without the
# port driver, which would otherwise count into every arc.
set timing_view 1
set clock_tree_built 1
read_sdc constraints/${constraints}_$mode.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_${mode}_$corner $env(LIBERTY)
if {[info exists env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $env(LEF)
}
