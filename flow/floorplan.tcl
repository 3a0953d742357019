#------------------------------------------------------------------------------
# floorplan.tcl
# Outline, macro rows, blockages, pins and scan flops
#------------------------------------------------------------------------------
source flow/setup.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_verilog $::env(FLOW_NETLIST)
link_design $top
read_sdc $sdc_func

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

#==============================================================================
# Scan flops
#==============================================================================
# Swapped first, so that the outline is sized with the cells that are placed
source flow/scan.tcl
swap_scan_flops [get_ports scan_en]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

#==============================================================================
# Macros by master and plan name
#==============================================================================
proc find_macro {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp "(^|\[/.\])${name}(\[/.\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $name"
  }
  return [lindex $found 0]
}

set macro_names {
  fft_ram0 fft_ram1 fft_ram2
  channel_ram0 channel_ram1 channel_ram2
  deinterleave_ram0 deinterleave_ram1 deinterleave_ram2
  survivor_ram
}
set macro_area 0.0
foreach name $macro_names {
  set inst [find_macro $name]
  set macro($name) $inst
  set master [$inst getMaster]
  set width($name)  [expr {[$master getWidth]  / double($dbu)}]
  set height($name) [expr {[$master getHeight] / double($dbu)}]
  set macro_area [expr {$macro_area + $width($name) * $height($name)}]
}

#==============================================================================
# Fixed outline
#==============================================================================
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

initialize_floorplan -site CoreSite -die_area $die_box -core_area $core_box

set row_height  3.78
set core_width  [expr {[lindex $core_box 2] - [lindex $core_box 0]}]
set core_height [expr {[lindex $core_box 3] - [lindex $core_box 1]}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, starting utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set_routing_layers -signal $signal_layers

#==============================================================================
# Macro rows
#==============================================================================
# Rows from north to south: N (pins south), band B1, C1 (pins north) back to
# back with C2 (pins south), band B2, S (pins north). Pins sit on the bottom
# edge of the masters, so R0 faces them south and MX north.
set core        [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

set row_n_height  $height(fft_ram1)
set row_c1_height $height(fft_ram0)
set row_c2_height $height(deinterleave_ram0)
set row_s_height  $height(deinterleave_ram2)

# Cells of a unit carry its instance name first
proc unit_of {inst} {
  return [lindex [split [$inst getName] "./"] 0]
}

proc band_of {unit} {
  foreach {band units} $::band_units {
    if {$unit in $units} {
      return $band
    }
  }
  return ""
}

# The bands are sized so that their units fill them alike. Their free areas
# grow linearly with the height given to B2.
set band_area(B1) 0.0
set band_area(B2) 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set band [band_of [unit_of $inst]]
  if {$band ne ""} {
    set band_area($band) [expr {$band_area($band) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set band_height [expr {$core_height - $row_n_height - $row_c1_height - $row_c2_height - $row_s_height}]
set free_total  [expr {$core_width * $core_height - $macro_area}]
set free_low    [expr {$core_width * ($row_s_height + $row_c2_height)
  - $width(deinterleave_ram0) * $height(deinterleave_ram0) - $width(deinterleave_ram1) * $height(deinterleave_ram1)
  - $width(deinterleave_ram2) * $height(deinterleave_ram2) - $width(survivor_ram) * $height(survivor_ram)}]
set b2_share    [expr {$band_area(B2) / ($band_area(B1) + $band_area(B2))}]
set band_b2     [expr {($free_total * $b2_share - $free_low) / $core_width}]
set band_b2     [expr {round(min(max($band_b2, 0.3 * $band_height), 0.5 * $band_height) / $row_height) * $row_height}]
set back_line   [expr {$core_bottom + $row_s_height + $band_b2 + $row_c2_height}]
puts [format "floorplan: band B2 units hold %.0f%% of the unit area" [expr {100 * $b2_share}]]

proc set_macro {name x y orient} {
  set inst $::macro($name)
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
  set ::macro_x($name) $x
  set ::macro_y($name) $y
}

proc place_row {names y_edge orient align} {
  set x $::core_left
  foreach name $names {
    set y [expr {$align eq "top" ? $y_edge - $::height($name) : $y_edge}]
    set_macro $name $x $y $orient
    set x [expr {$x + $::width($name) + $::macro_spacing}]
  }
}

place_row {channel_ram0 fft_ram1 fft_ram2}          $core_top  R0 top
# Rows C1 and C2 stand back_gap apart. Back to back, the memories' Metal4
# supply pins, which reach their back edges, join the VDD pins of one row to
# the VSS pins of the other. The array n-well columns reach those edges too.
# Sign-off's DRC keeps a memory's n-well where another memory's n-well
# faces it (still at 5.9 um), but not the taps that tie its columns to one
# net. At 2 um every 1.66 um p-well between the columns of both rows broke
# NW.b1, so the rows stand as far apart as the memories within a row, and
# the gap holds no cells.
place_row {channel_ram1 channel_ram2 fft_ram0}      [expr {$back_line + $back_gap}] MX bottom
place_row {deinterleave_ram0 deinterleave_ram1}     $back_line R0 top
place_row {deinterleave_ram2}                       $core_bottom MX bottom

# The survivor memory closes row S at the east edge, and the gap between the
# two memories takes the test pins.
set survivor_x [expr {$core_right - $width(survivor_ram)}]
set_macro survivor_ram $survivor_x $core_bottom MX

set row_n_end   [expr {$macro_x(fft_ram2) + $width(fft_ram2)}]
set row_c1_end  [expr {$macro_x(fft_ram0) + $width(fft_ram0)}]
set opening     [expr {$core_right - $row_n_end}]
set channel     [expr {$core_right - $row_c1_end}]
puts [format "floorplan: AHB opening %.1f um, east channel %.1f um, bands B1 %.1f and B2 %.1f um" \
  $opening $channel [expr {$band_height - $band_b2 - $back_gap}] $band_b2]
if {$channel < $east_channel} {
  error "floorplan: east channel of $channel um is below $east_channel um"
}
if {$opening < $ahb_opening} {
  error "floorplan: opening of $opening um at the east end of row N is below $ahb_opening um"
}

# Rows end 3 um short of every macro. A cell's n-well reaches 0.24 um past
# it, and must stay 1.8 um from a memory's edge n-well, which sign-off sees
# as a net of its own (NW.b1). At 2 um, rounding to the site left 1.79 um.
set row_halo 3.0
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo

# Rows that reach into the gap between rows C1 and C2 start east of row C2
set gap_east [um [expr {$macro_x(deinterleave_ram1) + $width(deinterleave_ram1) + $row_halo}]]
set gap_low  [um $back_line]
set gap_high [um [expr {$back_line + $back_gap}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $gap_low || [$box yMin] >= $gap_high || [$box xMin] >= $gap_east} continue
  set site   [$row getSite]
  set pitch  [$site getWidth]
  set name   [$row getName]
  set orient [$row getOrient]
  set x_end  [$box xMax]
  lassign [$row getOrigin] x_start y_start
  set x_start [expr {$x_start + int(ceil(($gap_east - $x_start) / double($pitch))) * $pitch}]
  odb::dbRow_destroy $row
  if {$x_end - $x_start >= $pitch} {
    odb::dbRow_create $block $name $site $x_start $y_start $orient HORIZONTAL \
      [expr {($x_end - $x_start) / $pitch}] $pitch
  }
}

#==============================================================================
# Halos and channel blockages
#==============================================================================
# Hard blockage on the pin side of every macro
foreach name $macro_names {
  set x0 $macro_x($name)
  set x1 [expr {$x0 + $width($name)}]
  if {[$macro($name) getOrient] eq "R0"} {
    set y1 $macro_y($name)
    set y0 [expr {$y1 - $pin_side_halo}]
  } else {
    set y0 [expr {$macro_y($name) + $height($name)}]
    set y1 [expr {$y0 + $pin_side_halo}]
  }
  odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]
}

# Soft blockages keep logic out of the 20 um gaps inside each row, which
# carry only the north-south wiring between the bands. A gap is narrower
# than the spacing of the TopMetal1 straps, so its rows could lack one
# supply, and they are removed as well.
foreach {west east} {
  channel_ram0 fft_ram1  fft_ram1 fft_ram2
  channel_ram1 channel_ram2  channel_ram2 fft_ram0
  deinterleave_ram0 deinterleave_ram1
} {
  set x0 [expr {$macro_x($west) + $width($west)}]
  set x1 $macro_x($east)
  set y0 [expr {min($macro_y($west), $macro_y($east))}]
  set y1 [expr {max($macro_y($west) + $height($west), $macro_y($east) + $height($east))}]
  set blockage [odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]]
  $blockage setSoft
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [um $x0] && [$box xMax] <= [um $x1] && [$box yMin] >= [um $y0] && [$box yMax] <= [um $y1]} {
      odb::dbRow_destroy $row
    }
  }
}

#==============================================================================
# Unit regions
#==============================================================================
# Each band keeps its own units, so that only their interfaces cross the
# memory rows, through the east channel. Other cells may use the regions too.
proc unit_region {name boxes cells} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts "floorplan: region $name holds [llength $cells] cells"
}

# The lane capture flops are those that the AFE lane pins drive
set lane_flops {}
foreach port {afe_data[0] afe_data[1] afe_data[2] afe_frame} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend lane_flops [$iterm getInst]
    }
  }
}

foreach band {B1 B2} {
  set band_cells($band) {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || $inst in $lane_flops} continue
  set band [band_of [unit_of $inst]]
  if {$band ne ""} {
    lappend band_cells($band) $inst
  }
}

# The placer closes every region to cells of no region, so the channel beside
# row C1, at the mouth where the clock pins enter, is left to the top-level
# cells.
set mouth_top [expr {$back_line + $back_gap + $row_c1_height}]
unit_region band_b1 [list [list $core_left $mouth_top $core_right $core_top] \
  [list $core_left $back_line $row_c1_end $mouth_top]] $band_cells(B1)
unit_region band_b2 [list [list $core_left $core_bottom $core_right $back_line]] $band_cells(B2)

# The lane capture flops sit in a box beside the AFE pins at the middle of
# band B1, so that each is within reach of its pin.
set b1_middle   [expr {($mouth_top + $core_top - $row_n_height) / 2}]
set lane_window 10.0
set box_width   [expr {$capture_reach / 4}]
set box_height  [expr {$capture_reach / 2}]
unit_region capture [list [list $core_left [expr {$b1_middle - $box_height / 2}] \
  [expr {$core_left + $box_width}] [expr {$b1_middle + $box_height / 2}]]] $lane_flops

#==============================================================================
# Pins
#==============================================================================
set band_b2_bottom [expr {$core_bottom + $row_s_height}]

# AFE lanes at the middle of band B1, with the forwarded clock among them
set_io_pin_constraint -group -order \
  -pin_names {afe_rst_n afe_data[0] afe_data[1] afe_clk afe_data[2] afe_frame}
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$b1_middle - $lane_window}] [expr {$b1_middle + $lane_window}]] \
  -pin_names {afe_rst_n afe_data[*] afe_clk afe_frame}

# AHB in the opening at the east end of row N
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$row_n_end + 5}] [expr {$core_right - 5}]] \
  -pin_names {hclk hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hreadyout hrdata[*] hresp irq}

# Core clock and reset at the mouth of the east channel
set channel_middle [expr {$back_line + $row_c1_height / 2}]
set_io_pin_constraint -group -order -pin_names {rst_core_n clk_core scan_clk}
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$channel_middle - 20}] [expr {$channel_middle + 20}]] \
  -pin_names {clk_core rst_core_n scan_clk}

# Decoded stream beside band B2 and row C2
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$band_b2_bottom + 5}] [expr {$back_line - 5}]] \
  -pin_names {dec_data[*] dec_keep[*] dec_phase[*] dec_last dec_error dec_valid dec_ready}

# Test pins in the gap of row S
set gap_west [expr {$macro_x(deinterleave_ram2) + $width(deinterleave_ram2)}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$gap_west + 20}] [expr {$survivor_x - 20}]] \
  -pin_names {test_mode scan_en scan_in[*] scan_out[*]}

place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -min_distance 2 -min_distance_in_tracks

write_stage
