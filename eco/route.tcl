#------------------------------------------------------------------------------
# route.tcl
# Routing of the changed nets around held wiring
#------------------------------------------------------------------------------
# Run on a scratch copy read from the edited DEF. The router moves the wires
# of neighbouring nets, the clock trunk among them, whatever their status, so
# every other net is held here as special wiring, which it cannot move. Only
# the changed nets' wires are taken from this session.
source flow/setup.tcl

set eco_dir $::env(ECO_DIR)
foreach lef $lef_files {
  read_lef $lef
}
read_def $eco_dir/edit.def
set block [ord::get_db_block]

set changed {}
set file [open $eco_dir/changed_nets.txt]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string match #* $line]} continue
  dict set changed $line 1
}
close $file

#==============================================================================
# Held nets
#==============================================================================
# A new wire beside a clock wire adds its coupling to the clock net's load,
# and the clk_core arrivals must stay within 2 ps. Every clock wire on
# Metal2 to Metal5 is therefore kept two tracks clear by a routing
# obstruction, cut back around the pins of the changed nets, whose access
# it would block.
set dbu [$block getDbUnitsPerMicron]
set track [expr {round(2 * 0.48 * $dbu)}]

# A new wire that crosses a clock wire on the layer above or below adds its
# overlap to the clock net's load too. Crossing is barred over clock wires
# of up to 150 um, which a net can pass at an end. The longer ones, the
# trunk among them, can only be crossed.
set crossing_length [expr {round(150.0 * $dbu)}]
# Every pin of a changed net keeps a track of access around it, since the
# whole net is routed again
set access [expr {round(0.48 * $dbu)}]
set changed_pins {}
dict for {name value} $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no changed net $name in the edited layout"
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend changed_pins [list [expr {[$box xMin] - $access}] [expr {[$box yMin] - $access}] \
      [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}]]
  }
}

# A box less the pin areas that it overlaps, as a list of boxes
proc clear_of_pins {box} {
  set pieces [list $box]
  foreach pin $::changed_pins {
    lassign $pin u0 v0 u1 v1
    set kept {}
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {!($x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1)} {
        lappend kept $piece
        continue
      }
      if {$x0 < $u0} { lappend kept [list $x0 $y0 $u0 $y1] }
      if {$u1 < $x1} { lappend kept [list $u1 $y0 $x1 $y1] }
      set mx0 [expr {max($x0, $u0)}]
      set mx1 [expr {min($x1, $u1)}]
      if {$y0 < $v0} { lappend kept [list $mx0 $y0 $mx1 $v0] }
      if {$v1 < $y1} { lappend kept [list $mx0 $v1 $mx1 $y1] }
    }
    set pieces $kept
  }
  return $pieces
}


set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held_nets {}
set shapes 0
set clear_shapes 0
set open_shapes 0
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  set swire [odb::dbSWire_create $net ROUTED]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
    } else {
      set box [$shape getBox]
      set layer [$shape getTechLayer]
      odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      if {$clock && [$layer getName] ne "Metal1"} {
        set x0 [expr {[$box xMin] - $track}]
        set y0 [expr {[$box yMin] - $track}]
        set x1 [expr {[$box xMax] + $track}]
        set y1 [expr {[$box yMax] + $track}]
        set layers [list $layer]
        if {max([$box dx], [$box dy]) <= $crossing_length} {
          foreach cut [list [$layer getLowerLayer] [$layer getUpperLayer]] direction {getLowerLayer getUpperLayer} {
            if {$cut eq "NULL"} continue
            set neighbour [$cut $direction]
            if {$neighbour eq "NULL" || [$neighbour getType] ne "ROUTING"} continue
            if {[$neighbour getRoutingLevel] < 2 || [$neighbour getRoutingLevel] > 5} continue
            lappend layers $neighbour
          }
        }
        set pieces [clear_of_pins [list $x0 $y0 $x1 $y1]]
        if {[llength $pieces] != 1} {
          incr open_shapes
        }
        foreach piece $pieces {
          foreach obstruction_layer $layers {
            odb::dbObstruction_create $block $obstruction_layer {*}$piece
          }
        }
        incr clear_shapes
      }
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
}
puts "eco: [llength $held_nets] nets held as $shapes special shapes, $clear_shapes clock wires kept two tracks clear, $open_shapes of them cut back at a changed net's pin"

#==============================================================================
# Changed nets
#==============================================================================
# The flow's layers and global-route adjustments
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -allow_congestion -congestion_report_file $eco_dir/congestion.rpt
detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1

# Only violations of a changed net count: the obstructions that keep the
# clock wires clear overlap held wires, and neither is written back.
set changed_plain {}
dict for {name value} $changed {
  dict set changed_plain [string map {\\ {}} $name] 1
}
set markers 0
set scratch 0
if {[file exists $eco_dir/route_drc.rpt]} {
  set report [open $eco_dir/route_drc.rpt]
  foreach line [split [read $report] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    set ours 0
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name] && [dict exists $changed_plain [string map {\\ {}} $name]]} {
        set ours 1
      }
    }
    if {$ours} {
      incr markers
    } else {
      incr scratch
    }
  }
  close $report
}
puts "eco: $scratch violations between held wires and obstructions of this session only"
puts "eco: [dict size $changed] changed nets routed, $markers routing violations"
if {$markers} {
  error "eco: the changed nets end with $markers routing violations, listed in $eco_dir/route_drc.rpt"
}

# Only the changed nets are taken from this session. The held nets' special
# copies are dropped before the DEF is written, since some of their patches
# have odd widths that a special path cannot hold.
foreach net $held_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $eco_dir/routed.def
