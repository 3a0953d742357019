#------------------------------------------------------------------------------
# eco.tcl
# Scripted ECO on the routed database
#------------------------------------------------------------------------------
source flow/setup.tcl

read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_func
load_parasitics
set_dont_use $dont_use_cells

set report_dir [file dirname [stage_out]]/reports
set stage_name [file tail [stage_out]]
file mkdir $report_dir

#==============================================================================
# Edits
#==============================================================================
# One OpenROAD command a line, applied in order on the placed cells
set eco_edits {
}

#==============================================================================
# Parasitics of the last sign-off run
#==============================================================================
# The repair below reads the sign-off extraction of this layout where a run
# has left one. This session extracts nothing itself, since an extraction
# drops the router's patches from the database that is written.
set parasitics_dir build/signoff/plrx/parasitics
if {[info exists ::env(ECO_PARASITICS)]} {
  set parasitics_dir $::env(ECO_PARASITICS)
}
set corner_spef {
  slow slow_1p08V_125C.spef
  fast fast_1p32V_m40C.spef
}

set annotated 1
dict for {corner file} $corner_spef {
  if {![file readable $parasitics_dir/$file]} {
    set annotated 0
  }
}
if {$annotated} {
  dict for {corner file} $corner_spef {
    read_spef -corner $corner $parasitics_dir/$file
  }
  set setup_slack [sta::worst_slack -max]
  set hold_slack  [sta::worst_slack -min]
  # Slew and load are counted with the scan_en and test_mode trees seen
  unset_case_analysis [get_ports {scan_en test_mode}]
  set limit_faults [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  puts [format "eco: sign-off parasitics give setup %.3f and hold %.3f ns, %d slew and load faults" \
    $setup_slack $hold_slack $limit_faults]
} else {
  puts "eco: no sign-off parasitics in $parasitics_dir, so no timing repair"
  set setup_slack  0.0
  set hold_slack   0.0
  set limit_faults 0
}

#==============================================================================
# Incremental repair and routing
#==============================================================================
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set edits [lsearch -all -inline -not [split $eco_edits "\n"] {}]

set repair_design_args {}
run_hook repair_options

if {[llength $edits] || $setup_slack < 0.0 || $hold_slack < 0.0 || $limit_faults} {
  remove_fillers
  global_route -start_incremental
  foreach edit $edits {
    puts "eco: $edit"
    eval $edit
  }
  if {$limit_faults} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin 10 -cap_margin 10 {*}$repair_design_args
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
  if {$setup_slack < 0.0} {
    repair_timing -setup -setup_margin 0.02
  }
  if {$hold_slack < 0.0} {
    repair_timing -hold -hold_margin 0.02
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $report_dir/${stage_name}_drc.rpt
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  set changed 1
} else {
  puts "eco: no edits and no violations, the routed database passes unchanged"
  set changed 0
}

#==============================================================================
# Final database, DEF and netlist
#==============================================================================
write_stage
write_verilog -remove_cells $fill_cells [stage_out].v

set summary [open $report_dir/${stage_name}_summary.txt w]
puts $summary [format "eco: %d edits, changed %d, annotated %d, setup %.3f hold %.3f, limit faults %d" \
  [llength $edits] $changed $annotated $setup_slack $hold_slack $limit_faults]
close $summary
puts [exec cat $report_dir/${stage_name}_summary.txt]
