#------------------------------------------------------------------------------
# spares.tcl
# Spare gate and flop clusters over both logic bands
#------------------------------------------------------------------------------
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc spare_um {value} {
  return [expr {round($value * $::dbu)}]
}

#==============================================================================
# Band extents
#==============================================================================
# Band B1 lies between rows C1 and N, band B2 between rows S and C2. Each
# loses the pin-side halos of the rows around it.
set core        [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

set row_n_foot  $core_top
set row_c1_top  $core_bottom
set row_c2_foot $core_top
set row_s_top   $core_bottom
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box  [$inst getBBox]
  set low  [expr {[$box yMin] / double($dbu)}]
  set high [expr {[$box yMax] / double($dbu)}]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
set bands [list \
  B2 [expr {$row_s_top + $pin_side_halo}]  [expr {$row_c2_foot - $pin_side_halo}] \
  B1 [expr {$row_c1_top + $pin_side_halo}] [expr {$row_n_foot - $pin_side_halo}]]

set obstacles $macro_boxes
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

#==============================================================================
# Cluster points
#==============================================================================
# An even grid of about the spare pitch, from south-west to north-east, with
# whole columns across the core and whole rows in each band. The clock trunk
# runs along the middle of each band with its buffers at the eighths of the
# core width, several of them on grid points, so the rows are shifted by a
# quarter of their spacing off that line.
set core_width [expr {$core_right - $core_left}]
set columns    [expr {max(1, round($core_width / $spare_pitch))}]
set points {}
foreach {band low high} $bands {
  set rows [expr {max(1, round(($high - $low) / $spare_pitch))}]
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$low + ($high - $low) * ($row + 0.75) / $rows}]
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list $band [expr {$core_left + $core_width * ($column + 0.5) / $columns}] $y]
    }
  }
}

#==============================================================================
# Cells of a cluster
#==============================================================================
# Inputs are tied low and the flop's reset high. One tie cell serves at most
# eight pins, the library's fanout limit. The flop is clocked by clk_core
# behind its root multiplexer, so the tree builder gives it a branch like any
# register.
set tie_fanout 8
set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set clock_net ""
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  if {![$iterm isInputSignal]} continue
  foreach pin [[$iterm getInst] getITerms] {
    if {[$pin isOutputSignal]} {
      set clock_net [$pin getNet]
    }
  }
}
if {$clock_net eq "" || $clock_net eq "NULL"} {
  error "spares: clk_core reaches no root multiplexer"
}

proc add_ties {name cell pins} {
  lassign $cell master_name port
  set master [$::db findMaster $master_name]
  set ties {}
  for {set first 0} {$first < [llength $pins]} {incr first $::tie_fanout} {
    set tie [odb::dbInst_create $::block $master ${name}_[llength $ties]]
    set net [odb::dbNet_create $::block ${name}_[llength $ties]_net]
    [$tie findITerm $port] connect $net
    foreach pin [lrange $pins $first [expr {$first + $::tie_fanout - 1}]] {
      $pin connect $net
    }
    $net setDoNotTouch 1
    $tie setDoNotTouch 1
    lappend ties $tie
  }
  return $ties
}

# Cells in four rows centred on the point, each about a quarter of their
# total width
proc place_cluster {cells x y} {
  set total 0
  foreach inst $cells {
    incr total [[$inst getMaster] getWidth]
  }
  set width  [expr {int(ceil($total / 4.0 / $::site_width)) * $::site_width}]
  set left   [expr {[spare_um $x] - $width / 2}]
  set left   [expr {$left - $left % $::site_width}]
  set origin [spare_um $::core_bottom]
  set bottom [expr {$origin + ([spare_um $y] - 2 * $::row_height - $origin) / $::row_height * $::row_height}]
  set cell_x $left
  set cell_y $bottom
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {$cell_x > $left && $cell_x + $cell_width > $left + $width} {
      set cell_x $left
      incr cell_y $::row_height
    }
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus PLACED
    incr cell_x $cell_width
  }
}

# Room for a cluster, with a row and the widest cell to spare
proc cluster_clear {x y} {
  set total 0
  set widest 0
  foreach {kind master_name count} $::spare_cluster {
    set width [[$::db findMaster $master_name] getWidth]
    incr total [expr {$width * $count}]
    set widest [expr {max($widest, $width)}]
  }
  set half_width  [expr {$total / 8 + $widest}]
  set half_height [expr {3 * $::row_height}]
  set x0 [expr {[spare_um $x] - $half_width}]
  set x1 [expr {[spare_um $x] + $half_width}]
  set y0 [expr {[spare_um $y] - $half_height}]
  set y1 [expr {[spare_um $y] + $half_height}]
  foreach box $::obstacles {
    lassign $box ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      return 0
    }
  }
  return 1
}

#==============================================================================
# Clusters
#==============================================================================
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr placed
  }
}

set cluster     0
set band_clusters [dict create]
set spare_count 0
set flop_count  0
set tie_count   0
set spare_area  0.0
set skipped     {}
foreach point $points {
  lassign $point band x y
  if {![cluster_clear $x $y]} {
    lappend skipped [format "(%.0f, %.0f)" $x $y]
    continue
  }

  set label  [format "%s_%02d" $spare_prefix $cluster]
  set spares {}
  set gates  {}
  set low    {}
  set high   {}
  foreach {kind master_name count} $spare_cluster {
    set master [$db findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${label}_${kind}_$index]
      set clocked 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK"} {
          $iterm connect $clock_net
          set clocked 1
        } elseif {$pin eq "RESET_B"} {
          lappend high $iterm
        } else {
          lappend low $iterm
        }
      }
      if {$clocked} {
        incr flop_count
      } else {
        lappend gates $inst
      }
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      lappend spares $inst
    }
  }
  set ties [concat [add_ties ${label}_tie_low $tie_low $low] [add_ties ${label}_tie_high $tie_high $high]]

  # A dont_touch cell takes no new connection, so the gates are marked only
  # once wired. The flop stays unmarked, since a marked flop stops the tree
  # builder.
  foreach inst $gates {
    $inst setDoNotTouch 1
  }
  place_cluster [concat $spares $ties] $x $y

  incr spare_count [llength $spares]
  incr tie_count [llength $ties]
  incr cluster
  dict incr band_clusters $band
}

puts [format "spares: %d clusters (%s), %d spare cells (%d flops) of %.0f um2, %.2f%% of %d cells, and %d tie cells" \
  $cluster [join [lmap {band count} $band_clusters {format "%d in band %s" $count $band}] ", "] \
  $spare_count $flop_count $spare_area [expr {100.0 * $spare_count / $placed}] $placed $tie_count]
if {[llength $skipped]} {
  puts "spares: no room at [join $skipped {, }]"
}
