#------------------------------------------------------------------------------
# scan_chains.tcl
# Netlist and scan chain order from a layout
#------------------------------------------------------------------------------
proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set layout [required_env SCAN_LAYOUT]
set folder [required_env SCAN_DIR]
if {![file readable $layout]} {
  error "cannot read $layout"
}

source flow/setup.tcl
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $layout
}
set block [ord::get_db_block]
set chain_count 8

#==============================================================================
# Chain tracing
#==============================================================================
# From a net, through buffers and inverters, to the next scan input: the SCD
# pin of a scan flop, the D pin of a lockup latch or the chain's scan_out.
proc is_scan_flop {master} {
  return [string match sg13g2_sdf* $master]
}

# A spare flop that a metal-only change used is a chain flop like any other
set used_spares {}
if {[info exists ::env(SCAN_USED_SPARES)] && $::env(SCAN_USED_SPARES) ne ""} {
  set list_file [open $::env(SCAN_USED_SPARES)]
  foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} continue
    set name [lindex $line 0]
    if {[$block findInst $name] eq "NULL"} {
      error "used spare $name of $::env(SCAN_USED_SPARES) is not in $layout"
    }
    lappend used_spares $name
  }
  close $list_file
  puts "scan: [llength $used_spares] used spare cells read from $::env(SCAN_USED_SPARES)"
}

proc is_spare {name} {
  return [expr {[string match ${::spare_prefix}_* $name] && $name ni $::used_spares}]
}

proc is_lockup_latch {master} {
  return [string match sg13g2_dllrq* $master]
}

proc successors {net inverted} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[is_scan_flop $master] && $pin eq "SCD"} {
      lappend found [list flop $inst $inverted]
    } elseif {[is_lockup_latch $master] && $pin eq "D"} {
      lappend found [list latch $inst $inverted]
    } elseif {[regexp {^sg13g2_(buf|dlygate|dlyb)} $master] || [regexp {^sg13g2_inv_} $master]} {
      set flip [expr {[regexp {^sg13g2_inv_} $master] ? !$inverted : $inverted}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[successors [$out getNet] $flip]
        }
      }
    }
  }
  return $found
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

#==============================================================================
# Clock phases
#==============================================================================
# In shift mode every register is clocked by scan_clk through the root
# multiplexers. A clock that passes an odd number of inverters captures at
# the falling edge, as the falling-edge lane flops do.
proc clock_phase {net} {
  set name [$net getName]
  if {[info exists ::phase_of($name)]} {
    return $::phase_of($name)
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_clk"} {
      return [set ::phase_of($name) 0]
    }
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "clock net $name has no driver and does not reach scan_clk"
  }
  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  switch -regexp -- $master {
    {^sg13g2_inv_}                 { set phase [expr {![clock_phase [pin_net $inst A]]}] }
    {^sg13g2_(buf|dlygate|dlyb)}   { set phase [clock_phase [pin_net $inst A]] }
    {^sg13g2_(slgcp|lgcp)}         { set phase [clock_phase [pin_net $inst CLK]] }
    {^sg13g2_mux2_}                { set phase [clock_phase [pin_net $inst A1]] }
    default {
      error "clock net $name is driven by [$inst getName] ($master), which shift mode cannot pass"
    }
  }
  return [set ::phase_of($name) $phase]
}

#==============================================================================
# Shift latency
#==============================================================================
# Time runs in quarter periods of scan_clk. The testbench drives scan_in and
# samples scan_out one quarter after each falling edge (times 1, 5, 9 and so
# on), rising edges fall at 2 mod 4 and falling edges at 0 mod 4. A bit that
# appears at an input at time s is taken by a flop at its next edge after s,
# and passes a latch at once while it is open or else when it next opens.
proc shift_latency {elements} {
  set time 1
  foreach {kind phase} $elements {
    if {$kind eq "flop"} {
      set edge [expr {$phase ? 0 : 2}]
      set time [expr {$time + 1 + (($edge - $time - 1) % 4 + 4) % 4}]
    } else {
      # Open while GATE_N is low: the low half of scan_clk, or the high half
      # where GATE_N is inverted
      set open [expr {$phase ? 2 : 0}]
      set into [expr {(($time - $open) % 4 + 4) % 4}]
      if {$into >= 2} {
        set time [expr {$time + 4 - $into}]
      }
    }
  }
  return [expr {($time - 1 + 3) / 4}]
}

#==============================================================================
# Chains
#==============================================================================
set total 0
set chained [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_in\[$index\] is missing or unconnected"
  }
  set net      [$port getNet]
  set inverted 0
  set flops    {}
  set elements {}
  set falling  0
  set latches  0
  set seen     [dict create]
  while {1} {
    set next [successors $net $inverted]
    if {[llength $next] != 1} {
      set names [lmap item $next {expr {[lindex $item 0] eq "port" ? [lindex $item 1] : [[lindex $item 1] getName]}}]
      error "chain $index: [llength $next] scan inputs follow net [$net getName] ([join $names {, }])"
    }
    lassign [lindex $next 0] kind object inverted
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$index\]"} {
        error "chain $index ends at $object"
      }
      break
    }
    set name [$object getName]
    if {[dict exists $seen $name]} {
      error "chain $index passes $name twice"
    }
    if {$kind eq "flop" && [is_spare $name]} {
      error "chain $index passes the spare flop $name, which must stay off the chains"
    }
    dict set seen $name 1
    if {$kind eq "flop"} {
      set phase [clock_phase [pin_net $object CLK]]
      lappend flops "$name [expr {$phase ? "fall" : "rise"}]"
      dict set chained $name $index
      incr falling $phase
    } else {
      set phase [clock_phase [pin_net $object GATE_N]]
      incr latches
    }
    lappend elements $kind $phase
    set net [pin_net $object Q]
  }

  set length($index)    [llength $flops]
  set latency($index)   [shift_latency $elements]
  set inversion($index) $inverted
  set order [open $folder/chain_$index.txt w]
  puts $order [join $flops \n]
  close $order
  incr total $length($index)
  puts [format "scan: chain %d holds %d flops (%d on the falling edge) and %d lockup latches, shifts in %d cycles, %s" \
    $index $length($index) $falling $latches $latency($index) [expr {$inverted ? "inverting" : "not inverting"}]]
}

# Every scan flop but the spares is on a chain
set flop_count 0
set spares     {}
set unchained  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_scan_flop [[$inst getMaster] getName]]} continue
  if {[is_spare $name]} {
    lappend spares $name
  } else {
    incr flop_count
    if {![dict exists $chained $name]} {
      lappend unchained $name
    }
  }
}
puts "scan: [llength $spares] spare flops off the chains (${spare_prefix}_*): spare flop, kept off the chains for a later metal-only change"
if {[llength $unchained]} {
  error "the chains hold $total of $flop_count scan flops, and [llength $unchained] are on none: [join [lrange $unchained 0 3] {, }]"
}
puts "scan: $total flops in $chain_count chains"

#==============================================================================
# Outputs
#==============================================================================
# Shift latencies and inversions as plusargs of the shift testbench
set arguments [open $folder/chains.args w]
for {set index 0} {$index < $chain_count} {incr index} {
  puts $arguments "+latency$index=$latency($index) +invert$index=$inversion($index)"
}
close $arguments

# Physical cells have no function and are left out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master getType] eq "CORE_ANTENNACELL"} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $folder/netlist.v
puts "scan: netlist in $folder/netlist.v"
