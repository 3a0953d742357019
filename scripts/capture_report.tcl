#------------------------------------------------------------------------------
# capture_report.tcl
# Tree arrivals and capture-mode slack by class, at one corner
#------------------------------------------------------------------------------
# With the capture constraints in REPORT_SDC, each tree's test-mode arrival
# is judged against the clk_core registers' mean, and capture setup and
# hold slack are recorded by class of path: between and inside the former
# domains, from scan_en, from the AFE lanes, from the other inputs and to
# the outputs. Slack is sign-off's to judge. With the functional constraints
# only the trees' functional arrivals are recorded. A tree, class or
# section that cannot be found fails the report.
set started [clock seconds]
proc stamp {what} {
  puts [format "capture_report: %s at %d s" $what [expr {[clock seconds] - $::started}]]
}
source scripts/load_corner.tcl
if {[info exists ::env(REPORT_THREADS)]} {
  set_thread_count $::env(REPORT_THREADS)
}

set block [ord::get_db_block]

#==============================================================================
# Trees
#==============================================================================
# Each tree starts at its root multiplexer, the mux2 cell behind its clock
# port, and runs through buffers, inverters, delay cells and clock gates to
# the clock pins of its registers, latches and memories.
set trees {clk_core afe_clk hclk}

proc root_mux {port} {
  set term [$::block findBTerm $port]
  if {$term eq "NULL"} {
    error "no port $port"
  }
  set found {}
  foreach iterm [[$term getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    error "port $port reaches [llength $found] multiplexers, expected one"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Leaf clock pins as instance/pin names, by depth-first walk
proc tree_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_antennanp"} continue
    if {[regexp {^sg13g2_(slgcp|lgcp)} $master]} {
      set ::clock_gate([string map {\\ ""} [$inst getName]]) $::walked_tree
    }
    if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $master]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend leaves {*}[tree_leaves $next]
      }
    } else {
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set ::is_memory($name) [[$inst getMaster] isBlock]
      lappend leaves $name
    }
  }
  return $leaves
}

foreach tree $trees {
  set mux [root_mux $tree]
  set walked_tree $tree
  set tree_mux($tree) $mux
  set tree_pins($tree) [tree_leaves [output_net $mux]]
  set tree_cells($tree) [lsort -unique [lmap name $tree_pins($tree) {file dirname $name}]]
  if {[llength $tree_pins($tree)] == 0} {
    error "the $tree tree reaches no register"
  }
}

#==============================================================================
# Arrivals
#==============================================================================
# Late arrival of each clock pin's active edge, folded into the half period
# so that the falling-edge lane flops count from the falling edge
set clocks [all_clocks]
if {[llength $clocks] == 0} {
  error "the constraints define no clock"
}
sta::worst_slack -max
stamp "timing updated"
set capture [expr {[llength [get_clocks -quiet scan_clk]] == 1}]

proc arrival {name} {
  set pin [get_pins $name]
  set clock_list [get_property $pin clocks]
  if {[llength $clock_list] == 0} {
    return {}
  }
  set half [expr {[get_property [lindex $clock_list 0] period] / 2.0}]
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || abs($value) > 1000} {
    return {}
  }
  set ::raw_arrival($name) $value
  set ::half_period $half
  return [expr {fmod($value, $half)}]
}

set text ""
append text "[string repeat - [string length $corner]]\n$corner\n[string repeat - [string length $corner]]\n\n"
append text "Constraints [file tail $sdc], parasitics $parasitics.\n\n"

set rows {}
set all_sum 0.0
set all_count 0
foreach tree $trees {
  foreach kind {registers memories} {
    set values {}
    foreach name $tree_pins($tree) {
      if {$::is_memory($name) != ($kind eq "memories")} continue
      set value [arrival $name]
      if {$value eq ""} {
        error "no clock arrival at $name"
      }
      lappend values $value
    }
    if {[llength $values] == 0} continue
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    set mean [expr {$sum / [llength $values]}]
    set all_sum [expr {$all_sum + $sum}]
    incr all_count [llength $values]
    set mean_of($tree,$kind) $mean
    lappend rows [list $tree $kind [llength $values] $mean \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
set all_mean [expr {$all_sum / $all_count}]
stamp "arrivals"

append text "Clock arrival at the registers' and memories' clock pins (ns):\n\n"
set rule "========== ========= ====== ====== ======== ======= ==============="
append text "$rule\n"
append text [format "%-10s %-9s %6s %6s %8s %7s %s\n" tree sinks count mean earliest latest "mean - core"]
append text "$rule\n"
foreach row $rows {
  lassign $row tree kind count mean early late
  append text [format "%-10s %-9s %6d %6.3f %8.3f %7.3f %+15.3f\n" $tree $kind $count $mean $early $late \
    [expr {$mean - $mean_of(clk_core,registers)}]]
}
append text "$rule\n\n"
append text [format "Mean over every sink: %.3f ns.\n" $all_mean]

# Test-mode arrival targets, as offsets of each tree's register mean from
# the clk_core registers' mean. A lane flop clocked after that mean loses
# hold against a lane that changes there, so the afe_clk tree may only lead.
set targets {
  hclk    {-0.25 0.25}
  afe_clk {-0.25 0.0}
}
set failures 0
if {$capture} {
  append text "\nTest-mode arrival targets:\n\n::\n\n"
  dict for {tree window} $targets {
    lassign $window low high
    set offset [expr {$mean_of($tree,registers) - $mean_of(clk_core,registers)}]
    set ok [expr {$offset >= $low && $offset <= $high}]
    set line [format "%-4s arrival:%s %+.3f ns from the clk_core mean (target %+.2f to %+.2f)" \
      [expr {$ok ? "PASS" : "FAIL"}] $tree $offset $low $high]
    puts $line
    append text "  $line\n"
    if {!$ok} {
      incr failures
    }
  }
  append text "\n"
}
if {$capture} {
  append text [format "Reference of the port delays (mean_clock_arrival scan_clk): %.3f ns.\n" [mean_clock_arrival scan_clk]]
}
append text "\n"

#==============================================================================
# Classes
#==============================================================================
proc path_line {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  return [format "%+8.3f  %s -> %s" [get_property $path slack] $start $end]
}

# A register's tree by its cell name, ports by their own class
foreach tree $trees {
  foreach name $tree_pins($tree) {
    # The database escapes the brackets that the timer's names show bare
    set cell [string map {\\ ""} [file dirname $name]]
    set cell_tree($cell) $tree
    set falling($cell) [expr {$raw_arrival($name) >= $half_period}]
  }
}

foreach port [get_ports *] {
  set port_name([get_full_name $port]) 1
}

proc path_class {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  set start_cell [file dirname $start]
  set end_cell   [file dirname $end]
  if {$start eq "scan_en"} {
    return [expr {[info exists ::clock_gate($end_cell)] ? "scan_en into clock gates" : "scan_en into registers"}]
  }
  if {[regexp {^(afe_data\[\d+\]|afe_frame)$} $start]} {
    if {![info exists ::falling($end_cell)]} {
      error "lane path to $end, which no tree clocks"
    }
    return [expr {$::falling($end_cell) ? "AFE lanes, falling edge" : "AFE lanes, rising edge"}]
  }
  if {[info exists ::port_name($start)]} {
    return "other inputs"
  }
  if {[info exists ::port_name($end)]} {
    return "outputs"
  }
  if {![info exists ::cell_tree($start_cell)]} {
    error "no tree clocks $start_cell, on the path $start -> $end"
  }
  if {[info exists ::clock_gate($end_cell)]} {
    return "$::cell_tree($start_cell) into clock gates"
  }
  if {![info exists ::cell_tree($end_cell)]} {
    error "no tree clocks $end_cell, on the path $start -> $end"
  }
  return "$::cell_tree($start_cell) into $::cell_tree($end_cell)"
}

if {$capture} {
  set classes {}
  foreach launch $trees {
    foreach capture_tree [list {*}$trees "clock gates"] {
      lappend classes "$launch into $capture_tree"
    }
  }
  lappend classes "scan_en into registers" "scan_en into clock gates" "AFE lanes, rising edge" "AFE lanes, falling edge" "other inputs" "outputs"

  # The worst path of every endpoint, within the window for hold
  set hold_window 1.0
  foreach kind {max min} check {setup hold} {
    set args [list -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1]
    if {$kind eq "min"} {
      lappend args -slack_max $hold_window
    }
    set paths [find_timing_paths {*}$args]
    stamp "$check: [llength $paths] paths"
    if {[llength $paths] == 0} {
      error "no $check path in capture mode"
    }
    foreach class $classes {
      set worst($class) {}
      set failing_ends($class) {}
    }
    set classified 0
    set lowest {}
    foreach path $paths {
      if {[incr classified] % 5000 == 0} {
        stamp "$check: $classified paths classed"
      }
      set class [path_class $path]
      set slack [get_property $path slack]
      if {$kind eq "min" && ([llength $lowest] < 5 || $slack < [lindex $lowest end 0])} {
        set lowest [lrange [lsort -real -index 0 [concat $lowest [list [list $slack [path_line $path]]]]] 0 4]
      }
      if {$worst($class) eq "" || $slack < [lindex $worst($class) 0]} {
        set worst($class) [list $slack [path_line $path]]
      }
      if {$slack < 0} {
        dict set failing_ends($class) [get_full_name [get_property $path endpoint]] 1
      }
    }

    if {$kind eq "max"} {
      append text "Setup slack by class (ns), from the worst path of each endpoint:\n\n"
    } else {
      append text "Hold slack by class (ns), from the worst path of each endpoint with under $hold_window ns:\n\n"
    }
    set rule "========================== ======== =========="
    append text "$rule\n"
    append text [format "%-26s %8s %10s\n" class failing worst]
    append text "$rule\n"
    foreach class $classes {
      set shown [expr {$worst($class) eq "" ? [format "> %+.3f" $hold_window] : [format "%+.3f" [lindex $worst($class) 0]]}]
      append text [format "%-26s %8d %10s\n" $class [dict size $failing_ends($class)] $shown]
    }
    append text "$rule\n\n"
    if {$kind eq "min"} {
      append text "Worst hold path of each class, worst first:\n\n::\n\n"
      set listed {}
      foreach class $classes {
        if {$worst($class) ne ""} {
          lappend listed [list [lindex $worst($class) 0] $class [lindex $worst($class) 1]]
        }
      }
      foreach item [lsort -real -index 0 $listed] {
        lassign $item slack class line
        append text [format "  %-24s %s\n" $class $line]
      }
      append text "\nFive worst hold paths of the mode:\n\n::\n\n"
      foreach item $lowest {
        append text "  [lindex $item 1]\n"
      }
      append text "\n"
    }
  }

  append text [format "Worst of the mode: setup %+.3f ns, hold %+.3f ns.\n\n" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}

set name [expr {$capture ? "capture_report" : "tree_arrivals"}]
set title [expr {$capture ? "Capture timing by class" : "Tree arrivals"}]
write_report_part $name $title $text
puts $text
puts "capture_report: $failures failures at $corner"
if {$failures} {
  exit 1
}
