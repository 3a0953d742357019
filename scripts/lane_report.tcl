#------------------------------------------------------------------------------
# lane_report.tcl
# AFE lane arrivals, slack and matching at one corner
#------------------------------------------------------------------------------
source scripts/load_corner.tcl

set lanes        {afe_data[0] afe_data[1] afe_data[2] afe_frame}
set offset_limit 0.5
set spread_limit 0.3
set failures     0

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

proc judge {ok item text} {
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
  if {!$ok} {
    incr ::failures
  }
  return [expr {$ok ? "pass" : "FAIL"}]
}

#==============================================================================
# Capture flops and their worst paths
#==============================================================================
# Setup takes the late data against the early capture clock, and hold the
# early data against the late clock, so each check gives one pair of
# arrivals. Delays count from the lane pin, after its input delay, and from
# the clock pin, after the clock edge.
foreach lane $lanes {
  foreach check {setup hold} delay {max min} {
    set paths [find_timing_paths -from [get_ports $lane] -path_delay $delay \
      -group_path_count 64 -endpoint_path_count 8]
    foreach path $paths {
      set edge  [expr {[[$path target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
      set flop  [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
      set data  [ns [expr {[$path data_arrival_time] - [[[$path path] start_path] arrival]}]]
      set clock [ns [$path target_clk_delay]]
      set slack [ns [$path slack]]
      set key   $lane,$edge,$check

      if {[info exists capture_flop($lane,$edge)] && $capture_flop($lane,$edge) ne $flop} {
        error "$lane reaches two flops that capture at the $edge edge: $capture_flop($lane,$edge) and $flop"
      }
      set capture_flop($lane,$edge) $flop
      if {![info exists slack_of($key)] || $slack < $slack_of($key)} {
        set slack_of($key) $slack
        set clock_of($key) $clock
      }
      if {![info exists data_of($key)]
          || ($check eq "setup" && $data > $data_of($key))
          || ($check eq "hold"  && $data < $data_of($key))} {
        set data_of($key) $data
      }
    }
  }
  foreach edge {rise fall} {
    foreach check {setup hold} {
      if {![info exists slack_of($lane,$edge,$check)]} {
        error "$lane has no $check path to a flop that captures at the $edge edge"
      }
    }
  }
}

#==============================================================================
# Budgets
#==============================================================================
# Offsets compare the late data with the late clock and the early data with
# the early clock. The spread is taken between lanes at one edge.
set rows {}
foreach lane $lanes {
  foreach edge {rise fall} {
    set late_data   $data_of($lane,$edge,setup)
    set early_data  $data_of($lane,$edge,hold)
    set late_clock  $clock_of($lane,$edge,hold)
    set early_clock $clock_of($lane,$edge,setup)
    set late_offset  [expr {$late_data - $late_clock}]
    set early_offset [expr {$early_data - $early_clock}]
    set offset [expr {abs($late_offset) > abs($early_offset) ? $late_offset : $early_offset}]
    set setup  $slack_of($lane,$edge,setup)
    set hold   $slack_of($lane,$edge,hold)

    set verdict pass
    foreach {ok item text} [list \
      [expr {abs($offset) <= $offset_limit}] offset:$lane:$edge \
        [format "data %.3f/%.3f ns against clock %.3f/%.3f ns, offset %+.3f ns (limit %.1f)" \
          $late_data $early_data $late_clock $early_clock $offset $offset_limit] \
      [expr {$setup >= 0.0}] setup:$lane:$edge [format "slack %.3f ns" $setup] \
      [expr {$hold >= 0.0}]  hold:$lane:$edge  [format "slack %.3f ns" $hold]] {
      if {[judge $ok $item $text] eq "FAIL"} {
        set verdict FAIL
      }
    }
    lappend rows [list $lane $edge $capture_flop($lane,$edge) $late_data $early_data $late_clock $early_clock \
      $offset $setup $hold $verdict]
  }
}

set spread_rows {}
foreach edge {rise fall} {
  foreach check {setup hold} timing {late early} {
    set delays {}
    foreach lane $lanes {
      lappend delays $data_of($lane,$edge,$check)
    }
    set low   [tcl::mathfunc::min {*}$delays]
    set high  [tcl::mathfunc::max {*}$delays]
    set slow_lane [lindex $lanes [lsearch -exact $delays $high]]
    set fast_lane [lindex $lanes [lsearch -exact $delays $low]]
    set spread [expr {$high - $low}]
    set verdict [judge [expr {$spread <= $spread_limit}] spread:$edge:$timing \
      [format "%.3f ns from %s to %s (limit %.1f)" $spread $fast_lane $slow_lane $spread_limit]]
    lappend spread_rows [list $edge $timing $spread $fast_lane $slow_lane $verdict]
  }
}

#==============================================================================
# Table
#==============================================================================
set text "$corner\n[string repeat - [string length $corner]]\n\n"
append text "Layout ``$layout``, parasitics $parasitics. Delays are in ns, each as\n"
append text "late/early, from the lane pin to D and from the afe_clk pin to CK. Each\n"
append text "lane's offset from the clock is held to $offset_limit ns, and the spread\n"
append text "between lanes at one edge to $spread_limit ns.\n\n"
append text ".. list-table::\n   :header-rows: 1\n\n"
foreach heading {Lane Edge "Capture flop" "Data" "Clock" "Offset" "Setup slack" "Hold slack" Result} {
  append text [expr {$heading eq "Lane" ? "   * - " : "     - "}]$heading\n
}
foreach row $rows {
  lassign $row lane edge flop late_data early_data late_clock early_clock offset setup hold verdict
  append text "   * - $lane\n     - $edge\n     - ``$flop``\n"
  append text [format "     - %.3f/%.3f\n     - %.3f/%.3f\n     - %+.3f\n     - %.3f\n     - %.3f\n     - %s\n" \
    $late_data $early_data $late_clock $early_clock $offset $setup $hold $verdict]
}
append text "\nThe spread between lanes at each capture edge is given below.\n\n"
append text ".. list-table::\n   :header-rows: 1\n\n"
append text "   * - Edge\n     - Timing\n     - Spread\n     - Fastest lane\n     - Slowest lane\n     - Result\n"
foreach row $spread_rows {
  lassign $row edge timing spread fast_lane slow_lane verdict
  append text [format "   * - %s\n     - %s\n     - %.3f\n     - %s\n     - %s\n     - %s\n" \
    $edge $timing $spread $fast_lane $slow_lane $verdict]
}
append text "\n"

write_report_part lane_report "AFE Lane Report" $text

puts "lanes: $failures failures at $corner"
if {$failures} {
  exit 1
}
