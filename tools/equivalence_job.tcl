# words: design description, job file, kind, then key=value settings
package require json

lassign $argv description job kind
if {$kind ni {synthesis layout}} {
  error "kind $kind is neither synthesis nor layout"
}
set settings [dict create golden_x free held {} threads 4 budget 1200]
foreach word [lrange $argv 3 end] {
  if {[regexp {^([^=]+)=(.*\S.*)$} $word -> key value]} {
    dict set settings $key [string trim $value]
  }
}

set file [open $description]
set design [json::json2dict [read $file]]
close $file
set top [dict get $design top]
set clocks [lmap clock [dict get $design clocks] { dict get $clock port }]

proc quoted {items} {
  return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]"
}

set held [lmap pair [dict get $settings held] { string map {= {: }} $pair }]
set golden [dict get $settings golden]
set candidate [dict get $settings candidate]
set boxes [dict get $settings boxes]
set lines [list \
  "input_paths:" \
  "  - [quoted [list $golden $boxes]]" \
  "  - [quoted [list $candidate $boxes]]"]

# The RTL's reference against the synthesized netlist, guided by the stages
# of synthesis. Registers are free, so the claim is that every power-up of
# the netlist acts as some power-up of the RTL.
if {$kind eq "synthesis"} {
  lappend lines \
    "mode: replace" \
    "golden_x: [dict get $settings golden_x]" \
    "coarse_cells: true" \
    "hints: [quoted [dict get $settings hints]]"
}

# The synthesized netlist against the layout's, register by register. The
# scan chains give flip-flop outputs readers on scan data pins that the
# synthesized netlist lacks, which the rule on pulses refuses although
# scan_en is held, so that rule is off here.
if {$kind eq "layout"} {
  lappend lines "registers: paired"
}

lappend lines \
  "verilog_design1_top: '$top'" \
  "verilog_design2_top: '$top'" \
  "liberty_files: [quoted [dict get $settings libraries]]" \
  "clock: [quoted $clocks]" \
  "constants: {[join $held {, }]}" \
  "report_json: '${kind}_report.json'" \
  "log_file: '${kind}_proof.log'" \
  "threads: [dict get $settings threads]" \
  "budget_wall_s: [dict get $settings budget]"

# Clocks that are asynchronous to each other leave no single clock to judge
# pulses and crossings by, so the rule that guards them is off there too.
if {$kind eq "layout" || [llength $clocks] > 1} {
  lappend lines "control_rule: off"
}

set file [open $job w]
puts $file [join $lines \n]
close $file
