#------------------------------------------------------------------------------
# clock_report.tcl
# Insertion delay and skew per clock at one corner
#------------------------------------------------------------------------------
source scripts/load_corner.tcl

# Limits in ns, none where the specification sets none
set limits {
  clk_core {insertion 3.0 skew 0.6}
  afe_clk  {insertion {} skew 0.5}
  hclk     {insertion {} skew {}}
}
set failures 0

proc judge {ok item text} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
  if {!$ok} {
    incr ::failures
  }
  return [expr {$ok ? "pass" : "FAIL"}]
}

#==============================================================================
# Sinks
#==============================================================================
# Registers and latches by the timer, memory clock pins by their Liberty.
# The memories' BIST clocks are tied off and carry no clock.
set macro_pins {}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property [$pin liberty_port] is_register_clock]} {
      lappend macro_pins $pin
    }
  }
}

# Clock arrivals are searched along with the data
sta::worst_slack -max

# Late arrival of the sink's active rising edge, less the arrival of the
# clock edge that started it at the clock pin
proc insertion {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return {}
  }
  set source [$path start_path]
  if {[get_full_name [$source pin]] ne [get_full_name [get_property $clock sources]]} {
    return {}
  }
  return [expr {([$path arrival] - [$source arrival]) * 1e9}]
}

#==============================================================================
# Insertion and skew
#==============================================================================
set rows {}
foreach clock_name [dict keys $limits] {
  set clock [get_clocks $clock_name]
  set registers [all_registers -clock $clock_name -clock_pins]

  set sinks {}
  set macro_count 0
  foreach pin $registers {
    lappend sinks $pin
  }
  foreach pin $macro_pins {
    if {[insertion $pin $clock] ne ""} {
      lappend sinks $pin
      incr macro_count
    }
  }
  if {[llength $sinks] == 0} {
    error "$clock_name reaches no register or memory clock pin"
  }

  set latest  {}
  set earliest {}
  foreach pin $sinks {
    set delay [insertion $pin $clock]
    if {$delay eq ""} {
      error "no arrival of $clock_name at [get_full_name $pin]"
    }
    if {$latest eq "" || $delay > [lindex $latest 0]} {
      set latest [list $delay [get_full_name $pin]]
    }
    if {$earliest eq "" || $delay < [lindex $earliest 0]} {
      set earliest [list $delay [get_full_name $pin]]
    }
  }
  lassign $latest  maximum latest_pin
  lassign $earliest minimum earliest_pin
  set skew [expr {$maximum - $minimum}]
  set register_count [expr {[llength $sinks] - $macro_count}]
  puts [format "%-8s %5d registers, %2d memory pins, insertion %.3f to %.3f ns, skew %.3f ns" \
    $clock_name $register_count $macro_count $minimum $maximum $skew]
  puts "         latest at $latest_pin, earliest at $earliest_pin"

  set verdict pass
  set insertion_limit [dict get $limits $clock_name insertion]
  set skew_limit      [dict get $limits $clock_name skew]
  if {$insertion_limit ne ""} {
    if {[judge [expr {$maximum <= $insertion_limit}] insertion:$clock_name \
        [format "%.3f ns (limit %.1f)" $maximum $insertion_limit]] eq "FAIL"} {
      set verdict FAIL
    }
  }
  if {$skew_limit ne ""} {
    if {[judge [expr {$skew <= $skew_limit}] skew:$clock_name \
        [format "%.3f ns (limit %.1f)" $skew $skew_limit]] eq "FAIL"} {
      set verdict FAIL
    }
  }
  lappend rows [list $clock_name $register_count $macro_count $minimum $maximum $skew \
    $insertion_limit $skew_limit $verdict $latest_pin $earliest_pin]
}

#==============================================================================
# Table
#==============================================================================
set text "$corner\n[string repeat - [string length $corner]]\n\n"
append text "Layout ``$layout``, parasitics $parasitics. Insertion delay is the late\n"
append text "arrival of the rising edge at each sink, from the clock pin, in ns.\n\n"
append text ".. list-table::\n   :header-rows: 1\n\n"
append text "   * - Clock\n     - Registers\n     - Memory pins\n     - Insertion\n     - Skew\n"
append text "     - Limits\n     - Result\n"
foreach row $rows {
  lassign $row clock_name register_count macro_count minimum maximum skew insertion_limit skew_limit verdict
  set limit_text {}
  if {$insertion_limit ne ""} {
    lappend limit_text "insertion $insertion_limit"
  }
  if {$skew_limit ne ""} {
    lappend limit_text "skew $skew_limit"
  }
  if {$limit_text eq ""} {
    set limit_text none
  }
  append text [format "   * - %s\n     - %d\n     - %d\n     - %.3f to %.3f\n     - %.3f\n     - %s\n     - %s\n" \
    $clock_name $register_count $macro_count $minimum $maximum $skew [join $limit_text ", "] $verdict]
}
append text "\nThe earliest and latest sink of each clock are given below.\n\n"
append text ".. list-table::\n   :header-rows: 1\n\n"
append text "   * - Clock\n     - Latest sink\n     - Earliest sink\n"
foreach row $rows {
  lassign $row clock_name - - - - - - - - latest_pin earliest_pin
  append text "   * - $clock_name\n     - ``$latest_pin``\n     - ``$earliest_pin``\n"
}
append text "\n"

write_report_part clock_report "Clock Insertion and Skew" $text

puts "clocks: $failures failures at $corner"
if {$failures} {
  exit 1
}
