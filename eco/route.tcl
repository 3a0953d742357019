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
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held_nets {}
set shapes 0
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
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
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
}
puts "eco: [llength $held_nets] nets held as $shapes special shapes"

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

set markers 0
if {[file exists $eco_dir/route_drc.rpt]} {
  set report [open $eco_dir/route_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $report
}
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
