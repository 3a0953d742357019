#------------------------------------------------------------------------------
# scan.tcl
# Scan flop swap and chain stitching by location
#------------------------------------------------------------------------------

set lockup_latch sg13g2_dllrq_1

set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

#==============================================================================
# Swap every flop for its scan twin
#==============================================================================
# Each new flop loads its own output on SCD until the chains are stitched, so
# no input floats and no tie cell is needed.
proc swap_scan_flops {scan_enable_port} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm [get_name $scan_enable_port]] getNet]

  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master_name]} continue
    set twin [$db findMaster [dict get $::scan_twins $master_name]]

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    if {![dict exists $nets Q]} {
      set output [odb::dbNet_create $block "${name}_scan_q"]
      [$flop findITerm Q] connect $output
      dict set nets Q $output
    }
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm SCD] connect [dict get $nets Q]
    incr swapped
  }
  puts "scan: $swapped flops swapped"
}

#==============================================================================
# Stitch chains by location
#==============================================================================
# Flops are taken in serpentine order over horizontal strips, so that each
# chain link is short.
proc order_by_location {flops strip} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set sorted [lsort -integer -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap item $sorted {lindex $item 2}]
}

proc net_of {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# A chain must not end on the first stage of a synchronizer, whose output the
# crossing check follows into the other domain.
proc chain_tail_safe {chain} {
  set last [lindex $chain end]
  if {![string match *stage1* [$last getName]]} {
    return $chain
  }
  for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
    set inst [lindex $chain $index]
    if {![string match *stage1* [$inst getName]]} {
      return [lreplace [linsert $chain end $inst] $index $index]
    }
  }
  return $chain
}

# Lockup latch behind the last flop of one domain, open while that flop's
# clock is low, so that the next domain's flop takes the bit a half period
# later whatever the skew between the two trees.
proc add_lockup_latch {flop index} {
  set db    [ord::get_db]
  set block [ord::get_db_block]

  set latch [odb::dbInst_create $block [$db findMaster $::lockup_latch] "scan_lockup_$index"]
  set tie   [odb::dbInst_create $block [$db findMaster [lindex $::tie_high 0]] "scan_lockup_tie_$index"]
  set tie_net [odb::dbNet_create $block "scan_lockup_release_$index"]
  [$tie findITerm [lindex $::tie_high 1]] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm GATE_N]  connect [net_of $flop CLK]
  [$latch findITerm D]       connect [net_of $flop Q]

  set output [odb::dbNet_create $block "scan_lockup_out_$index"]
  [$latch findITerm Q] connect $output
  lassign [$flop getLocation] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $output
}

proc connect_chain {chain index} {
  set block [ord::get_db_block]

  set in_term [$block findBTerm "scan_in\[$index\]"]
  set in_net  [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_term connect $in_net
  }

  set previous      $in_net
  set previous_flop ""
  foreach inst $chain {
    if {$previous_flop ne "" && [flop_domain $previous_flop] ne [flop_domain $inst]} {
      set previous [add_lockup_latch $previous_flop $index]
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous      [net_of $inst Q]
    set previous_flop $inst
  }

  # The tied-off output and the cells that drove it give way to the chain
  set out_term [$block findBTerm "scan_out\[$index\]"]
  set old_net  [$out_term getNet]
  $out_term disconnect
  $out_term connect $previous
  if {$old_net ne "NULL"} {
    remove_tie_off $old_net
  }
}

proc remove_tie_off {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        odb::dbInst_destroy [[lindex [$input getITerms] 0] getInst]
        odb::dbNet_destroy $input
      }
    }
  }
  odb::dbNet_destroy $net
}

proc flop_domain {inst} {
  return $::scan_domain([$inst getName])
}

# Eight chains of equal length. The afe_clk and hclk flops open chains 0 and 1,
# which clk_core flops then fill up behind a lockup latch.
proc stitch_scan_chains {chain_count} {
  set block [ord::get_db_block]
  set strip [expr {20 * [$block getDefUnits]}]

  set total 0
  foreach clock {afe_clk hclk clk_core} {
    set flops($clock) {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops($clock) $inst
        set ::scan_domain([$inst getName]) $clock
      }
    }
    set flops($clock) [order_by_location $flops($clock) $strip]
    incr total [llength $flops($clock)]
  }

  set unchained 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![info exists ::scan_domain([$inst getName])]} {
      incr unchained
    }
  }
  if {$unchained} {
    error "scan: $unchained scan flops have no functional clock"
  }

  # Lengths differ by one flop at most
  set lengths {}
  for {set index 0} {$index < $chain_count} {incr index} {
    lappend lengths [expr {$total / $chain_count + ($index < $total % $chain_count)}]
  }

  # Core flops from the north strip down, so that the fill of chains 0 and 1
  # starts in band B1 beside the capture and bus logic
  set core   [lreverse $flops(clk_core)]
  set chains {}
  foreach clock {afe_clk hclk} length [lrange $lengths 0 1] {
    set fill [expr {max(0, $length - [llength $flops($clock)])}]
    lappend chains [concat $flops($clock) [lrange $core 0 [expr {$fill - 1}]]]
    set core [lrange $core $fill end]
  }
  foreach length [lrange $lengths 2 end] {
    lappend chains [lrange $core 0 [expr {$length - 1}]]
    set core [lrange $core $length end]
  }

  set index 0
  foreach chain $chains {
    connect_chain [chain_tail_safe $chain] $index
    puts "scan: chain $index holds [llength $chain] flops"
    incr index
  }
}
