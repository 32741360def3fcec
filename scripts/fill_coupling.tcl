set out $::env(COUPLING_DIR)
set case $::env(COUPLING_CASE)
foreach path [list $::env(RESULTS_DIR)/6_final.odb $::env(RESULTS_DIR)/6_final.sdc $::env(FLOW_SDC) $::env(RCX_RULES)] {
  if {![file readable $path]} {
    error "$path is missing"
  }
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Fill floats in silicon. It is added here as one grounded net, so every
# fill shape holds its neighbours at ground: an upper bound of its coupling.
if {$case eq "fill"} {
  set channel [open $::env(FILL_SHAPES)]
  set net [odb::dbNet_create $block metal_fill]
  $net setSpecial
  $net setSigType GROUND
  set wire [odb::dbSWire_create $net ROUTED]
  set scale [$block getDbUnitsPerMicron]
  set count 0
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 5} {
      error "$::env(FILL_SHAPES): cannot read '$line'"
    }
    lassign $line name x0 y0 x1 y1
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "the technology has no layer $name"
    }
    odb::dbSBox_create $wire $layer [expr {round($x0 * $scale)}] [expr {round($y0 * $scale)}] \
      [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}] STRIPE
    incr count
  }
  close $channel
  if {!$count} {
    error "$::env(FILL_SHAPES) holds no fill shapes"
  }
  puts "fill: $count shapes on net metal_fill"
} elseif {$case ne "drawn"} {
  error "COUPLING_CASE must be drawn or fill, not $case"
}

# nominal extraction of the written DEF, as the final stage extracts it
set started [clock seconds]
write_def $out/$case.def
set commands {}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) [env_var_or_empty ADDITIONAL_LEFS]] {
  lappend commands [list read_lef $lef]
}
lappend commands [list read_def $out/$case.def]
lappend commands [list define_process_corner -ext_model_index 0 X]
lappend commands [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
lappend commands [list write_spef $out/$case.spef]
set channel [open $out/${case}_extraction.tcl w]
puts $channel [join $commands \n]
close $channel
file delete $out/$case.spef
exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $out/${case}_extraction.tcl > $out/${case}_extraction.log 2>@ stderr
if {![file readable $out/$case.spef]} {
  error "extraction wrote no $out/$case.spef"
}
puts "extraction: [expr {[clock seconds] - $started}] s"

# each corner's capacitance scaled by its factor, as the final report does
set channel [open $out/$case.spef]
set nominal [read $channel]
close $channel
set spef_files {}
foreach {corner factor} $::env(CORNER_CAPACITANCE) {
  if {[regsub -line {^\*C_UNIT\s+1\s+PF$} $nominal "*C_UNIT $factor PF" text] != 1} {
    error "$case.spef has no nominal capacitance unit"
  }
  dict set spef_files $corner $out/${case}_$corner.spef
  set channel [open [dict get $spef_files $corner] w]
  puts -nonewline $channel $text
  close $channel
}
unset nominal text

proc read_corners {spef_files} {
  dict for {corner file} $spef_files {
    read_spef -corner $corner $file
  }
}
set_propagated_clock [all_clocks]
read_corners $spef_files
set ::clock_tree_built 1
uplevel #0 [list source $::env(FLOW_SDC)]
set_propagated_clock [all_clocks]
read_corners $spef_files

# worst setup endpoints at the slow corner, and the nets of their paths
set paths [lrange [find_timing_paths -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 \
  -sort_by_slack] 0 39]
if {[llength $paths] < 10} {
  error "only [llength $paths] setup paths found"
}
set report [open $out/$case.txt w]
puts $report [format "setup wns %.4f ns" [sta::worst_slack -max]]
foreach path $paths {
  set launch [get_property [lindex [get_property $path points] 0] arrival]
  puts $report [format "endpoint %s %.4f %.4f %.4f %.4f %s" [get_full_name [get_property $path endpoint]] [get_property $path slack] \
    $launch [get_property $path arrival] [get_property $path required] [get_full_name [get_property $path startpoint]]]
}
set index 0
foreach path [lrange $paths 0 9] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" && ![get_property $pin is_port]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set name [get_full_name $net]
    puts $report [format "path %d net %s arrival %.4f" $index $name [get_property $point arrival]]
  }
  incr index
}
close $report
report_checks -path_delay max -scenes slow -to [get_property [lindex $paths 0] endpoint] -fields {fanout capacitance slew} -digits 4 > $out/${case}_worst_path.rpt
puts "wrote $out/$case.txt"
