#------------------------------------------------------------------------------
# layout_picture.tcl
# Picture of a layout from its DEF
#------------------------------------------------------------------------------
source flow/setup.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# The markers are drawn by the viewer, which a session without it lacks
if {![gui::enabled]} {
  error "layout_picture: the spare markers need the viewer (openroad -gui)"
}

#==============================================================================
# Spare clusters
#==============================================================================
# A cluster is some 25 um across, a few pixels here, so each gets a cyan
# marker at the middle of its cells, drawn over the wires.
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}_(\[0-9\]+)_" [$inst getName] match cluster]} continue
  set box [$inst getBBox]
  dict lappend cluster_x $cluster [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  dict lappend cluster_y $cluster [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
if {![info exists cluster_x]} {
  error "layout_picture: no spare cells in $::env(PICTURE_DEF)"
}
dict for {cluster xs} $cluster_x {
  set ys [dict get $cluster_y $cluster]
  set x  [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y  [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  gui::add_label $x $y "\u25a0" center cyan 14 spare_cluster_$cluster
}
puts "layout_picture: [dict size $cluster_x] spare clusters marked"

#==============================================================================
# Picture
#==============================================================================
# Cells and macros without the dense power straps and rails, with a margin
# for the pin marks
set die    [$block getDieArea]
set margin [expr {0.02 * [$die dx]}]
save_image -width 900 \
  -area [list [expr {([$die xMin] - $margin) / $dbu}] [expr {([$die yMin] - $margin) / $dbu}] \
              [expr {([$die xMax] + $margin) / $dbu}] [expr {([$die yMax] + $margin) / $dbu}]] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_OUT)
