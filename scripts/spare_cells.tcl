#------------------------------------------------------------------------------
# spare_cells.tcl
# Spare cells of a layout, listed for metal-only changes
#------------------------------------------------------------------------------
source flow/setup.tcl

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set layout [required_env SPARE_LAYOUT]
set list   [required_env SPARE_LIST]
set stamp  [required_env SPARE_STAMP]
if {![file readable $layout]} {
  error "cannot read $layout"
}

foreach lef $lef_files {
  read_lef $lef
}
read_def $layout
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

#==============================================================================
# Spares by name
#==============================================================================
set rows {}
set clusters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp "^${spare_prefix}_(\[0-9\]+)_(.*)\$" $name match cluster cell]} continue
  set box [$inst getBBox]
  lappend rows [list $name [[$inst getMaster] getName] \
    [format %.2f [expr {[$box xMin] / double($dbu)}]] [format %.2f [expr {[$box yMin] / double($dbu)}]] $cluster]
  dict set clusters $cluster $cell $inst
}

#==============================================================================
# Every cluster whole
#==============================================================================
# Each cluster must still hold every gate and flop of its kind, unchanged in
# size, placed and with each input on a net.
set faults {}
set gate_count 0
set flop_count 0
set spare_area 0.0
if {[dict size $clusters] == 0} {
  lappend faults "no cell named ${spare_prefix}_* in $layout"
}
dict for {cluster cells} $clusters {
  foreach {kind master_name count} $spare_cluster {
    for {set index 0} {$index < $count} {incr index} {
      set cell ${kind}_$index
      if {![dict exists $cells $cell]} {
        lappend faults "${spare_prefix}_${cluster}_$cell is missing"
        continue
      }
      set inst   [dict get $cells $cell]
      set master [$inst getMaster]
      if {[$master getName] ne $master_name} {
        lappend faults "[$inst getName] is a [$master getName], not a $master_name"
      }
      if {![$inst isPlaced]} {
        lappend faults "[$inst getName] is not placed"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
          lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
        }
      }
      if {$kind eq "flop"} {
        incr flop_count
      } else {
        incr gate_count
      }
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
}

puts [format "spares: %d clusters, %d gates and %d flops of %.0f um2, %d cells listed with their ties" \
  [dict size $clusters] $gate_count $flop_count $spare_area [llength $rows]]
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "FAIL spares: $fault"
  }
  puts "spares: [llength $faults] faults, no list written"
  exit 1
}

#==============================================================================
# List
#==============================================================================
# The spares that a metal-only change used, from the list that its script
# wrote, are marked in the last column
set used {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  set used_file [open $::env(SPARE_USED)]
  foreach line [split [read $used_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} continue
    set name [lindex $line 0]
    if {[$block findInst $name] eq "NULL"} {
      puts "FAIL spares: used spare $name is not in $layout"
      exit 1
    }
    lappend used $name
  }
  close $used_file
}

# Places are the lower left corners of the cells, in um
set out [open $list w]
puts $out "# $stamp"
puts $out "name,cell,x_um,y_um,cluster,used"
foreach row [lsort -index 0 $rows] {
  puts $out [join [concat $row [expr {[lindex $row 0] in $used ? "yes" : "no"}]] ,]
}
close $out
puts "spares: [llength $used] marked as used"
puts "spares: list in $list"
