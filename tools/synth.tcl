# words: top, output folder, SDC, "--", RTL files
lassign $argv top out sdc
set files [lrange $argv [expr {[lsearch -exact $argv --] + 1}] end]
file mkdir $out

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# slow corner, standard cells first for the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# wires from the technology
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# flip-flops only with a scan twin, no latches, no three-state or delay cells
set_dont_use {
  sg13g2_dfrbp_* sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_thread_count [expr {[info exists env(NUM_CORES)] ? $env(NUM_CORES) : 8}]

# registers stay as written, so that the RTL check pairs them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the partition is hardened apart; the top sees it as a box whose ports are
# registered on both sides
if {$top eq "tse_top"} {
  set_reset_inputs {rst_n ring_rst_n}
  read_rtl -top $top -blackbox tse_stripe {*}$files
} else {
  set_reset_inputs {rst_n}
  read_rtl -top $top {*}$files
}
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 4 > $out/synth_paths.txt
write_netlist $out/synth.v

# counts, with the mapper's buffers apart
set counts [dict create cells 0 buffers 0 registers 0 macros 0 cell_area 0.0 buffer_area 0.0 macro_area 0.0]
foreach cell [get_cells *] {
  set area [get_property $cell area]
  if {$area eq ""} {
    set area 0.0
  }
  if {[get_property $cell is_macro] || [get_property $cell ref_name] eq "tse_stripe"} {
    dict incr counts macros
    dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
    continue
  }
  dict incr counts cells
  dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
  if {[get_property $cell is_buffer]} {
    dict incr counts buffers
    dict set counts buffer_area [expr {[dict get $counts buffer_area] + $area}]
  }
  if {[string match sg13g2_*df* [get_property $cell ref_name]]} {
    dict incr counts registers
  }
}
set report [open $out/synth_counts.txt w]
dict for {name value} $counts {
  puts $report [format "%-12s %s" $name [expr {[string is integer $value] ? $value : [format %.1f $value]}]]
}
puts $report [format "%-12s %d" logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers]}]]
close $report
