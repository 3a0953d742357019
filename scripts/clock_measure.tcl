#------------------------------------------------------------------------------
# clock_measure.tcl
# clk_core sink arrivals by tap and kind, hold endpoints and memory paths
#------------------------------------------------------------------------------
# One corner a session, as the other reports. The parasitics are the
# extracted ones of REPORT_SPEF_DIR, or estimated from placement, or from
# global routes with REPORT_GLOBAL_ROUTE=1. Tables go to REPORT_DIR as
# tab-separated files named after REPORT_TAG:
#   TAG_sinks.tsv    every clk_core register and memory clock pin: kind, tap,
#                    levels below the tap, arrival at the pin, at the tap and
#                    at the leaf driver
#   TAG_hold.tsv     worst hold endpoints of the constraints read
#   TAG_memory.tsv   each memory's worst read path and input paths
#   TAG_cells.txt    cells of the clk_core network, for the power groups
source scripts/load_corner.tcl

set tag [required_env REPORT_TAG]
set out_dir $::env(REPORT_DIR)
file mkdir $out_dir
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

if {[info exists ::env(REPORT_THREADS)] && $::env(REPORT_THREADS) ne ""} {
  set_thread_count $::env(REPORT_THREADS)
}

#==============================================================================
# Global-route estimate
#==============================================================================
# The layers and adjustments of the route stage; the trunk's rule is kept in
# the database.
if {[info exists ::env(REPORT_GLOBAL_ROUTE)] && $::env(REPORT_GLOBAL_ROUTE) eq "1"} {
  if {[info exists ::env(REPORT_SPEF_DIR)] && $::env(REPORT_SPEF_DIR) ne ""} {
    error "REPORT_GLOBAL_ROUTE and REPORT_SPEF_DIR exclude each other"
  }
  # A routed layout keeps its wires, which the global router would take as
  # done: they are removed in this session, which writes no layout.
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set_routing_layers -signal Metal1-Metal5
  set_global_routing_layer_adjustment Metal1 0.8
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  global_route -allow_congestion
  estimate_parasitics -global_routing
  puts "parasitics:  estimated from global routes"
}

#==============================================================================
# Sinks of clk_core
#==============================================================================
sta::worst_slack -max

proc late_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return {}
  }
  set source [$path start_path]
  if {[get_full_name [$source pin]] ne "clk_core"} {
    return {}
  }
  return [expr {([$path arrival] - [$source arrival]) * 1e9}]
}

proc pin_late {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    return {}
  }
  return [late_arrival $pins]
}

proc output_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A clock gate passes its CLK pin, a buffer or inverter its A pin
proc input_clock_term {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Walks from a sink's clock net up to the trunk. Returns the tap buffer, the
# levels below it, the balance buffers passed, the clock gate if any and the
# leaf driver.
proc trace_up {iterm} {
  set levels 0
  set balance 0
  set gate ""
  set leaf ""
  set net [$iterm getNet]
  for {set step 0} {$step < 40} {incr step} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return [list "" $levels $balance $gate $leaf]
    }
    set name [$driver getName]
    set master [[$driver getMaster] getName]
    if {$leaf eq ""} {
      set leaf $name
    }
    if {[string match ctrunk_* $name] && ![string match *_balance* $name]} {
      return [list $name $levels $balance $gate $leaf]
    }
    if {[string match *_balance* $name]} {
      incr balance
    } else {
      incr levels
    }
    if {[regexp {gcp} $master]} {
      set gate $name
    }
    set input [input_clock_term $driver]
    if {$input eq "NULL"} {
      return [list "" $levels $balance $gate $leaf]
    }
    set net [$input getNet]
  }
  return [list "" $levels $balance $gate $leaf]
}

# The timer lists the memories' clock pins among the registers' too
set sinks {}
set seen [dict create]
foreach pin [all_registers -clock clk_core -clock_pins] {
  lappend sinks $pin
  dict set seen [get_full_name $pin] 1
}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[dict exists $seen [get_full_name $pin]]} continue
    if {[get_property [$pin liberty_port] is_register_clock] && [late_arrival $pin] ne ""} {
      lappend sinks $pin
    }
  }
}

set clock_cells [dict create]
set file [open $out_dir/${tag}_sinks.tsv w]
puts $file "pin\tkind\ttap\tlevels\tbalance\tgate\tleaf\tarrival\ttap_arrival\tleaf_arrival\tx\ty"
set missing 0
foreach pin $sinks {
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set arrival [late_arrival $pin]
  if {$arrival eq ""} {
    incr missing
    continue
  }
  lassign [trace_up $iterm] tap levels balance gate leaf
  if {$tap eq ""} {
    error "no trunk tap above $name"
  }
  if {[[$inst getMaster] isBlock]} {
    set kind memory
  } elseif {$gate ne ""} {
    set kind gated
  } else {
    set kind free
  }
  set tap_arrival  [pin_late $tap/X]
  set leaf_arrival [pin_late "$leaf/[[[output_term [$block findInst $leaf]] getMTerm] getName]"]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  puts $file [format "%s\t%s\t%s\t%d\t%d\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.1f\t%.1f" $name $kind $tap $levels \
    $balance [expr {$gate eq "" ? "-" : $gate}] $leaf $arrival $tap_arrival $leaf_arrival \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $file
if {$missing} {
  error "$missing clk_core sinks without an arrival"
}
puts "measure: [llength $sinks] clk_core sinks written"

# Cells of the clk_core network: every buffer, gate and multiplexer on the
# way from the port to the sinks
proc collect_tree {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp|mux2|dlygate)} [$master getName]]} {
      set name [$inst getName]
      if {[dict exists $::clock_cells $name]} continue
      dict set ::clock_cells $name [$master getName]
      set out [output_term $inst]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        collect_tree [$out getNet]
      }
    }
  }
}
collect_tree [[$block findBTerm clk_core] getNet]
set file [open $out_dir/${tag}_cells.txt w]
dict for {name master} $clock_cells {
  puts $file "$name $master"
}
close $file
puts "measure: [dict size $clock_cells] clk_core network cells"

#==============================================================================
# Hold endpoints
#==============================================================================
set count 40
if {[info exists ::env(REPORT_HOLD_COUNT)] && $::env(REPORT_HOLD_COUNT) ne ""} {
  set count $::env(REPORT_HOLD_COUNT)
}
set file [open $out_dir/${tag}_hold.tsv w]
puts $file "endpoint\tstartpoint\tslack"
foreach path [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  puts $file [format "%s\t%s\t%.4f" [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]] [get_property $path slack]]
}
close $file

#==============================================================================
# Memory paths
#==============================================================================
# The read path starts at the memory's clock pin; the input paths end at its
# data, address and control pins.
set file [open $out_dir/${tag}_memory.tsv w]
puts $file "pin\tread_setup\tread_end\tinput_setup\tinput_setup_pin\tinput_hold\tinput_hold_pin"
proc worst_path {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $paths]} {
    return [list - -]
  }
  set path [lindex $paths 0]
  return [list [format %.4f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}
# Each clock pin is asked alone: a list of them crashed the timer
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set clocks {}
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property [$pin liberty_port] is_register_clock]} {
      lappend clocks $pin
    } else {
      lappend inputs $pin
    }
  }
  set setup [worst_path -to $inputs -path_delay max]
  set hold  [worst_path -to $inputs -path_delay min]
  foreach clock $clocks {
    if {[late_arrival $clock] eq ""} continue
    puts $file [join [concat [list [get_full_name $clock]] [worst_path -from $clock -path_delay max] $setup $hold] \t]
  }
}
close $file
puts "measure: done"
