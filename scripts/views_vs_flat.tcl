set side $env(SIDE)
set mode $env(MODE)
set corner $env(CORNER)
set partitions {u_stripe0 u_stripe1 u_stripe2 u_stripe3}

# The flat side is the project's flat run, sourced whole. It reads the
# top's hand-off constraints in place of the mode's source file, so that
# both sides take the same port budgets: resolved flat, the budgets would
# count from the mean clock arrival of the partitions' registers as well.
# Its exit is held back so that a design with negative slack still gives
# its figures here.
if {$side eq "flat"} {
  if {![file readable $env(SDC)]} {
    puts "FAIL $side timing $mode $corner: $env(SDC) is missing"
    exit 1
  }
  rename read_sdc source_read_sdc
  proc read_sdc {args} {
    source_read_sdc $::env(SDC)
  }
  rename exit flat_exit
  proc exit {{status 0}} {
    return -code error "flat timing stopped with exit $status"
  }
  set stopped [catch {source scripts/flat_timing.tcl} message]
  rename exit {}
  rename flat_exit exit
  rename read_sdc {}
  rename source_read_sdc read_sdc
  if {$stopped && ![info exists boundary_hold]} {
    puts "FAIL $side timing $mode $corner: $message"
    exit 1
  }
}
set title "$side timing $mode $corner"

# The views side: the top's netlist and parasitics, with every partition as
# a block from its abstract and its timing view, under the top's hand-off
# constraints of the mode.
if {$side eq "views"} {
  foreach path [concat $env(LEFS) $env(LIBS) [list $env(NETLIST) $env(SPEF) $env(SDC)]] {
    if {![file readable $path]} {
      puts "FAIL $title: $path is missing"
      exit 1
    }
  }
  foreach lef $env(LEFS) {
    read_lef $lef
  }
  foreach lib $env(LIBS) {
    read_liberty $lib
  }
  read_verilog $env(NETLIST)
  link_design tse_top
  read_spef $env(SPEF)
  read_sdc $env(SDC)

  # the abstract and the timing view give the partition the same pins
  set master [[ord::get_db] findMaster tse_stripe]
  set library_cell [get_lib_cells -quiet */tse_stripe]
  if {$master eq "NULL" || [llength $library_cell] != 1} {
    puts "FAIL $title: tse_stripe is not one block of the abstract and the timing view"
    exit 1
  }
  set abstract_pins {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      lappend abstract_pins "[$term getName] [string tolower [$term getIoType]]"
    }
  }
  set view_pins {}
  foreach pin [get_lib_pins -of_objects $library_cell] {
    if {![$pin is_bus]} {
      lappend view_pins "[get_name $pin] [get_property $pin direction]"
    }
  }
  if {[lsort $abstract_pins] ne [lsort $view_pins]} {
    puts "FAIL $title: the pins of the abstract and of the timing view differ"
    exit 1
  }
  foreach partition $partitions {
    set cell [get_cells -quiet $partition]
    if {![llength $cell] || [get_property $cell ref_name] ne "tse_stripe"} {
      puts "FAIL $title: $partition is not a tse_stripe block"
      exit 1
    }
  }

  # every driver with loads has parasitics
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports -quiet $name]
    }
    if {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"]]} {
      puts "FAIL $title: $name drives loads without parasitics"
      exit 1
    }
  }

  set boundary [get_pins [lmap partition $partitions { string cat $partition /* }]]
  puts "worst setup path across the partition boundary"
  report_checks -path_delay max -through $boundary -format full_clock_expanded -fields {fanout capacitance slew} -digits 3
  report_checks -path_delay max -through $boundary -group_path_count 10 -format end -digits 3
  puts "worst hold path across the partition boundary"
  report_checks -path_delay min -through $boundary -format full_clock_expanded -fields {fanout capacitance slew} -digits 3
  report_checks -path_delay min -through $boundary -group_path_count 10 -format end -digits 3
}

# Both sides take every figure the same way, from paths. A path crosses a
# port where it steps between a pin of a partition and a pin of the top.
# The views side searches through the block's own pin, the flat side
# through the leaf pins on the port's net inside the partition.
proc inside {pin} {
  regexp {^u_stripe[0-3]/} [get_full_name $pin]
}

proc crossing_slack {through delay} {
  set worst none
  foreach path [find_timing_paths -through $through -path_delay $delay -group_path_count 20 -endpoint_path_count 1] {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {$previous ne "" && [inside $previous] != [inside $pin]} {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
        break
      }
      set previous $pin
    }
  }
  return $worst
}

set worst {}
set ports {}
foreach partition $partitions {
  foreach port [get_pins $partition/*] {
    set name [get_full_name $port]
    lappend ports $name
    if {$side eq "views"} {
      set through $port
    } else {
      set through [get_pins -quiet -of_objects [get_nets -quiet $name]]
    }
    # the clock port carries no data across
    set timed [expr {[llength $through] && ![sta::is_clock [lindex $through 0]]}]
    foreach {check delay} {setup max hold min} {
      dict set worst $check $name [expr {$timed ? [crossing_slack $through $delay] : "none"}]
    }
  }
}

# paths that end in the top
set top_ends [get_ports -filter "direction == output" *]
foreach cell [get_cells *] {
  if {[get_name $cell] ni $partitions && ![get_property $cell is_hierarchical]} {
    lappend top_ends {*}[get_pins -of_objects $cell -filter "direction == input"]
  }
}
foreach delay {max min} {
  set check [dict get {max setup min hold} $delay]
  set slacks [lmap path [find_timing_paths -to $top_ends -path_delay $delay] { get_property $path slack }]
  set slacks [concat $slacks [lsearch -all -inline -not [dict values [dict get $worst $check]] none]]
  if {![llength $slacks]} {
    puts "FAIL $title: no $check path in the top"
    exit 1
  }
  dict set top $check [tcl::mathfunc::min {*}$slacks]
}
puts [format "top setup %.6f hold %.6f" [dict get $top setup] [dict get $top hold]]

foreach port $ports {
  set figures {}
  foreach check {setup hold} {
    lappend figures $check [dict get $worst $check $port]
  }
  puts "port $port $figures"
}
puts "figures of $title: [llength $ports] ports"
