# After the tree of the 175 MHz top: the common steps (flow/common/cts.tcl),
# then a buffer before each partition input whose slew exceeds
# PARTITION_INPUT_SLEW (ns, slow corner, placement estimate), and timing
# repair again.
#
# A partition input's net runs on inside the partition without a buffer,
# and its timing view lumps that net into the pin as up to 0.28 pF. Repair
# met its slack with small drivers on such pins (an inv_2 after an inv_1,
# slew 1.08 ns after routing), and at such slews the views read setup up
# to 0.08 ns worse than flat timing, over the hand-off's tolerance of 0.05
# ns. A buffer of PARTITION_INPUT_BUFFER beside the pin drives the lumped
# load, and the driver upstream sees only its input.

source [file join [file dirname [info script]] .. common cts.tcl]

set limit $::env(PARTITION_INPUT_SLEW)
set buffer_cell $::env(PARTITION_INPUT_BUFFER)
if {![llength [get_lib_cells -quiet */$buffer_cell]]} {
  error "no library cell $buffer_cell"
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc partition_input_slews {block} {
  set slews {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {![llength $pin] || [get_property $pin is_clock]} continue
      lappend slews [list $iterm [get_property $pin slew_max]]
    }
  }
  return $slews
}

estimate_parasitics -placement
set slews [partition_input_slews $block]
if {![llength $slews]} {
  error "no partition input pin found"
}
set worst [tcl::mathfunc::max {*}[lmap entry $slews {lindex $entry 1}]]
set count 0
foreach entry $slews {
  lassign $entry iterm slew
  if {$slew <= $limit} continue
  set inst [$iterm getInst]
  set name "[$inst getName]/[[$iterm getMTerm] getName]"
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "no position for $name"
  }
  insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name] \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name partition_input -net_name partition_input
  incr count
}
# The repairs that follow would size the new buffers down again where that
# eases the path ahead of them (one run took 237 of 244 back to buf_1 and
# buf_2, and 127 pins over 0.4 ns), so they keep their cell.
foreach inst [$block getInsts] {
  if {[string match partition_input* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts [format "partition inputs: %d pins, %d over %.2f ns (worst %.3f ns) buffered with %s" \
  [llength $slews] $count $limit $worst $buffer_cell]

detailed_placement
estimate_parasitics -placement
set after [tcl::mathfunc::max {*}[lmap entry [partition_input_slews $block] {lindex $entry 1}]]
puts [format "partition inputs: worst slew %.3f ns after buffering" $after]

# The buffer or inverter next to each signal port stays through the repairs
# from here on, which otherwise take buffers out: one run's global-route
# repair took scan_in[14]'s, and the port then met logic directly.
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} continue
    if {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "port buffers kept: $kept"

# the new buffers' paths, setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
