#------------------------------------------------------------------------------
# clock.tcl
# Clock trunks, local trees and timing repair
#------------------------------------------------------------------------------
source flow/setup.tcl

read_db $::env(FLOW_IN)
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
read_sdc $sdc_func
load_parasitics
set_dont_use $dont_use_cells

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc to_um {value} {
  return [expr {$value / double($::dbu)}]
}

set core        [$block getCoreArea]
set core_left   [to_um [$core xMin]]
set core_bottom [to_um [$core yMin]]
set core_right  [to_um [$core xMax]]
set core_top    [to_um [$core yMax]]

#==============================================================================
# Clock roots
#==============================================================================
# Each functional clock enters through its root multiplexer, which is found
# as the cell that the clock port drives.
proc root_mux {port} {
  set term [$::block findBTerm $port]
  foreach iterm [[$term getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock: no cell on $port"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "clock: [$inst getName] drives no net"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock: [$net getName] has no driver"
}

proc sink_terms {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {[um $x] - [$master getWidth] / 2}] [expr {[um $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [to_um $x] [to_um $y]]
}

set core_mux [root_mux clk_core]
set afe_mux  [root_mux afe_clk]
set bus_mux  [root_mux hclk]

# The AFE multiplexer goes beside the lane pins, so that the capture flops
# see a short clock path that their lanes can be matched to.
set afe_pin [lindex [[$block findBTerm afe_clk] getBPins] 0]
set afe_pin_y [to_um [expr {([[$afe_pin getBBox] yMin] + [[$afe_pin getBBox] yMax]) / 2}]]
place_at $afe_mux [expr {$core_left + 40.0}] $afe_pin_y

# The bus multiplexer goes to the middle of the AHB slave and bridge flops
set sum_x 0.0
set sum_y 0.0
set count 0
foreach iterm [sink_terms [output_net $bus_mux]] {
  lassign [pin_xy $iterm] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr count
}
place_at $bus_mux [expr {$sum_x / $count}] [expr {$sum_y / $count}]

# The multiplexers stay as the wrappers made them
foreach mux [list $core_mux $afe_mux $bus_mux] {
  set_dont_touch [$mux getName]
}

#==============================================================================
# clk_core trunk
#==============================================================================
# The trunk rises and falls from the channel mouth to the middle of each band
# and runs west to the middle of the band. From there it branches three
# times, to the quarters, eighths and sixteenths of the band, so that all 16
# taps lie at the same wire length from the root. Repeaters stand at most
# 400 um apart.
set trunk_cell  sg13g2_buf_16
set trunk_reach 400.0
set trunk_cells {}
set trunk_nets  {}

proc add_trunk_buffer {name input x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $::trunk_cell] $name]
  set net  [odb::dbNet_create $::block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  place_at $inst $x $y
  lappend ::trunk_cells $inst
  lappend ::trunk_nets $net
  return $net
}

# Manhattan run, vertical first, with evenly spaced repeaters; the last one
# stands at the end point.
proc trunk_run {name input from to} {
  lassign $from x0 y0
  lassign $to   x1 y1
  set rise   [expr {abs($y1 - $y0)}]
  set length [expr {$rise + abs($x1 - $x0)}]
  set steps  [expr {max(1, int(ceil($length / $::trunk_reach - 1e-6)))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set along [expr {$step * $length / $steps}]
    if {$along <= $rise} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? $along - $rise : $rise - $along)}]
      set y $y1
    }
    set net [add_trunk_buffer ${name}_$step $net $x $y]
  }
  return $net
}

# Returns the tap nets with their points
proc band_branches {name input x y half depth} {
  if {$depth == 0} {
    return [list [list $input $x $y]]
  }
  set taps {}
  foreach side {w e} sign {-1 1} {
    set end_x [expr {$x + $sign * $half}]
    set net [trunk_run ${name}$side $input [list $x $y] [list $end_x $y]]
    lappend taps {*}[band_branches ${name}$side $net $end_x $y [expr {$half / 2}] [expr {$depth - 1}]]
  }
  return $taps
}

# Band middles from the macro rows. Band B1 lies between the north row and
# the top of row C1, band B2 between row S and the bottom of row C2.
set row_c1_top  $core_bottom
set row_c2_foot $core_top
set row_n_foot  $core_top
set row_s_top   $core_bottom
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set low  [to_um [$box yMin]]
  set high [to_um [$box yMax]]
  if {$high >= $core_top - 1.0} {
    set row_n_foot [expr {min($row_n_foot, $low)}]
  } elseif {$low <= $core_bottom + 1.0} {
    set row_s_top [expr {max($row_s_top, $high)}]
  } elseif {[$inst getOrient] eq "MX"} {
    set row_c1_top [expr {max($row_c1_top, $high)}]
  } else {
    set row_c2_foot [expr {min($row_c2_foot, $low)}]
  }
}
set band_y(b1) [expr {($row_c1_top + $row_n_foot) / 2}]
set band_y(b2) [expr {($row_s_top + $row_c2_foot) / 2}]
set band_middle [expr {($core_left + $core_right) / 2}]
set band_width  [expr {$core_right - $core_left}]
puts [format "clock: band middles at y %.1f (B1) and %.1f (B2)" $band_y(b1) $band_y(b2)]

# The sinks leave the multiplexer's net before the trunk takes it
set core_net   [output_net $core_mux]
set core_sinks [sink_terms $core_net]
foreach iterm $core_sinks {
  $iterm disconnect
}

lassign [pin_xy [$core_mux findITerm X]] mux_x mux_y
set root_x [expr {$core_right - 60.0}]
set root_net [add_trunk_buffer ctrunk_root $core_net $root_x $mux_y]

set taps {}
foreach band {b1 b2} {
  set head [trunk_run ctrunk_${band}_ $root_net [list $root_x $mux_y] [list $band_middle $band_y($band)]]
  lappend taps {*}[band_branches ctrunk_${band}_ $head $band_middle $band_y($band) [expr {$band_width / 4}] 3]
}

# Each sink joins the nearest tap
set tap_load {}
foreach iterm $core_sinks {
  lassign [pin_xy $iterm] x y
  set best ""
  set best_distance 1e12
  foreach tap $taps {
    lassign $tap net tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  dict incr tap_load [$best getName]
}
dict for {name load} $tap_load {
  puts "clock: tap $name drives $load sinks"
}
puts "clock: trunk of [llength $trunk_cells] buffers, [llength $taps] taps"

#==============================================================================
# Scan clock feeds
#==============================================================================
# scan_clk enters beside clk_core on the east edge, while the AFE and bus
# multiplexers stand far from it. Left to repair, each feed became a chain of
# small buffers with slow edges, which clocked the AFE lanes' capture flops
# about 0.5 ns after the other registers in shift mode, so hold repair put a
# third delay cell on every lane. Each far multiplexer gets a repeated feed
# like the trunk's instead.
foreach mux [list $afe_mux $bus_mux] name {cscan_afe cscan_bus} {
  set pin   [$mux findITerm A1]
  set feed  [$pin getNet]
  set start [pin_xy [[driver_of $feed] findITerm X]]
  set end   [pin_xy $pin]
  set reach [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
  if {$reach < $trunk_reach} continue
  set tail [trunk_run ${name}_ $feed $start $end]
  $mux setDoNotTouch 0
  $pin disconnect
  $pin connect $tail
  $mux setDoNotTouch 1
  puts [format "clock: scan clock feed to %s over %.0f um" [$mux getName] $reach]
}

global_connect
detailed_placement
foreach inst $trunk_cells {
  set_dont_touch [$inst getName]
}
set tap_nets [lmap tap $taps {lindex $tap 0}]
foreach net $trunk_nets {
  if {$net ni $tap_nets} {
    set_dont_touch [$net getName]
  }
}

#==============================================================================
# Local trees
#==============================================================================
# The tree builder takes the sources of the clocks. The port nets are left
# out, since each port sits beside its multiplexer, and the trunk is kept as
# placed, so trees grow under the 16 taps, the clock gates and the AFE and
# bus multiplexers. Gated branches are balanced within each tap.
set_cts_config -skip_nets {clk_core afe_clk hclk}

set cts_args {}
run_hook clock_options

estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -root_buf $trunk_cell \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {*}$cts_args

set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

#==============================================================================
# Late-side trims and tap balance
#==============================================================================
# On the release 1.2 layout the latest registers sat behind small buffers
# that drive long wires (0.25 to 0.34 ns a stage at the slow corner), and
# behind tap balance buffers that were added by the taps' mean arrivals,
# which the routed trunk then moved. The tree is now judged by its latest
# and earliest sinks, on the trunk's own wire model:
# - the late side first: tree cells above sinks later than the aim grow a
#   size, the cell over the most late sinks first (flow/clock_trim.tcl);
# - then each tap whose latest sink lies more than a balance buffer before
#   the latest of the clock gets one, as long as its latest sink stays
#   before that of the clock, and its memories keep 0.45 ns of read slack
#   at the slow corner.
# The aims allow for the routed wires: on the release 1.2 layout the
# extracted sinks came up to 0.045 ns later than these estimates below the
# taps, against sign-off's 2.70 ns of insertion and 0.45 ns of skew from the
# earliest memory clock pin.
source flow/clock_trim.tcl
set clock_insertion_aim 2.62
set clock_skew_aim      0.38
set balance_cell        sg13g2_buf_16
set balance_step        0.10
set trunk_spef          [file dirname [stage_out]]/clock_trunk.spef

proc estimate_clock {} {
  estimate_parasitics -placement
  trim::trunk_model $::trunk_spef
}
puts "clock: [estimate_clock] trunk and tap nets on the trunk wire model"

set clock_sinks [trim::sinks]
set memory_clock_pins_core [trim::memory_pins $clock_sinks]
puts [format "clock: after the tree, sinks %.3f to %.3f ns, memory pins from %.3f ns" \
  [trim::earliest $clock_sinks] [trim::latest $clock_sinks] [trim::earliest $memory_clock_pins_core]]

# The taps are not balanced yet, so the first trims aim at insertion alone
set trims [trim::late_side $clock_insertion_aim 10.0 12 120]
puts [format "clock: %d late-side trims for insertion, sinks %.3f to %.3f ns" $trims \
  [trim::earliest $clock_sinks] [trim::latest $clock_sinks]]

proc tap_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && [trim::is_tree_cell $inst]} {
      lappend pins {*}[trim::below $inst]
    } else {
      lappend pins [sta::db_to_sta_pin $iterm]
    }
  }
  return $pins
}

proc memory_read_slack {pins} {
  set worst 1e9
  foreach pin $pins {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set paths [find_timing_paths -from $pin -path_delay max -group_path_count 1]
    if {[llength $paths]} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $worst
}

set added 0
set balance_buffers {}
set clock_latest [trim::latest $clock_sinks]
foreach net $tap_nets {
  set name [$net getName]
  set pins [tap_sinks $net]
  set tap_late($name) [trim::latest $pins]
  set tap_early($name) [trim::earliest $pins]
  for {set round 0} {$round < 8} {incr round} {
    if {$clock_latest - $tap_late($name) < $balance_step} break
    # The trunk buffer is kept as placed, so the new buffer takes its loads
    set driver [driver_of $net]
    lassign [$driver getLocation] x y
    set loads [lmap iterm [sink_terms $net] {sta::db_to_sta_pin $iterm}]
    set buffer [insert_buffer -load_pins $loads -buffer_cell $balance_cell \
      -location [list [to_um $x] [to_um $y]] -buffer_name ${name}_balance -net_name ${name}_balance]
    estimate_clock
    set late [trim::latest $pins]
    if {$late > $clock_latest || [memory_read_slack $pins] < 0.45} {
      remove_buffers [list $buffer]
      estimate_clock
      break
    }
    lappend balance_buffers [get_full_name $buffer]
    set tap_late($name) $late
    set tap_early($name) [trim::earliest $pins]
    incr added
  }
}
foreach net $tap_nets {
  set name [$net getName]
  puts [format "clock: tap %-24s %5d sinks, %.3f to %.3f ns" $name [llength [tap_sinks $net]] \
    $tap_early($name) $tap_late($name)]
}
foreach buffer $balance_buffers {
  set_dont_touch $buffer
}
puts [format "clock: %d balance buffers, sinks %.3f to %.3f ns" $added \
  [trim::earliest $clock_sinks] [trim::latest $clock_sinks]]

# Then skew from the earliest memory clock pin
set trims [trim::late_side $clock_insertion_aim $clock_skew_aim 12 120]
puts [format "clock: %d late-side trims for skew, sinks %.3f to %.3f ns, memory pins from %.3f ns" $trims \
  [trim::earliest $clock_sinks] [trim::latest $clock_sinks] [trim::earliest $memory_clock_pins_core]]

proc mean_arrival {pins} {
  set sum   0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 100} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

#==============================================================================
# Bus tree delay
#==============================================================================
# In shift mode scan_clk drives all three trees, and sign-off holds the
# registers on port paths to the mean arrival of them all, most of which sit
# on the clk_core tree. The short hclk tree is therefore delayed at its root
# until its registers' mean arrival is within 0.25 ns of the clk_core
# registers'. The AHB port budgets follow the tree, and every path out of
# the hclk domain is a bounded crossing, so the delay costs no slack.
proc clock_pins {clock} {
  return [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock == 1"]
}

set core_mean [mean_arrival [clock_pins clk_core]]
set bus_pins  [clock_pins hclk]
set bus_delay_cells {}
for {set step 0} {$step < 12} {incr step} {
  set bus_mean [mean_arrival $bus_pins]
  set deficit  [expr {$core_mean - $bus_mean}]
  if {$deficit <= 0.25} break
  set cell  [expr {$deficit > 0.6 ? "sg13g2_dlygate4sd3_1" : $balance_cell}]
  set head  [output_net $bus_mux]
  set loads [lmap iterm [sink_terms $head] {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  lassign [$bus_mux getLocation] x y
  lappend bus_delay_cells [get_full_name [insert_buffer -load_pins $loads -buffer_cell $cell \
    -location [list [to_um $x] [to_um $y]] -buffer_name hclk_delay -net_name hclk_delay]]
  estimate_clock
}
foreach cell $bus_delay_cells {
  set_dont_touch $cell
}
puts [format "clock: %d delay cells at the hclk root, mean arrival %.3f ns against %.3f ns of clk_core" \
  [llength $bus_delay_cells] [mean_arrival $bus_pins] $core_mean]

#==============================================================================
# Lane delay cells
#==============================================================================
# Each AFE lane must reach its capture flops within 0.5 ns of the clock's
# own pin-to-CK delay. Delay cells go on each lane behind its port buffer
# until the data delay is within 0.2 ns of the clock's at the slow corner.
# The lane input delays are set to zero here alone, so that arrivals read
# as pin-to-pin delays. The constraints are read again below.
set lanes {afe_data[0] afe_data[1] afe_data[2] afe_frame}
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
set lane_window 0.2

proc lane_net {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      return [output_net $inst]
    }
  }
  return $net
}

proc lane_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops $inst
      } else {
        lappend flops {*}[lane_flops [output_net $inst]]
      }
    }
  }
  return $flops
}

# Arrivals at a falling-edge flop count from the falling edge
proc lane_delays {port} {
  set half  [expr {[get_property [get_clocks afe_clk] period] / 2}]
  set data  0.0
  set clock 0.0
  foreach flop [lane_flops [lane_net $port]] {
    set name [$flop getName]
    set data  [expr {max($data,  [get_property [get_pins $name/D] arrival_max_rise])}]
    set clock [expr {max($clock, fmod([get_property [get_pins $name/CLK] arrival_max_rise], $half))}]
  }
  return [list $data $clock]
}

unset_input_delay -clock afe_clk -clock_fall [get_ports $lanes]
set_input_delay 0.0 -clock afe_clk [get_ports $lanes]
foreach port $lanes {
  set index 0
  set choice 0
  while {$choice < [llength $delay_cells] && $index < 6} {
    lassign [lane_delays $port] data clock
    if {$clock - $data <= $lane_window} break
    set net  [lane_net $port]
    set cell [$db findMaster [lindex $delay_cells $choice]]
    set base [regsub -all {[^A-Za-z0-9]} $port _]
    set driver [lindex [lane_flops $net] 0]
    lassign [$driver getLocation] x y
    set inst [insert_buffer -net [$net getName] -buffer_cell [lindex $delay_cells $choice] \
      -location [list [to_um $x] [to_um $y]] -buffer_name ${base}_lane_delay -net_name ${base}_lane_delay]
    estimate_parasitics -placement
    lassign [lane_delays $port] data clock
    # A cell that overshoots is swapped for the next smaller one
    while {$data - $clock > $lane_window && $choice < [llength $delay_cells] - 1} {
      incr choice
      [sta::sta_to_db_inst $inst] swapMaster [$db findMaster [lindex $delay_cells $choice]]
      estimate_parasitics -placement
      lassign [lane_delays $port] data clock
    }
    set_dont_touch [get_full_name $inst]
    incr index
  }
  lassign [lane_delays $port] data clock
  puts [format "clock: lane %-12s data %.3f ns, clock %.3f ns, %d delay cells" $port $data $clock $index]
}
read_sdc $sdc_func

#==============================================================================
# Constant nets
#==============================================================================
# Placement repair gave some tie cells trees of small inverters that run for
# hundreds of microns, whose slow edges sign-off counts. Each load of such a
# tree gets a tie cell of its own beside it, and the tree is removed.
proc tie_leaves {net parity} {
  set leaves {}
  foreach iterm [sink_terms $net] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      lappend ::tie_tree $inst
      lappend leaves {*}[tie_leaves [output_net $inst] [expr {$parity ^ [string match *inv* $master]}]]
    } else {
      lappend leaves [list $iterm $parity]
    }
  }
  return $leaves
}

set tie_count 0
set tie_removed 0

# The spare cells' ties are dont_touch and stay, since their buffers and
# inverters would read as such a tree.
set ties {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} continue
  if {[[$inst getMaster] getName] in [list [lindex $tie_high 0] [lindex $tie_low 0]]} {
    lappend ties $inst
  }
}
foreach tie $ties {
  set master [[$tie getMaster] getName]
  set ::tie_tree {}
  set net    [output_net $tie]
  set leaves [tie_leaves $net 0]
  if {![llength $::tie_tree]} continue
  set value [expr {$master eq [lindex $tie_high 0]}]
  foreach leaf $leaves {
    lassign $leaf iterm parity
    set cell  [expr {$value ^ $parity ? $tie_high : $tie_low}]
    set inst  [$iterm getInst]
    set new   [odb::dbInst_create $block [$db findMaster [lindex $cell 0]] "tie_[incr tie_count]"]
    set wire  [odb::dbNet_create $block "tie_[set tie_count]_net"]
    [$new findITerm [lindex $cell 1]] connect $wire
    $iterm disconnect
    $iterm connect $wire
    lassign [$inst getLocation] x y
    $new setLocation $x $y
    $new setPlacementStatus PLACED
  }
  foreach inst [concat $::tie_tree [list $tie]] {
    set out [output_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr tie_removed
  }
}
puts "clock: $tie_removed tie and tree cells replaced by $tie_count tie cells"

#==============================================================================
# Timing repair at both corners
#==============================================================================
# Hold into the memories is repaired to 0.1 ns, as their hold times spread
# widely between corners, and to 0.05 ns elsewhere. The extra 0.05 ns stands
# as uncertainty on the memory clock pins during the repair alone.
set hold_margin 0.05
set memory_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "is_clock == 1"]

# Slew and load keep a margin for the routed wires, which sign-off
# extracts at maximum RC
set repair_design_args {}
run_hook repair_options

# scan_en and test_mode are constant in both modes, which hides their trees
# from the timer. The first repairs run with the case analysis lifted, so
# that those trees keep their buffers and sharp edges.
# Constant nets get no wire estimate, so the estimate follows the lift.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 15 {*}$repair_design_args
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
set_clock_uncertainty -hold [expr {0.05 + $hold_margin}] $memory_clock_pins
repair_timing -hold -hold_margin $hold_margin

# Shift mode brings hold paths of its own, between the three trees that
# scan_clk then drives, and into the scan outputs. Both modes are timed
# together for a second hold repair.

# Clock latency of the registers at the slow corner, from the functional
# constraints alone
foreach clock {clk_core afe_clk hclk} {
  set registers [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock == 1"]
  set half  [expr {[get_property [get_clocks $clock] period] / 2}]
  set early 1e9
  set late  -1e9
  foreach pin $registers {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 100} continue
    set arrival [expr {fmod($arrival, $half)}]
    set early [expr {min($early, $arrival)}]
    set late  [expr {max($late, $arrival)}]
  }
  set clock_latency($clock) [format "latency %.3f to %.3f ns" $early $late]
}

load_modes
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin

#==============================================================================
# Port buffers
#==============================================================================
# Repair can fold a port's buffer into the logic behind it. Every switching
# port gets one back, since sign-off wants a buffer at each. scan_en is one
# of them, as it falls and rises around each capture pulse.
proc restore_port_buffers {} {
  set count 0
  foreach term [$::block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getSigType] ne "SIGNAL"} continue
    if {[$term getName] in {clk_core afe_clk hclk scan_clk test_mode}} continue
    set cells {}
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {$master ne "sg13g2_antennanp"} {
        lappend cells $master
      }
    }
    if {[llength $cells] == 1 && [regexp {^sg13g2_(buf|inv)_} [lindex $cells 0]]} continue
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
      -buffer_name port_buffer_[incr count] -net_name port_buffer_[set count]_net
  }
  puts "clock: $count port buffers restored"
}
restore_port_buffers

# Area recovery in the timing repair shrinks the cells of the scan_en and
# test_mode trees, which have no timing of their own. A last repair of slew
# and load sees them with the case analysis lifted in both modes.
foreach mode {shift func} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 15 {*}$repair_design_args
foreach mode {shift func} value {1 0} {
  set_mode $mode
  set_case_analysis $value [get_ports {scan_en test_mode}]
}

global_connect
detailed_placement
check_placement -verbose

#==============================================================================
# Reports
#==============================================================================
estimate_parasitics -placement

set report_dir [file dirname [stage_out]]/reports
set stage_name [file tail [stage_out]]
file mkdir $report_dir

foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 3 > $report_dir/${stage_name}_latency_$corner.rpt
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3                              > $report_dir/${stage_name}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
                                                                   > $report_dir/${stage_name}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage_name}_electrical.rpt

set summary [open $report_dir/${stage_name}_summary.txt w]
foreach clock {clk_core afe_clk hclk scan_clk} {
  set setup_path [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
  set hold_path  [find_timing_paths -path_group $clock -path_delay min -group_path_count 1]
  set setup_slack [expr {[llength $setup_path] ? [format %.3f [get_property [lindex $setup_path 0] slack]] : "none"}]
  set hold_slack  [expr {[llength $hold_path]  ? [format %.3f [get_property [lindex $hold_path 0] slack]]  : "none"}]
  set latency [expr {[info exists clock_latency($clock)] ? $clock_latency($clock) : ""}]
  puts $summary [format "%-10s setup %8s  hold %8s  %s" $clock $setup_slack $hold_slack $latency]
}
puts $summary [format "wns %.3f tns %.3f hold %.3f" [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
puts $summary [format "utilization %.3f" [rsz::utilization]]
close $summary
puts [exec cat $report_dir/${stage_name}_summary.txt]

write_stage
