#------------------------------------------------------------------------------
# finish.tcl
# Filler cells, final database and routed timing
#------------------------------------------------------------------------------
source flow/setup.tcl

read_db $::env(FLOW_IN)
set block [ord::get_db_block]

#==============================================================================
# Filler cells
#==============================================================================
# Plain fill cells only. Decap cells break the kit's rule M1.b once the
# wires are in.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

#==============================================================================
# Final database
#==============================================================================
# Written before any extraction, which drops the router's patches
write_stage
write_verilog -remove_cells $fill_cells [stage_out].v

#==============================================================================
# Routed timing
#==============================================================================
set ::clock_tree_built 1
read_sdc $sdc_func
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

set report_dir [file dirname [stage_out]]/reports
set stage_name [file tail [stage_out]]
file mkdir $report_dir

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 -corner slow                 > $report_dir/${stage_name}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 3 -corner fast                                           > $report_dir/${stage_name}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage_name}_electrical.rpt

set summary [open $report_dir/${stage_name}_summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "%-5s setup %.3f tns %.3f hold %.3f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
puts $summary [format "utilization %.3f" [rsz::utilization]]
close $summary
puts [exec cat $report_dir/${stage_name}_summary.txt]
