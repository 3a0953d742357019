#------------------------------------------------------------------------------
# route.tcl
# Global routing, repair, antennas and detailed routing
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
# Supply vias at rail ends
#==============================================================================
# Where a Metal1 rail ends part way under a TopMetal1 strap beside a memory,
# the grid leaves a via stack with a single TopVia1 cut. It breaks the
# minimum-cut rule of the wide strap, and beside a memory's Metal5 stripe
# also cut spacing. Such a stack and its Metal5 fill are removed where its
# rail has another stack to a strap. A short rail in a gap between memories
# keeps its only one.
proc single_cut_top_via {sbox} {
  if {![$sbox isVia]} {
    return 0
  }
  set via [$sbox getBlockVia]
  if {$via eq "NULL" || [[$via getTopLayer] getName] ne "TopMetal1"} {
    return 0
  }
  set params [$via getViaParams]
  return [expr {[$params getNumCutRows] * [$params getNumCutCols] < 2}]
}

proc box_holds {box x y} {
  return [expr {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]}]
}

set removed 0
set kept    0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set boxes  [$swire getWires]
    set rails  {}
    set stacks {}
    set points {}
    foreach sbox $boxes {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "Metal1"} {
          lappend stacks [$sbox getViaXY]
        }
        if {[single_cut_top_via $sbox]} {
          lappend points [$sbox getViaXY]
        }
      } elseif {[[$sbox getTechLayer] getName] eq "Metal1"} {
        lappend rails $sbox
      }
    }

    # A point is kept when no other stack stands on its rail
    set doomed {}
    foreach point $points {
      lassign $point x y
      set others 0
      foreach rail $rails {
        if {![box_holds $rail $x $y]} continue
        foreach stack $stacks {
          lassign $stack stack_x stack_y
          if {$stack ne $point && [box_holds $rail $stack_x $stack_y]} {
            incr others
          }
        }
      }
      if {$others} {
        lappend doomed $point
      } else {
        incr kept
      }
    }

    foreach sbox $boxes {
      foreach point $doomed {
        lassign $point x y
        if {[$sbox isVia]} {
          set hit [expr {[$sbox getViaXY] eq $point}]
        } else {
          set hit [expr {[$sbox getWireShapeType] eq "DRCFILL" && [box_holds $sbox $x $y]}]
        }
        if {$hit} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}
puts "route: $kept single-cut stacks kept as the only feed of their rails"
puts "route: $removed supply shapes removed at rail ends"

#==============================================================================
# Layers
#==============================================================================
set_routing_layers -signal $signal_layers

# Metal1 holds the cells' pins and rails, and crowding Metal2 slows the
# detailed router most, so these lose the largest share of their tracks.
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The hand-placed trunk and the scan clock feeds run up to 400 um between
# buffers, so they get twice the width and spacing of a plain wire.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [$block getNets] {
  if {[regexp {^(ctrunk|cscan)_} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# The trunk, tap, afe_clk tree and lane nets are routed ahead of the signals
run_hook route_options

#==============================================================================
# Global routing
#==============================================================================
# Routing stops here on any overflow
global_route -congestion_report_file $report_dir/${stage_name}_congestion.rpt

#==============================================================================
# Repair on global routes
#==============================================================================
set hold_margin 0.05
set memory_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "is_clock == 1"]

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set repair_design_args {}
run_hook repair_options

# Routed nets at maximum RC came out up to 1.7 times slower than their
# global-route estimate, so slew is repaired here to half of its limit.
set slew_margin 50

# The first repairs run with the case analysis on scan_en and test_mode
# lifted, as in the clock stage. Constant nets get no wire estimate, so the
# estimate follows the lift.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin 15 {*}$repair_design_args
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_pin_swap
# Memory inputs get 0.1 ns of hold margin, as in the clock stage
set_clock_uncertainty -hold [expr {0.05 + $hold_margin}] $memory_clock_pins
repair_timing -hold -hold_margin $hold_margin

# Hold in shift mode too, with both modes timed together

load_modes
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin

# Last repair of slew and load, with the scan_en and test_mode trees seen in
# both modes
foreach mode {shift func} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin 15 {*}$repair_design_args
foreach mode {shift func} value {1 0} {
  set_mode $mode
  set_case_analysis $value [get_ports {scan_en test_mode}]
}
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
set global_wns  [sta::worst_slack -max]
set global_hold [sta::worst_slack -min]
set shift_hold  [find_timing_paths -path_group scan_clk -path_delay min -group_path_count 1]
set shift_hold  [expr {[llength $shift_hold] ? [get_property [lindex $shift_hold 0] slack] : 0.0}]
puts [format "route: at global route, setup %.3f ns, hold %.3f ns, shift hold %.3f ns" $global_wns $global_hold $shift_hold]

# Detailed routing starts only with timing nearly met
set start_limit -0.1
if {$global_wns < $start_limit || $global_hold < $start_limit} {
  write_db [stage_out]_global.odb
  error "route: slack at global route is below $start_limit ns"
}

#==============================================================================
# Antennas
#==============================================================================
set antenna_cell sg13g2_antennanp
repair_antennas $antenna_cell -ratio_margin 10
check_antennas -report_file $report_dir/${stage_name}_antenna_global.rpt
global_connect
detailed_placement
check_placement -verbose

#==============================================================================
# Detailed routing
#==============================================================================
detailed_route -output_drc $report_dir/${stage_name}_drc.rpt -verbose 1

check_antennas -report_file $report_dir/${stage_name}_antenna.rpt

#==============================================================================
# Reports
#==============================================================================
set summary [open $report_dir/${stage_name}_summary.txt w]
puts $summary [format "global route: setup %.3f hold %.3f shift hold %.3f" $global_wns $global_hold $shift_hold]
puts $summary "antenna violations: [check_antennas]"
close $summary
puts [exec cat $report_dir/${stage_name}_summary.txt]

write_stage
