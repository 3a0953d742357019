#------------------------------------------------------------------------------
# scan_hold.tcl
# Hold slack of the scan connections into and out of the used spare flops
#------------------------------------------------------------------------------
# A metal-only change that puts a spare flop on a scan chain makes two new
# scan connections: from the chain flop before it to its SCD pin, and from
# its Q to the SCD pin of the chain flop after it. Both are timed for hold
# in the mode of REPORT_SDC at REPORT_CORNER, on the layout and extraction
# that load_corner.tcl reads, and must have at least SCAN_HOLD_TARGET ns
# (0.030 by default, the sign-off hold bar). A used spare flop without a
# path to judge, or a list without a flop, fails the check.
source scripts/load_corner.tcl

set block [ord::get_db_block]
set mode  [regsub {^plrx_} [file rootname [file tail $sdc]] ""]
set target 0.030
if {[info exists ::env(SCAN_HOLD_TARGET)] && $::env(SCAN_HOLD_TARGET) ne ""} {
  set target $::env(SCAN_HOLD_TARGET)
}

#==============================================================================
# Used spare flops and the scan inputs that they feed
#==============================================================================
set list_name [required_file [required_env SCAN_USED_SPARES]]
set flops {}
set list_file [open $list_name]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  set inst [$block findInst [lindex $line 0]]
  if {$inst eq "NULL"} {
    error "used spare [lindex $line 0] of $list_name is not in $layout"
  }
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
close $list_file
if {![llength $flops]} {
  error "$list_name names no used spare scan flop"
}

# Scan inputs: the flop's own SCD pin and every SCD pin on its Q net
set endpoints {}
foreach flop $flops {
  lappend endpoints [$flop getName]/SCD
  set q_net [[$flop findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    error "used spare flop [$flop getName] drives no net"
  }
  set next 0
  foreach iterm [$q_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend endpoints [[$iterm getInst] getName]/SCD
      incr next
    }
  }
  if {!$next} {
    error "used spare flop [$flop getName] drives no scan input"
  }
}

#==============================================================================
# Hold slack
#==============================================================================
set lines {}
set failures 0
foreach endpoint $endpoints {
  set paths [find_timing_paths -path_delay min -to [get_pins $endpoint] -group_path_count 1]
  if {![llength $paths]} {
    error "no hold path to $endpoint in $mode at $corner"
  }
  set path  [lindex $paths 0]
  set slack [get_property $path slack]
  set from  [get_full_name [get_property $path startpoint]]
  set verdict [expr {$slack >= $target ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  set line [format "%s hold:%s:%s:%s %.3f ns from %s, at least %.3f" \
    $verdict $mode $corner $endpoint $slack $from $target]
  puts $line
  lappend lines $line
}

set text "$corner, $mode\n[string repeat - [string length "$corner, $mode"]]\n\n"
append text "Parasitics: $parasitics\n\n"
foreach line $lines {
  append text "- $line\n"
}
append text "\n"
write_report_part scan_hold_$mode "Hold of the new scan connections, $mode" $text

if {$failures} {
  puts "scan_hold: $failures failures at $corner in $mode"
  exit 1
}
puts "scan_hold: [llength $endpoints] scan connections pass at $corner in $mode"
