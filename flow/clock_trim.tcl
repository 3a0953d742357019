#------------------------------------------------------------------------------
# clock_trim.tcl
# clk_core tree: trunk wire model, sink arrivals and late-side trims
#------------------------------------------------------------------------------
# Sourced by the clock stage, which trims the estimated tree, and by the trim
# stage, which trims the extracted one. Both time the functional constraints
# alone, since with several modes loaded a pin's arrival is the latest of
# all of them.

namespace eval trim {
  # Buffer sizes that a trim steps through, smallest first
  variable sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  # Cells found below a tree cell, by name
  variable below_cache [dict create]
  # Trims made: cell, old master, new master
  variable made {}
}

#==============================================================================
# Trunk wire model
#==============================================================================
# The trunk and tap nets, and the scan clock feeds that are built like the
# trunk, run under a rule of double width and spacing, so the
# standard clock wire model overstates them: on the release 1.2 layout their
# typical extraction gave 1.263 ohm and 0.1185 fF per um over 13,119 um of
# routed trunk, where the model gives 2.486 ohm and 0.1448 fF. Placement
# estimates put the band B2 taps 0.09 ns and the band B1 taps 0.03 to
# 0.05 ns later than the extracted layout. After each placement estimate the
# trunk and tap nets get these values instead, as a star from the driver to
# each load along Manhattan distance; the leaf nets keep the standard model.
set trim::trunk_ohm_per_um 1.263
set trim::trunk_pf_per_um  1.185e-4

proc trim::spef_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc trim::trunk_model {spef_file} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set out [open $spef_file w]
  puts $out "*SPEF \"ieee 1481-1999\"\n*DESIGN \"[$block getName]\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"clock_trim\""
  puts $out "*VERSION \"1\"\n*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :"
  puts $out "*BUS_DELIMITER \[\]\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  set count 0
  foreach net [$block getNets] {
    if {![regexp {^(ctrunk|cscan)_} [$net getName]]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![llength $loads]} continue
    lassign [$driver getAvgXY] found dx dy
    set dname "[trim::spef_name [[$driver getInst] getName]]:[[$driver getMTerm] getName]"
    set branches {}
    set total 0.0
    foreach load $loads {
      lassign [$load getAvgXY] found lx ly
      set length [expr {(abs($lx - $dx) + abs($ly - $dy)) / double($dbu)}]
      set lname "[trim::spef_name [[$load getInst] getName]]:[[$load getMTerm] getName]"
      lappend branches [list $lname $length]
      set total [expr {$total + $length * $trim::trunk_pf_per_um}]
    }
    puts $out "*D_NET [trim::spef_name [$net getName]] [format %.6g $total]"
    puts $out "*CONN\n*I $dname O"
    foreach branch $branches {
      puts $out "*I [lindex $branch 0] I"
    }
    puts $out "*CAP"
    set index 0
    foreach branch $branches {
      lassign $branch lname length
      set half [expr {$length * $trim::trunk_pf_per_um / 2.0}]
      puts $out "[incr index] $dname [format %.6g $half]"
      puts $out "[incr index] $lname [format %.6g $half]"
    }
    puts $out "*RES"
    set index 0
    foreach branch $branches {
      lassign $branch lname length
      puts $out "[incr index] $dname $lname [format %.6g [expr {max(0.01, $length * $trim::trunk_ohm_per_um)}]]"
    }
    puts $out "*END\n"
    incr count
  }
  close $out
  read_spef $spef_file
  return $count
}

#==============================================================================
# Tree walk
#==============================================================================
proc trim::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc trim::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The clock input of a buffer, inverter or clock gate
proc trim::clock_input {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc trim::is_tree_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} [[$inst getMaster] getName]]
}

# Cells from a sink's driver up to, not including, the trunk
proc trim::path_cells {iterm} {
  set cells {}
  set net [$iterm getNet]
  for {set step 0} {$step < 40} {incr step} {
    set inst [trim::driver $net]
    if {$inst eq "NULL" || ![trim::is_tree_cell $inst] || [string match ctrunk_* [$inst getName]]} {
      break
    }
    lappend cells $inst
    set input [trim::clock_input $inst]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $cells
}

# Sink pins below a tree cell, as timer pins
proc trim::below {inst} {
  variable below_cache
  set name [$inst getName]
  if {[dict exists $below_cache $name]} {
    return [dict get $below_cache $name]
  }
  set pins {}
  set net [trim::output_net $inst]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {![[$load getMaster] isBlock] && [trim::is_tree_cell $load]} {
        lappend pins {*}[trim::below $load]
      } else {
        lappend pins [sta::db_to_sta_pin $iterm]
      }
    }
  }
  dict set below_cache $name $pins
  return $pins
}

proc trim::arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || abs($value) > 100} {
    return ""
  }
  return $value
}

proc trim::latest {pins} {
  set late -1e9
  foreach pin $pins {
    set value [trim::arrival $pin]
    if {$value ne ""} {
      set late [expr {max($late, $value)}]
    }
  }
  return $late
}

proc trim::earliest {pins} {
  set early 1e9
  foreach pin $pins {
    set value [trim::arrival $pin]
    if {$value ne ""} {
      set early [expr {min($early, $value)}]
    }
  }
  return $early
}

# Every clk_core sink, memory clock pins among them
proc trim::sinks {} {
  return [all_registers -clock clk_core -clock_pins]
}

proc trim::memory_pins {sinks} {
  set pins {}
  foreach pin $sinks {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

#==============================================================================
# Late-side trims
#==============================================================================
# The sinks later than the target get their tree cells a size larger, the
# cell over the most late sinks first. A trim stays if the latest sink below
# the cell comes earlier by 2 ps or more, the other sinks below its parent,
# which the larger input load delays, come no more than 5 ps later or stay
# before the target, and no sink becomes the earliest of the clock. The target is the lower of the
# insertion aim and the earliest memory clock pin plus the skew aim. The
# trims that the result does not need are then taken back (trim::recover),
# since each larger clock buffer costs power: on the first release 1.3
# layout the clock network drew 1.1 mW more than release 1.2's.
# Returns the number of trims kept.
proc trim::late_side {insertion_aim skew_aim rounds tries_per_round} {
  variable sizes
  variable made
  set sinks [trim::sinks]
  set memories [trim::memory_pins $sinks]
  set trims 0
  for {set round 0} {$round < $rounds} {incr round} {
    set memory_early [trim::earliest $memories]
    set clock_early  [trim::earliest $sinks]
    set target [expr {min($insertion_aim, $memory_early + $skew_aim)}]
    set late_sinks {}
    foreach pin $sinks {
      set value [trim::arrival $pin]
      if {$value ne "" && $value > $target} {
        lappend late_sinks [list $pin $value]
      }
    }
    puts [format "trim: round %d, target %.3f ns, latest %.3f ns, earliest %.3f ns, %d sinks late" \
      $round $target [trim::latest $sinks] $clock_early [llength $late_sinks]]
    if {![llength $late_sinks]} break
    set worst [lindex [lsort -real -decreasing -index 1 $late_sinks] 0]
    puts "trim: latest [get_full_name [lindex $worst 0]] below [join [lmap inst [trim::path_cells [sta::sta_to_db_pin [lindex $worst 0]]] {format %s(%s) [$inst getName] [[$inst getMaster] getName]}] { }]"

    # Late sinks below each cell that can grow
    set score [dict create]
    foreach entry $late_sinks {
      lassign $entry pin value
      foreach inst [trim::path_cells [sta::sta_to_db_pin $pin]] {
        if {[$inst isDoNotTouch]} continue
        set master [[$inst getMaster] getName]
        set index [lsearch -exact $sizes $master]
        if {$index < 0 || $index == [llength $sizes] - 1} continue
        dict set score [$inst getName] [expr {[dict exists $score [$inst getName]] ? [dict get $score [$inst getName]] + 1 : 1}]
      }
    }
    set order [lsort -stride 2 -index 1 -integer -decreasing $score]
    set changed 0
    set tries 0
    foreach {name count} $order {
      if {$tries >= $tries_per_round} break
      incr tries
      set inst [[ord::get_db_block] findInst $name]
      set master [[$inst getMaster] getName]
      set bigger [lindex $sizes [expr {[lsearch -exact $sizes $master] + 1}]]
      set input [trim::clock_input $inst]
      set parent [trim::driver [$input getNet]]
      # The sinks below the cell, and the others below its parent, whose
      # clock the larger input load delays
      set own [trim::below $inst]
      set others {}
      if {$parent ne "NULL" && [trim::is_tree_cell $parent]} {
        set mine [dict create]
        foreach pin $own {
          dict set mine $pin 1
        }
        foreach pin [trim::below $parent] {
          if {![dict exists $mine $pin]} {
            lappend others $pin
          }
        }
      }
      set own_before    [trim::latest $own]
      set others_before [trim::latest $others]
      replace_cell [get_cells $name] $bigger
      set own_after    [trim::latest $own]
      set others_after [trim::latest $others]
      set early [trim::earliest [concat $own $others]]
      if {$own_after < $own_before - 0.002 && ($others_after <= $others_before + 0.005 || $others_after <= $target) \
          && $early >= $clock_early} {
        lappend made [list $name $master $bigger]
        incr changed
        incr trims
      } else {
        replace_cell [get_cells $name] $master
      }
    }
    if {!$changed} break
  }
  set target [expr {min($insertion_aim, [trim::earliest $memories] + $skew_aim)}]
  set ceiling [expr {max($target, [trim::latest $sinks])}]
  set undone [trim::recover $ceiling]
  puts [format "trim: %d of %d trims taken back under a ceiling of %.3f ns, sinks %.3f to %.3f ns" \
    $undone $trims $ceiling [trim::earliest $sinks] [trim::latest $sinks]]
  return [expr {$trims - $undone}]
}

# Power recovery: each trim, the last first, is taken back where every sink
# below its cell and the cell's parent stays at or before the ceiling. A
# cell whose later step stays keeps its earlier ones. Returns the number of
# trims taken back.
proc trim::recover {ceiling} {
  variable made
  set kept {}
  set held [dict create]
  set undone 0
  foreach entry [lreverse $made] {
    lassign $entry name old new
    if {[dict exists $held $name]} {
      lappend kept $entry
      continue
    }
    set inst [[ord::get_db_block] findInst $name]
    set scope [trim::below $inst]
    set parent [trim::driver [[trim::clock_input $inst] getNet]]
    if {$parent ne "NULL" && [trim::is_tree_cell $parent]} {
      set scope [trim::below $parent]
    }
    replace_cell [get_cells $name] $old
    if {[trim::latest $scope] <= $ceiling + 1e-4} {
      incr undone
    } else {
      replace_cell [get_cells $name] $new
      dict set held $name 1
      lappend kept $entry
    }
  }
  set made [lreverse $kept]
  return $undone
}

# Takes back the trims on the clock path of the given sink pins
proc trim::undo_above {pins} {
  variable made
  set undone 0
  set names {}
  foreach pin $pins {
    foreach inst [trim::path_cells [sta::sta_to_db_pin $pin]] {
      lappend names [$inst getName]
    }
  }
  set kept {}
  foreach entry $made {
    lassign $entry name old new
    if {$name in $names} {
      replace_cell [get_cells $name] $old
      incr undone
    } else {
      lappend kept $entry
    }
  }
  set made $kept
  return $undone
}
