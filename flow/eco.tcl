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
# One OpenROAD command a line, applied in order on the placed cells. The
# stage holds repairs only: the clock structure, the test-mode feed trims
# among it, is set by the clock and trim stages.
set eco_edits {
}

#==============================================================================
# Parasitics
#==============================================================================
# The extraction stage gives each corner's parasitics as sign-off extracts
# them, maximum RC at the slow corner and minimum RC at the fast one, for
# every mode's scenes.
load_modes

# Capture mode
# Timed here alone, on the routed design, so that hold repair in capture
# sees the extracted wires and no earlier stage repairs for it.
set_mode capture
foreach corner {slow fast} {
  set libraries {}
  foreach library [get_libs *] {
    if {[string match "*_${corner}_*" [get_name $library]]} {
      lappend libraries [get_name $library]
    }
  }
  define_scene capture_$corner -mode capture -liberty $libraries
}
read_sdc -mode capture constraints/plrx_capture.sdc
set_mode func

foreach corner {slow fast} {
  set spef_file $::env(ECO_SPEF_[string toupper $corner])
  if {![file readable $spef_file]} {
    error "eco: cannot read the extracted parasitics $spef_file"
  }
  foreach scene [list $corner shift_$corner capture_$corner] {
    read_spef -corner $scene $spef_file
  }
}
set slew_margin 25
set cap_margin  15

# Sign-off's hold target is +0.030 ns and the flow may read up to 10 ps
# more than sign-off, so the repair aims at 0.040 ns. Memory inputs keep
# 0.1 ns, as in the earlier stages: their clock pins carry 0.06 ns more hold
# uncertainty in every mode while the repair runs.
set hold_margin 0.04
set memory_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "is_clock == 1"]
foreach mode {func shift capture} {
  set_mode $mode
  set_clock_uncertainty -hold [expr {0.05 + 0.1 - $hold_margin}] $memory_clock_pins
}
set_mode func

# Faults are counted against the margins that the repair uses
proc count_faults {} {
  set setup [sta::worst_slack -max]
  set hold  [sta::worst_slack -min]
  set_mode func
  unset_case_analysis [get_ports {scan_en test_mode}]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  return [list $setup $hold $limits]
}
lassign [count_faults] setup_slack hold_slack limit_faults
puts [format "eco: extracted parasitics give setup %.3f and hold %.3f ns, %d slew and load faults" \
  $setup_slack $hold_slack $limit_faults]

# Slews within the margin of the limit count as faults too
set slew_limit [expr {1.0 * (100 - $slew_margin) / 100}]
set near_limit 0
unset_case_analysis [get_ports {scan_en test_mode}]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $slew_limit} {
    incr near_limit
  }
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "eco: $near_limit input pins slower than $slew_limit ns"

#==============================================================================
# Nets that repair leaves alone
#==============================================================================
# The AFE lanes are matched to their clock, the resets are held in capture
# and scan connections are timed in shift. Hold repair in capture must not
# buffer any of them, so they are marked dont_touch from the port or the
# driving flop to the first cell that is not a buffer or delay cell.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc hold_net_and_buffers {net} {
  if {[$net isDoNotTouch]} return
  $net setDoNotTouch 1
  incr ::held_nets
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          hold_net_and_buffers [$out getNet]
        }
      }
    }
  }
}

set held_nets 0
foreach port {afe_data[0] afe_data[1] afe_data[2] afe_frame rst_core_n afe_rst_n hresetn} {
  set term [$block findBTerm $port]
  if {$term eq "NULL"} {
    error "eco: no port $port"
  }
  hold_net_and_buffers [$term getNet]
}

# A net whose every load is a scan input or a lockup latch is a pure scan
# connection
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set loads [net_loads $net]
  if {![llength $loads]} continue
  set scan_only 1
  foreach iterm $loads {
    set pin    [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {$pin ne "SCD" && ![string match sg13g2_dllrq* $master]} {
      set scan_only 0
      break
    }
  }
  if {$scan_only} {
    hold_net_and_buffers $net
  }
}
puts "eco: $held_nets lane, reset and scan nets held from repair"

#==============================================================================
# Incremental repair and routing
#==============================================================================
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set edits [lsearch -all -inline -not [split $eco_edits "\n"] {}]

set repair_design_args {}
run_hook repair_options

if {[llength $edits] || $setup_slack < 0.0 || $hold_slack < $hold_margin || $limit_faults || $near_limit} {
  remove_fillers
  set cells_before [llength [$block getInsts]]
  global_route -start_incremental
  foreach edit $edits {
    puts "eco: $edit"
    eval $edit
  }
  if {$limit_faults || $near_limit} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}$repair_design_args
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
  if {$setup_slack < 0.0} {
    repair_timing -setup -setup_margin 0.02
  }
  if {$hold_slack < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
  }
  puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added by repair"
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
# Hold as the flow reads it
#==============================================================================
# The worst hold endpoints at the fast corner, without the memories'
# repair uncertainty, for the comparison with sign-off.
foreach mode {func shift capture} {
  set_mode $mode
  set_clock_uncertainty -hold 0.05 $memory_clock_pins
}
set_mode func
# With several modes loaded the timer gives each endpoint's worst path over
# all of them.
set file [open $report_dir/${stage_name}_hold_fast.tsv w]
puts $file "endpoint\tstartpoint\tslack"
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 60 -endpoint_path_count 1 -sort_by_slack] {
  puts $file [format "%s\t%s\t%.4f" [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]] [get_property $path slack]]
}
close $file
set final_hold [sta::worst_slack -min]

#==============================================================================
# Final database, DEF and netlist
#==============================================================================
write_stage
write_verilog -remove_cells $fill_cells [stage_out].v

set summary [open $report_dir/${stage_name}_summary.txt w]
puts $summary [format "eco: %d edits, changed %d, setup %.3f hold %.3f, limit faults %d, slow pins %d; hold after repair %.3f" \
  [llength $edits] $changed $setup_slack $hold_slack $limit_faults $near_limit $final_hold]
close $summary
puts [exec cat $report_dir/${stage_name}_summary.txt]
