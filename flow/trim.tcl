#------------------------------------------------------------------------------
# trim.tcl
# Late-side trims of the routed clk_core tree on extracted parasitics
#------------------------------------------------------------------------------
# Runs on the finished layout before the ECO stage's hold repair, so that
# hold in every mode is repaired and timed on the final clock arrivals. The
# sinks later than the aim get their tree cells a size larger, and only the
# nets of the cells that changed are routed again. A trim that takes a scan
# connection below the hold aim at the fast corner is taken back, since no
# repair may buffer a scan connection.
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
# Parasitics
#==============================================================================
# The extraction stage gives each corner's parasitics as sign-off extracts
# them. The functional constraints alone are timed for the trims.
foreach corner {slow fast} {
  set spef $::env(TRIM_SPEF_[string toupper $corner])
  if {![file readable $spef]} {
    error "trim: cannot read the extracted parasitics $spef"
  }
  read_spef -corner $corner $spef
}

#==============================================================================
# Trims
#==============================================================================
# Sign-off limits the clk_core sinks to 2.70 ns of insertion and the
# release aims at 0.45 ns of skew from the earliest memory clock pin; the
# trims keep 0.02 ns of each.
source flow/clock_trim.tcl
set insertion_aim 2.68
set skew_aim      0.43
set scan_hold_aim 0.030

set sinks [trim::sinks]
set before_early [trim::earliest $sinks]
set before_late  [trim::latest $sinks]
puts [format "trim: extracted sinks %.3f to %.3f ns" $before_early $before_late]

remove_fillers
global_route -start_incremental
set trims [trim::late_side $insertion_aim $skew_aim 8 80]
set after_early [trim::earliest $sinks]
set after_late  [trim::latest $sinks]
puts [format "trim: %d trims, sinks %.3f to %.3f ns" $trims $after_early $after_late]

#==============================================================================
# Scan connections
#==============================================================================
# Hold of the scan connections at the fast corner in shift mode. A trim
# above a flop that launches a scan connection under the aim is taken back.
proc scan_hold_misses {aim} {
  set scan_inputs [get_pins -of_objects [all_registers -edge_triggered] -filter "name == SCD"]
  set misses {}
  foreach path [find_timing_paths -to $scan_inputs -path_delay min -slack_max $aim \
                  -group_path_count 2000 -endpoint_path_count 1] {
    lappend misses [list [get_property $path startpoint] [get_property $path slack]]
  }
  return $misses
}

set undone 0
if {$trims} {
  load_modes
  foreach corner {slow fast} {
    read_spef -corner shift_$corner $::env(TRIM_SPEF_[string toupper $corner])
  }
  set_mode shift
  set scan_before [llength [scan_hold_misses $scan_hold_aim]]
  for {set round 0} {$round < 4} {incr round} {
    set launch_pins {}
    foreach miss [scan_hold_misses $scan_hold_aim] {
      lassign $miss start slack
      set inst [[sta::sta_to_db_pin $start] getInst]
      lappend launch_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"]
    }
    set count [trim::undo_above [concat {*}$launch_pins]]
    incr undone $count
    if {!$count} break
  }
  set scan_after [llength [scan_hold_misses $scan_hold_aim]]
  puts "trim: $undone trims taken back for scan hold; scan connections under $scan_hold_aim ns: $scan_before with the trims, $scan_after left"
  set_mode func
}
set kept [llength $trim::made]

#==============================================================================
# Test-mode feed trims
#==============================================================================
# In capture mode scan_clk drives all three trees, and the AFE lanes hold
# only if the afe_clk registers are clocked from 0.25 ns before to no later
# than the clk_core registers' mean; the hclk registers must lie within
# 0.25 ns of it (specification, section 10.4). The clk_core mean moves with
# the tree, so the offsets are set again here, on the extracted wires, as
# the capture report measures them: each tree's registers found from its
# multiplexer, their late arrivals folded into the half period. The
# offsets are judged at the slow corner, where they lie furthest from the
# clk_core mean; at the fast corner they came 0.06 to 0.10 ns later on the
# release 1.2 layout and on the first release 1.3 layout. A feed whose slow
# offset lies within 0.05 ns of its window's early end gets a small buffer
# at its multiplexer's scan input, which func does not pass. A trim that
# took the afe_clk feed from -0.183 ns left the fast corner 3 ps inside its
# window, so none is made beyond that. Placement estimates of these feeds
# were off by up to 0.7 ns, so the clock stage does not set them.
# The capture constraints are read over the functional ones: test_mode at
# 1 then sends scan_clk through every multiplexer in all modes loaded.
set_mode func
read_sdc constraints/plrx_capture.sdc

proc tree_registers {mux} {
  set pins {}
  set stack [list [trim::output_net $mux]]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] eq "sg13g2_antennanp" || [$master isBlock]} continue
      if {[trim::is_tree_cell $inst]} {
        set next [trim::output_net $inst]
        if {$next ne "NULL"} {
          lappend stack $next
        }
      } else {
        lappend pins [sta::db_to_sta_pin $iterm]
      }
    }
  }
  return $pins
}

proc folded_mean {pins} {
  set sum 0.0
  set count 0
  set half [expr {[get_property [get_clocks scan_clk] period] / 2.0}]
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || abs($value) > 1000} continue
    set sum [expr {$sum + fmod($value, $half)}]
    incr count
  }
  if {!$count} {
    error "trim: no test-mode clock arrival at [llength $pins] registers"
  }
  return [expr {$sum / $count}]
}

set muxes [dict create clk_core u_core_clock_mux.mux afe_clk u_afe_clock_mux.mux hclk u_bus_clock_mux.mux]
dict for {clock name} $muxes {
  set tree_pins($clock) [tree_registers [$block findInst $name]]
}
proc feed_offset {clock} {
  return [expr {[folded_mean $::tree_pins($clock)] - [folded_mean $::tree_pins(clk_core)]}]
}

set feed_windows {afe_clk {-0.25 0.0} hclk {-0.25 0.25}}
set feed_trims {}
set hclk_removed {}
foreach clock {afe_clk hclk} trim_name {scan_afe_trim scan_bus_trim} {
  lassign [dict get $feed_windows $clock] low high
  set mux [$block findInst [dict get $muxes $clock]]
  set first [feed_offset $clock]
  for {set step 0} {$step < 6} {incr step} {
    if {[feed_offset $clock] >= $low + 0.05} break
    set feed_net [[$mux findITerm A1] getNet]
    $mux setDoNotTouch 0
    $feed_net setDoNotTouch 0
    set at [lmap value [$mux getLocation] {expr {$value / double([$block getDefUnits])}}]
    lappend feed_trims [get_full_name [insert_buffer -load_pins [get_pins [$mux getName]/A1] \
      -buffer_cell sg13g2_buf_1 -location $at -buffer_name $trim_name -net_name $trim_name]]
    $mux setDoNotTouch 1
    $feed_net setDoNotTouch 1
  }
  # The hclk tree's delay cells at its root, which the clock stage adds for
  # shift mode on functional arrivals, can take the test-mode offset near
  # the window's late end; the one beside the multiplexer then goes. hclk
  # is a bounded crossing in func, and its port budgets follow the tree.
  for {set step 0} {$step < 2 && $clock eq "hclk"} {incr step} {
    if {[feed_offset $clock] <= $high - 0.05} break
    set head ""
    foreach iterm [[trim::output_net $mux] getITerms] {
      if {[$iterm isInputSignal] && [string match hclk_delay* [[$iterm getInst] getName]]} {
        set head [$iterm getInst]
      }
    }
    if {$head eq ""} break
    # The repair's buffer removal refuses a cell on the constrained root,
    # so its loads move to its input net by hand, and that net is routed
    # again.
    set name [$head getName]
    set input_net [trim::output_net $mux]
    set output_net [trim::output_net $head]
    # The feed cells are kept from the repair; the hold on the cell, its
    # nets and its loads is lifted only for the move and then set again.
    $input_net setDoNotTouch 0
    $output_net setDoNotTouch 0
    $head setDoNotTouch 0
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        set load [$iterm getInst]
        set kept_load [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input_net
        $load setDoNotTouch $kept_load
      }
    }
    odb::dbInst_destroy $head
    odb::dbNet_destroy $output_net
    if {[$input_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$input_net getWire]
    }
    $input_net setDoNotTouch 1
    lappend hclk_removed $name
  }
  set last [feed_offset $clock]
  puts [format "trim: test-mode offset of %s from the clk_core mean %.3f ns, %.3f ns after its trims (window %.2f to %.2f)" \
    $clock $first $last $low $high]
  lappend feed_record [list $clock $first $last]
}
foreach cell $feed_trims {
  set_dont_touch $cell
}

#==============================================================================
# Routing of the changed nets
#==============================================================================
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
detailed_placement
global_route -end_incremental
if {$kept || [llength $feed_trims] || [llength $hclk_removed]} {
  detailed_route -output_drc $report_dir/${stage_name}_drc.rpt
}
filler_placement $fill_cells
global_connect
check_placement -verbose

#==============================================================================
# Record
#==============================================================================
set file [open $report_dir/${stage_name}_cells.tsv w]
puts $file "cell\tfrom\tto"
foreach entry $trim::made {
  puts $file [join $entry \t]
}
foreach cell $feed_trims {
  puts $file "$cell\t-\tsg13g2_buf_1"
}
foreach cell $hclk_removed {
  puts $file "$cell\tremoved\t-"
}
close $file

write_stage
write_verilog -remove_cells $fill_cells [stage_out].v

set summary [open $report_dir/${stage_name}_summary.txt w]
puts $summary [format "trim: %d trims kept, %d taken back for scan hold; extracted sinks %.3f to %.3f ns before, %.3f to %.3f ns with every trim, before routing" \
  $kept $undone $before_early $before_late $after_early $after_late]
foreach entry $feed_record {
  puts $summary [format "trim: %s test-mode offset %.3f ns before, %.3f ns after its feed trims" {*}$entry]
}
puts $summary "trim: [llength $feed_trims] test-mode feed trims; hclk root delay cells removed: [expr {[llength $hclk_removed] ? $hclk_removed : {none}}]"
close $summary
puts [exec cat $report_dir/${stage_name}_summary.txt]
