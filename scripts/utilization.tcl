#------------------------------------------------------------------------------
# utilization.tcl
# Starting or final utilization of a layout
#------------------------------------------------------------------------------
source flow/setup.tcl

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set stage  [required_env REPORT_STAGE]
set layout [required_env REPORT_LAYOUT]
if {$stage ni {start final}} {
  error "the stage must be start or final, not $stage"
}
if {![file readable $layout]} {
  error "cannot read $layout"
}

foreach lef $lef_files {
  read_lef $lef
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}

#==============================================================================
# Areas
#==============================================================================
# Fill and decap cells are spacers and are left out
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set cell_area  0.0
set cell_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
if {$cell_count == 0 || $core_area <= 0.0} {
  error "$layout has no standard cells or no core"
}
set used [expr {($cell_area + $macro_area) / $core_area}]

puts [format "utilization: %s %.2f%% of %s (%d cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $stage [expr {100 * $used}] $layout $cell_count $cell_area $macro_area $core_area]

#==============================================================================
# Target
#==============================================================================
# The final figure is reported only, since the tree, repair and hold buffers
# raise it above the start by design.
if {$stage eq "start"} {
  set target    0.56
  set tolerance 0.01
  set ok [expr {abs($used - $target) <= $tolerance}]
  puts [format "%s utilization:start %.2f%% against %.0f%% +- %.0f" [expr {$ok ? "PASS" : "FAIL"}] \
    [expr {100 * $used}] [expr {100 * $target}] [expr {100 * $tolerance}]]
  if {!$ok} {
    exit 1
  }
}
