#------------------------------------------------------------------------------
# place.tcl
# Timing-driven placement, scan stitching and repair
#------------------------------------------------------------------------------
source flow/setup.tcl
source flow/scan.tcl

read_db $::env(FLOW_IN)
set block [ord::get_db_block]
read_sdc $sdc_func
load_parasitics
set_dont_use $dont_use_cells

#==============================================================================
# Global placement
#==============================================================================
global_placement -timing_driven -routability_driven -density $place_density

# The unit regions have served the global placement. They are removed, so
# that repair buffers, latches and the clock tree can go wherever their nets
# need them.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Every macro read port goes straight into a flop, which has only the cycle's
# last 1.3 ns. Those flops, and any buffers that placement put before them,
# are moved to the edge of the halo in front of their pins, and legalization
# takes them from there.
proc capture_cells {net} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      lappend found $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[capture_cells [$out getNet]]
        }
      }
    }
  }
  return $found
}

proc pull_capture_flops {} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set reach [expr {round(($::pin_side_halo + 2.0) * $dbu)}]
  set moved 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    lassign [$macro getLocation] x0 y0
    set top [expr {$y0 + [[$macro getMaster] getHeight]}]
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      set y [expr {abs($pin_y - $y0) < abs($pin_y - $top) ? $y0 - $reach : $top + $reach}]
      foreach inst [capture_cells [$iterm getNet]] {
        $inst setLocation $pin_x $y
        incr moved
      }
    }
  }
  puts "place: $moved capture cells moved to their macro pins"
}

pull_capture_flops

# Chains follow the first placement
stitch_scan_chains 8

repair_tie_fanout -separation 5 [join $tie_low /]
repair_tie_fanout -separation 5 [join $tie_high /]

buffer_ports

#==============================================================================
# Spare cells
#==============================================================================
# Added once the chains are stitched, so that no spare flop joins one.
# Legalization follows the repair below.
source flow/spares.tcl

#==============================================================================
# Repair
#==============================================================================
estimate_parasitics -placement

repair_design

repair_timing -setup -setup_margin $setup_margin

detailed_placement

# Legalization moves some repair buffers far, for instance out of a macro's
# area into the gap of its row. A second repair sees the placed wires.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

optimize_mirroring
check_placement -verbose

#==============================================================================
# Reports
#==============================================================================
estimate_parasitics -placement

set report_dir [file dirname [stage_out]]/reports
set stage_name [file tail [stage_out]]
file mkdir $report_dir

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3                              > $report_dir/${stage_name}_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 3       > $report_dir/${stage_name}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage_name}_electrical.rpt
report_design_area                                                 > $report_dir/${stage_name}_area.rpt

set summary [open $report_dir/${stage_name}_summary.txt w]
foreach clock {clk_core afe_clk hclk} {
  set setup_path [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
  set hold_path  [find_timing_paths -path_group $clock -path_delay min -group_path_count 1]
  set setup_slack [expr {[llength $setup_path] ? [format %.3f [get_property [lindex $setup_path 0] slack]] : "none"}]
  set hold_slack  [expr {[llength $hold_path]  ? [format %.3f [get_property [lindex $hold_path 0] slack]]  : "none"}]
  puts $summary [format "%-10s setup %8s  hold %8s" $clock $setup_slack $hold_slack]
}
puts $summary [format "wns %.3f tns %.3f hold %.3f" [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
puts $summary [format "utilization %.3f" [rsz::utilization]]
close $summary
puts [exec cat $report_dir/${stage_name}_summary.txt]

# Memory test collars against their memories. Only a collar's flops keep
# its name, so they stand for the whole collar.
set collars [open $report_dir/${stage_name}_collars.txt w]
set dbu [$block getDefUnits]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  regsub {\.[^.]*$} [$macro getName] {} wrapper
  set box [$macro getBBox]
  set distances {}
  foreach inst [$block getInsts] {
    if {![string match $wrapper.collar.* [$inst getName]]} continue
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
    set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
    lappend distances [expr {($dx + $dy) / double($dbu)}]
  }
  set distances [lsort -real $distances]
  if {[llength $distances]} {
    puts $collars [format "%-36s %3d collar flops, median %6.0f um and farthest %6.0f um from the memory" $wrapper \
      [llength $distances] [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end]]
  } else {
    puts $collars [format "%-36s no collar flops" $wrapper]
  }
}
close $collars
puts [exec cat $report_dir/${stage_name}_collars.txt]

run_hook place_reports

write_stage
