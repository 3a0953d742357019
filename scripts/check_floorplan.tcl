#------------------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan, pin, layer and scan targets of plrx
#------------------------------------------------------------------------------
source flow/setup.tcl
source flow/scan.tcl

foreach lef $lef_files {
  read_lef $lef
}
set def_file $::env(CHECK_DEF)
set stage    $::env(CHECK_STAGE)
if {$stage ni {floorplan placed}} {
  error "check: the stage must be floorplan or placed, not $stage"
}
read_def $def_file
puts "check: $def_file at the $stage stage"

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set tech  [[ord::get_db] getTech]
set failures 0

proc judge {ok item text} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
  if {!$ok} {
    incr ::failures
  }
}

proc skip {item text} {
  puts [format "%-4s %-22s %s" SKIP $item $text]
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  set slack 0.01
  return [expr {$ox0 <= $ix0 + $slack && $oy0 <= $iy0 + $slack && $ox1 >= $ix1 - $slack && $oy1 >= $iy1 - $slack}]
}

#==============================================================================
# Flow settings
#==============================================================================
judge [expr {$utilization == 0.56}]       settings:utilization "starting utilization $utilization"
judge [expr {$pin_side_halo >= 40.0}]     settings:halo "pin-side halo $pin_side_halo um"
judge [expr {$macro_spacing >= 20.0}]     settings:spacing "macro spacing $macro_spacing um"
judge [expr {$east_channel >= 130.0}]     settings:channel "east channel at least $east_channel um"
judge [expr {$signal_layers eq "Metal1-Metal5"}] settings:layers "signal layers $signal_layers"

#==============================================================================
# Outline and utilization
#==============================================================================
set core [box_um [$block getCoreArea]]
set die  [box_um [$block getDieArea]]
lassign $core core_left core_bottom core_right core_top
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set ratio [expr {$core_width / $core_height}]
judge [expr {abs($ratio - 1.4) <= 0.05}] outline:aspect [format "core %.2f x %.2f um, ratio %.3f" $core_width $core_height $ratio]

# Outline fixed at RTL freeze, to the database unit
proc same_box {box frozen} {
  foreach value $box target $frozen {
    if {round($value * $::dbu) != round($target * $::dbu)} {
      return 0
    }
  }
  return 1
}
set frozen_die  {0.0 0.0 2501.76 1795.50}
set frozen_core {10.08 11.34 2491.68 1784.16}
judge [same_box $die $frozen_die]   outline:die  "die $die um, frozen at $frozen_die"
judge [same_box $core $frozen_core] outline:core "core $core um, frozen at $frozen_core"

set cell_area  0.0
set cell_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core_area  [expr {$core_width * $core_height}]
set used       [expr {($cell_area + $macro_area) / $core_area}]
set used_text  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * $used}] $cell_area $macro_area $core_area]
if {$stage eq "floorplan"} {
  if {$cell_count == 0} {
    judge 0 utilization:start "no standard cells in the layout, so the starting utilization cannot be judged"
  } else {
    judge [expr {abs($used - $utilization) <= 0.01}] utilization:start $used_text
  }
} else {
  skip utilization:start "judged on the floorplan; placed with repair cells at $used_text"
}

#==============================================================================
# Macros
#==============================================================================
# Row, orientation and west-to-east order of each memory
set plan {
  N  R0 {channel_ram0 fft_ram1 fft_ram2}
  C1 MX {channel_ram1 channel_ram2 fft_ram0}
  C2 R0 {deinterleave_ram0 deinterleave_ram1}
  S  MX {deinterleave_ram2 survivor_ram}
}

set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}
judge [expr {[llength $blocks] == 10}] macros:count "[llength $blocks] macros"

foreach {row orient names} $plan {
  foreach name $names {
    set found {}
    foreach inst $blocks {
      if {[regexp "(^|\[/.\])${name}(\[/.\]|\$)" [$inst getName]]} {
        lappend found $inst
      }
    }
    judge [expr {[llength $found] == 1}] macros:$name "[llength $found] instance found"
    if {[llength $found] != 1} continue
    set inst [lindex $found 0]
    set macro($name) $inst
    set macro_box($name) [box_um [$inst getBBox]]
    set macro_row($name) $row
    judge [expr {[$inst getOrient] eq $orient}] orient:$name "[$inst getOrient] in row $row, planned $orient"
  }
}

# Pin edge from the pin shapes themselves, and the halo in front of it
foreach name [array names macro] {
  set inst $macro($name)
  lassign $macro_box($name) x0 y0 x1 y1
  set pin_low  0
  set pin_high 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    if {abs($py0 - $y0) < 1.0} { incr pin_low }
    if {abs($py1 - $y1) < 1.0} { incr pin_high }
  }
  if {$pin_low && !$pin_high} {
    set halo [list $x0 [expr {$y0 - $pin_side_halo}] $x1 $y0]
    set facing south
  } elseif {$pin_high && !$pin_low} {
    set halo [list $x0 $y1 $x1 [expr {$y1 + $pin_side_halo}]]
    set facing north
  } else {
    judge 0 pins:$name "signal pins on both or neither long edge"
    continue
  }
  set clear [covers $core $halo]
  foreach other [array names macro] {
    if {$other ne $name && [overlaps $halo $macro_box($other)]} {
      set clear 0
    }
  }
  judge $clear facing:$name "pins face $facing, [expr {$clear ? "with" : "without"}] $pin_side_halo um of core clear in front"
  set halo_box($name) $halo
}

# Hard blockages over every halo, and no cell inside one
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  set box [box_um [$blockage getBBox]]
  if {[$blockage isSoft]} {
    lappend soft $box
  } else {
    lappend hard $box
  }
}
foreach name [array names halo_box] {
  set held 0
  foreach box $hard {
    if {[covers $box $halo_box($name)]} {
      set held 1
    }
  }
  judge $held halo:$name "hard placement blockage over the pin-side halo"
}
if {$stage eq "placed"} {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [box_um [$inst getBBox]]
    foreach name [array names halo_box] {
      if {[overlaps $box $halo_box($name)]} {
        incr intruders
        break
      }
    }
  }
  judge [expr {$intruders == 0}] halo:cells "$intruders cells inside pin-side halos"
}

# Spacing inside rows, with a soft blockage in each gap
foreach {row orient names} $plan {
  for {set index 1} {$index < [llength $names]} {incr index} {
    set west [lindex $names [expr {$index - 1}]]
    set east [lindex $names $index]
    if {![info exists macro($west)] || ![info exists macro($east)]} continue
    set gap [expr {[lindex $macro_box($east) 0] - [lindex $macro_box($west) 2]}]
    judge [expr {$gap >= $macro_spacing - 0.01}] spacing:$west [format "%.2f um to %s" $gap $east]
    set gap_box [list [lindex $macro_box($west) 2] [expr {max([lindex $macro_box($west) 1], [lindex $macro_box($east) 1])}] \
                      [lindex $macro_box($east) 0] [expr {min([lindex $macro_box($west) 3], [lindex $macro_box($east) 3])}]]
    set held 0
    foreach box $soft {
      if {[covers $box $gap_box]} {
        set held 1
      }
    }
    # Row S leaves a wide gap for the test pins, which is logic area
    if {$row ne "S"} {
      judge $held gap:$west "soft blockage in the gap to $east"
    }
  }
}

# Rows against the edges, C1 and C2 back to back, and the east channel
set edge_ok 1
foreach name {channel_ram0 fft_ram1 fft_ram2} {
  if {[info exists macro_box($name)] && abs([lindex $macro_box($name) 3] - $core_top) > 0.01} { set edge_ok 0 }
}
foreach name {deinterleave_ram2 survivor_ram} {
  if {[info exists macro_box($name)] && abs([lindex $macro_box($name) 1] - $core_bottom) > 0.01} { set edge_ok 0 }
}
judge $edge_ok rows:edges "row N on the north core edge, row S on the south core edge"

# Rows C1 and C2 each keep one back line, back_gap of the flow apart
proc row_line {names side} {
  set line ""
  foreach name $names {
    if {![info exists ::macro_box($name)]} { return "" }
    set edge [lindex $::macro_box($name) $side]
    if {$line eq ""} { set line $edge }
    if {abs($edge - $line) > 0.01} { return "" }
  }
  return $line
}

set back_line [row_line {channel_ram1 channel_ram2 fft_ram0} 1]
set c2_line   [row_line {deinterleave_ram0 deinterleave_ram1} 3]
if {$back_line eq "" || $c2_line eq ""} {
  judge 0 rows:back_gap "rows C1 and C2 have no common back line each"
} else {
  set gap [expr {$back_line - $c2_line}]
  judge [expr {abs($gap - $back_gap) <= 0.01}] rows:back_gap \
    [format "rows C1 and C2 stand %.2f um apart, set %.2f um" $gap $back_gap]

  # No cell row in the gap over the width of row C2
  set gap_box [list [lindex $macro_box(deinterleave_ram0) 0] $c2_line [lindex $macro_box(deinterleave_ram1) 2] $back_line]
  set gap_rows 0
  foreach row [$block getRows] {
    if {[overlaps [box_um [$row getBBox]] $gap_box]} { incr gap_rows }
  }
  judge [expr {$gap_rows == 0}] rows:gap_clear "$gap_rows cell rows between rows C1 and C2"
}

set c1_east 0.0
foreach name {channel_ram1 channel_ram2 fft_ram0} {
  if {[info exists macro_box($name)]} { set c1_east [expr {max($c1_east, [lindex $macro_box($name) 2])}] }
}
set channel [expr {$core_right - $c1_east}]
judge [expr {$channel >= $east_channel}] rows:east_channel [format "%.1f um east of row C1" $channel]

set overlap 0
set names [array names macro_box]
foreach a $names {
  foreach b $names {
    if {$a < $b && [overlaps $macro_box($a) $macro_box($b)]} { incr overlap }
  }
}
judge [expr {$overlap == 0}] macros:overlap "$overlap overlapping pairs"

#==============================================================================
# Pins
#==============================================================================
proc pin_side {bterm} {
  lassign $::die dx0 dy0 dx1 dy1
  lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
  if {abs($x0 - $dx0) < 0.01} { return west }
  if {abs($x1 - $dx1) < 0.01} { return east }
  if {abs($y0 - $dy0) < 0.01} { return south }
  if {abs($y1 - $dy1) < 0.01} { return north }
  return inside
}

proc port_group {name} {
  switch -glob -- $name {
    afe_*                                      { return west }
    hclk - hresetn - hsel - haddr* - htrans* -
    hwrite - hsize* - hwdata* - hready -
    hreadyout - hrdata* - hresp - irq          { return north }
    dec_*                                      { return east }
    clk_core - rst_core_n - scan_clk           { return east }
    test_mode - scan_en - scan_in* - scan_out* { return south }
  }
  return unknown
}

# Narrower windows from the port table
proc port_window {name} {
  global macro_box core_top back_line c2_line
  switch -glob -- $name {
    afe_* {
      return [list y [lindex $macro_box(fft_ram0) 3] [lindex $macro_box(fft_ram1) 1] "band B1"]
    }
    clk_core - rst_core_n - scan_clk {
      return [list y $back_line [lindex $macro_box(fft_ram0) 3] "mouth of the east channel"]
    }
    dec_* {
      return [list y [lindex $macro_box(survivor_ram) 3] $c2_line "band B2 and row C2"]
    }
    test_mode - scan_en - scan_in* - scan_out* {
      return [list x [lindex $macro_box(deinterleave_ram2) 2] [lindex $macro_box(survivor_ram) 0] "gap of row S"]
    }
    default {
      return [list x [lindex $macro_box(fft_ram2) 2] [lindex $::core 2] "opening of row N"]
    }
  }
}

set top_level [[$tech findLayer Metal5] getRoutingLevel]
set side_faults {}
set window_faults {}
set layer_faults {}
set have_windows [expr {[array size macro_box] == 10 && $back_line ne "" && $c2_line ne ""}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side [pin_side $bterm]
  if {$side ne [port_group $name]} {
    lappend side_faults "$name ($side)"
  } elseif {$have_windows} {
    lassign [port_window $name] axis low high where
    lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
    set at [expr {$axis eq "x" ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
    if {$at < $low || $at > $high} {
      lappend window_faults "$name (not in the $where)"
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level == 0 || $level > $top_level} {
        lappend layer_faults "$name ([[$box getTechLayer] getName])"
      }
    }
  }
}
judge [expr {[llength $side_faults] == 0}] pins:sides "[llength $side_faults] ports off their edge [lrange $side_faults 0 7]"
if {$have_windows} {
  judge [expr {[llength $window_faults] == 0}] pins:windows "[llength $window_faults] ports outside their window [lrange $window_faults 0 7]"
} else {
  judge 0 pins:windows "macros missing or rows C1 and C2 uneven, so the pin windows cannot be judged"
}
judge [expr {[llength $layer_faults] == 0}] pins:layers "[llength $layer_faults] signal pins above Metal5 [lrange $layer_faults 0 7]"

# AFE capture flops within reach of their lane pins, through port buffers
proc lane_flops {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?df} $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[lane_flops [$out getNet]]
        }
      }
    }
  }
  return $found
}

if {$stage eq "placed"} {
  set far {}
  set lane_count 0
  foreach name {afe_data[0] afe_data[1] afe_data[2] afe_frame} {
    set bterm [$block findBTerm $name]
    lassign [box_um [$bterm getBBox]] px0 py0 px1 py1
    foreach flop [lane_flops [$bterm getNet]] {
      incr lane_count
      lassign [box_um [$flop getBBox]] fx0 fy0 fx1 fy1
      set distance [expr {abs(($fx0 + $fx1 - $px0 - $px1) / 2) + abs(($fy0 + $fy1 - $py0 - $py1) / 2)}]
      if {$distance > $capture_reach} {
        lappend far [format "%s %.0f um" [$flop getName] $distance]
      }
    }
  }
  judge [expr {$lane_count == 8 && [llength $far] == 0}] pins:lane_capture \
    "$lane_count lane capture flops, [llength $far] beyond $capture_reach um of their pins [lrange $far 0 3]"
}

#==============================================================================
# Layers
#==============================================================================
set wire_faults 0
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wired
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
      incr wire_faults
    }
  }
}
judge [expr {$wire_faults == 0}] layers:signals "$wire_faults signal wire shapes above Metal5 on $wired routed nets"

set top_metal2 0
set supply_pins 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getName] eq "TopMetal2"} { incr top_metal2 }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} { incr supply_pins }
      }
    }
  }
}
judge [expr {$top_metal2 == 0}] layers:top_metal2 "$top_metal2 supply shapes on TopMetal2"
if {$stage eq "floorplan"} {
  skip layers:supply_pins "the grid is built after the floorplan"
} else {
  judge [expr {$supply_pins > 0}] layers:supply_pins "$supply_pins VDD and VSS pin shapes on TopMetal1"
}

#==============================================================================
# Scan
#==============================================================================
# Spare flops are known by name alone, and are counted apart
set scan_flops 0
set plain_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master_name]} {
    if {[string match ${spare_prefix}_* [$inst getName]]} {
      lappend spare_flops [$inst getName]
    } else {
      incr scan_flops
    }
  } elseif {[string match sg13g2_df* $master_name]} {
    lappend plain_flops [$inst getName]
  }
}
judge [expr {[llength $plain_flops] == 0 && $scan_flops > 0}] scan:flops \
  "$scan_flops scan flops and [llength $spare_flops] spare scan flops, [llength $plain_flops] plain flops [lrange $plain_flops 0 3]"

# Next chain element behind a net, through buffers and inverters
proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {$master eq $::lockup_latch && $pin eq "D"} {
      lappend found [list latch $inst]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[chain_loads [$out getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

proc trace_chain {index} {
  set bterm [$::block findBTerm "scan_in\[$index\]"]
  set net [$bterm getNet]
  set chain {}
  set latches 0
  while {1} {
    if {$net eq "NULL"} { return [list $chain $latches "broken"] }
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      return [list $chain $latches "[llength $loads] chain loads"]
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} {
      return [list $chain $latches [expr {$item eq "scan_out\[$index\]" ? "" : "ends on $item"}]]
    }
    if {$kind eq "latch"} {
      incr latches
    } else {
      lappend chain $item
    }
    set net [[$item findITerm Q] getNet]
  }
}

if {$stage eq "floorplan"} {
  skip scan:chains "chains are stitched after the first global placement"
} else {
  read_sdc $sdc_func
  foreach clock {clk_core afe_clk hclk} {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
      set domain([[sta::sta_to_db_inst $cell] getName]) $clock
    }
  }
  set lengths {}
  set chained 0
  set on_chain [dict create]
  for {set index 0} {$index < 8} {incr index} {
    lassign [trace_chain $index] chain latches fault
    foreach inst $chain {
      dict set on_chain [$inst getName] $index
    }
    set crossings 0
    set previous ""
    foreach inst $chain {
      set clock [expr {[info exists domain([$inst getName])] ? $domain([$inst getName]) : "none"}]
      if {$previous ne "" && $clock ne $previous} { incr crossings }
      set previous $clock
    }
    set text "[llength $chain] flops, $latches lockup latches, $crossings domain changes"
    if {$fault ne ""} { append text ", $fault" }
    judge [expr {$fault eq "" && $crossings <= $latches}] scan:chain$index $text
    lappend lengths [llength $chain]
  }

  set chained_spares {}
  foreach name $spare_flops {
    if {[dict exists $on_chain $name]} {
      lappend chained_spares "$name (chain [dict get $on_chain $name])"
    }
  }
  if {[llength $chained_spares]} {
    judge 0 scan:spares "[llength $chained_spares] spare flops on a chain: [join [lrange $chained_spares 0 3] {, }]"
  } else {
    judge 1 scan:spares "[llength $spare_flops] spare flops off the chains: spare flop, kept off the chains for a later metal-only change"
  }

  set unchained {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match ${spare_prefix}_* $name]} {
      if {[dict exists $on_chain $name]} {
        incr chained
      } else {
        lappend unchained $name
      }
    }
  }
  judge [expr {[llength $unchained] == 0}] scan:coverage \
    "$chained of $scan_flops scan flops on a chain, [llength $unchained] off every chain [join [lrange $unchained 0 3] {, }]"
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  judge [expr {$spread <= 1}] scan:balance "chain lengths $lengths"
}

#==============================================================================
# Verdict
#==============================================================================
if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: all targets met"
