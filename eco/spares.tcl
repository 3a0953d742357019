#------------------------------------------------------------------------------
# spares.tcl
# Idle operation of the memory test on spare cells
#------------------------------------------------------------------------------
source flow/setup.tcl

set eco_dir $::env(ECO_DIR)
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "eco: [$inst getName] drives no net"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is on no net"
  }
  return $net
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
}

proc distance {inst other} {
  lassign [location $inst] x0 y0
  lassign [location $other] x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

#==============================================================================
# Sequencer registers
#==============================================================================
# Register names carry the suffix that synthesis gave the flop, and their
# brackets are escaped in the database.
set sequencer_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_mbist.* $name] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set sequencer_flops [string map {\\ {}} [lindex [split $name \$] 0]] $inst
  }
}

proc register {name} {
  if {![dict exists $::sequencer_flops $name]} {
    error "eco: no register $name"
  }
  return [dict get $::sequencer_flops $name]
}

# Fields of the operation word (plrx_pkg): valid 16, write 15, port_b 14, data 4:3
set valid_flop  [register {u_mbist.bist_op[16]}]
set write_flop  [register {u_mbist.bist_op[15]}]
set port_flop   [register {u_mbist.bist_op[14]}]
set data_flop   [register {u_mbist.bist_op[3]}]
set element_flops {}
foreach bit {0 1 2 3} {
  lappend element_flops [register "u_mbist.element\[$bit\]"]
}
lassign $element_flops element0_flop element1_flop element2_flop element3_flop

#==============================================================================
# Sequencer nets
#==============================================================================
# The equivalence check between the release 1.3 netlist and the patched RTL
# gives the registers whose next state changes: bist_op valid, write and
# data[0], element[0], and the new idle flop. Their present D nets and the
# decodes below are found by their function in the routed netlist.
proc load_gate {net master_pattern input_nets} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match $master_pattern [[$inst getMaster] getName]]} continue
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [[$pin getNet] getName]
      }
    }
    set found 1
    foreach other $input_nets {
      if {[lsearch -exact $inputs [$other getName]] < 0} {
        set found 0
      }
    }
    if {$found} {
      return $inst
    }
  }
  error "eco: no $master_pattern on [$net getName] with inputs [lmap other $input_nets {$other getName}]"
}

set valid_net      [pin_net $valid_flop Q]
set port_net       [pin_net $port_flop Q]
set element_nets   [lmap inst $element_flops {pin_net $inst Q}]
set valid_inverse  [output_net [load_gate $valid_net sg13g2_inv_* {}]]
set element2_inverse [output_net [load_gate [lindex $element_nets 2] sg13g2_inv_* {}]]
set element3_inverse [output_net [load_gate [lindex $element_nets 3] sg13g2_inv_* {}]]
set element01_zero [output_net [load_gate [lindex $element_nets 0] sg13g2_nor2_* [lrange $element_nets 0 1]]]

# launch is the inverse of the OR of ~busy, valid | drain[2], drain[0] and
# drain[1]
set drain_nets [lmap bit {0 1} {pin_net [register "u_mbist.drain\[$bit\]"] Q}]
set no_launch  [output_net [load_gate [lindex $drain_nets 0] sg13g2_or4_* $drain_nets]]
set launch_net [output_net [load_gate $no_launch sg13g2_inv_* {}]]

# The input of a two-input gate beside launch
proc launch_input {inst} {
  set other ""
  set found 0
  foreach pin {A B} {
    set net [pin_net $inst $pin]
    if {$net eq $::launch_net} {
      set found 1
    } else {
      set other $net
    }
  }
  return [expr {$found ? $other : ""}]
}

set element0_next [pin_net $element0_flop D]

# next element[0] = ~launch & ~step, from a NOR of launch and the step term
set element0_gate ""
foreach iterm [$element0_next getITerms] {
  if {[$iterm isOutputSignal]} {
    set element0_gate [$iterm getInst]
  }
}
if {$element0_gate eq "" || ![string match sg13g2_nor2_* [[$element0_gate getMaster] getName]] \
    || [launch_input $element0_gate] eq ""} {
  error "eco: element\[0\] is not driven by a NOR with launch"
}
set element0_step [launch_input $element0_gate]
set valid_next    [pin_net $valid_flop D]
set write_next    [pin_net $write_flop D]
set data_next     [pin_net $data_flop D]

#==============================================================================
# Spare clusters
#==============================================================================
# The gates come from the two clusters nearest to the sequencer's registers,
# so that the nets from its small drivers stay short enough for the slew
# limit, and the idle flop from the nearest cluster whose flop pins are
# clear. A spare is used only where no held Metal2 wire crosses a pin that
# it needs, since the router then has no via onto that pin.
set sum_x 0.0
set sum_y 0.0
dict for {name inst} $sequencer_flops {
  lassign [location $inst] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set count [dict size $sequencer_flops]
set centre_x [expr {$sum_x / $count}]
set centre_y [expr {$sum_y / $count}]

set clusters {}
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}_(\[0-9\]+)_flop_0\$" [$inst getName] -> cluster]} continue
  lassign [location $inst] x y
  lappend clusters [list $cluster [expr {hypot($x - $centre_x, $y - $centre_y)}]]
}
set clusters [lrange [lsort -real -index 1 $clusters] 0 7]
if {[llength $clusters] < 8} {
  error "eco: fewer than eight spare clusters"
}
foreach entry $clusters {
  puts [format "eco: sequencer registers centred at (%.1f, %.1f) um, spare cluster %s at %.1f um" \
    $centre_x $centre_y {*}$entry]
}
set clusters [lmap entry $clusters {lindex $entry 0}]

# Metal2 wires of the other nets over the candidate clusters
set cluster_boxes {}
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}_(\[0-9\]+)_" [$inst getName] -> cluster]} continue
  if {$cluster ni $clusters} continue
  set box [$inst getBBox]
  lappend cluster_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {box other} {
  lassign $box x0 y0 x1 y1
  lassign $other u0 v0 u1 v1
  return [expr {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1}]
}

# A tie net that stays counts too: only the cell's own nets are lifted.
set metal2_wires {}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set wire_box [$wire getBBox]
  set near 0
  foreach box $cluster_boxes {
    if {[overlaps $box [list [$wire_box xMin] [$wire_box yMin] [$wire_box xMax] [$wire_box yMax]]]} {
      set near 1
      break
    }
  }
  if {!$near} continue
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal2"} continue
    set box [$shape getBox]
    lappend metal2_wires [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
  }
}

# A pin is covered when the Metal2 wires over it, widened by a via pad and
# its spacing, leave less than a via's width of it free.
set pad_spacing [expr {round(0.3 * $dbu)}]
set via_width   [expr {round(0.2 * $dbu)}]

proc covered_pins {inst pins} {
  set own {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend own [[$iterm getNet] getName]
    }
  }
  set covered 0
  foreach pin $pins {
    set box [[$inst findITerm $pin] getBBox]
    set pin_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set spans {}
    foreach wire $::metal2_wires {
      if {[lindex $wire 4] ni $own && [overlaps $pin_box [lrange $wire 0 3]]} {
        lappend spans [list [expr {[lindex $wire 0] - $::pad_spacing}] [expr {[lindex $wire 2] + $::pad_spacing}]]
      }
    }
    set free 0
    set position [$box xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      set free [expr {max($free, min($low, [$box xMax]) - $position)}]
      set position [expr {max($position, $high)}]
    }
    set free [expr {max($free, [$box xMax] - $position)}]
    if {$free < $::via_width} {
      incr covered
    }
  }
  return $covered
}

# A spare of a kind with every needed pin clear, from the given cluster or
# else the other of the two nearest. Within a cluster the spare with the
# fewest unused spares beside it comes first: the tie net of an unused
# neighbour is routed again beside the new wires, which left the router
# with shorts in a row of abutting gates.
set spare_gates {}
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}_(\[0-9\]+)_" [$inst getName] -> cluster] && $cluster in $clusters
      && ![string match *_tie_* [$inst getName]]} {
    lappend spare_gates $inst
  }
}

proc unused_neighbours {inst} {
  set box [$inst getBBox]
  set count 0
  foreach other $::spare_gates {
    if {$other eq $inst || $other in $::used_spares} continue
    set near [$other getBBox]
    if {[$box xMin] <= [$near xMax] && [$near xMin] <= [$box xMax] \
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      incr count
    }
  }
  return $count
}

proc spare {cluster kind pins} {
  set order [concat [list $cluster] [lsearch -all -inline -not -exact [lrange $::clusters 0 1] $cluster]]
  foreach candidate $order {
    set best ""
    set best_count 1e9
    for {set index 0} {1} {incr index} {
      set inst [$::block findInst ${::spare_prefix}_${candidate}_${kind}_$index]
      if {$inst eq "NULL"} break
      if {$inst in $::used_spares || [covered_pins $inst $pins]} continue
      set count [unused_neighbours $inst]
      if {$count < $best_count} {
        set best $inst
        set best_count $count
      }
    }
    if {$best ne ""} {
      lappend ::used_spares $best
      $best setDoNotTouch 0
      return $best
    }
  }
  error "eco: no $kind spare in clusters $order with its pins $pins clear"
}

proc is_chain_flop {inst} {
  return [expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] \
    && ![string match ${::spare_prefix}_* [$inst getName]]}]
}

# Adjacent chain flops X and Y on the spare flop's own clock leaf, with the
# least scan wire added
proc chain_pair {flop} {
  set clock [[$flop findITerm CLK] getNet]
  set best_pair {}
  set best_added 1e9
  foreach iterm [$clock getITerms] {
    set y_flop [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_chain_flop $y_flop]} continue
    set scan_net [[$y_flop findITerm SCD] getNet]
    if {$scan_net eq "NULL"} continue
    foreach driver [$scan_net getITerms] {
      if {![$driver isOutputSignal]} continue
      set x_flop [$driver getInst]
      if {![is_chain_flop $x_flop] || [[$x_flop findITerm CLK] getNet] ne $clock} continue
      set added [expr {[distance $x_flop $flop] + [distance $flop $y_flop] - [distance $x_flop $y_flop]}]
      if {$added < $best_added} {
        set best_added $added
        set best_pair [list $x_flop $y_flop $added]
      }
    }
  }
  return $best_pair
}

set used_spares {}
set flop_cluster ""
foreach cluster $clusters {
  set inst [$block findInst ${spare_prefix}_${cluster}_flop_0]
  set covered [covered_pins $inst {Q D SCD SCE RESET_B}]
  set pair [chain_pair $inst]
  puts "eco: spare flop [$inst getName]: $covered needed pins under Metal2, [expr {[llength $pair] ? "chain pair on its leaf" : "no chain pair on its leaf"}]"
  if {$covered == 0 && [llength $pair]} {
    set flop_cluster $cluster
    set idle_flop $inst
    lassign $pair x_flop y_flop added_wire
    lappend used_spares $inst
    break
  }
}
if {$flop_cluster eq ""} {
  error "eco: no spare flop with clear pins and a chain pair on its leaf"
}

set changed_nets [dict create]

proc touch {net} {
  $net setDoNotTouch 0
  dict set ::changed_nets [$net getName] $net
}

# Pins whose connection the change makes or breaks
set changed_pins {}
proc note_pin {iterm} {
  lappend ::changed_pins "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
}

# Connect one spare input, lifting it from its tie net
proc wire_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  note_pin $iterm
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  touch $net
  $iterm connect $net
}

proc wire_output {inst pin name} {
  set net [odb::dbNet_create $::block $name]
  [$inst findITerm $pin] connect $net
  note_pin [$inst findITerm $pin]
  touch $net
  return $net
}

# Move a register's D pin onto a new net
proc move_d_pin {flop net} {
  set iterm [$flop findITerm D]
  note_pin $iterm
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
}

#==============================================================================
# Idle start decode
#==============================================================================
# idle_start = valid & ~port_b & element == 0 & next element[0]. With valid
# set and element 0, next element[0] is 1 exactly when element 0 ends. The
# decode is built in the nearest cluster, with its own copy of the NOR that
# gives next element[0], so that the sequencer's net of seven loads gains
# none far away.
# The decode goes to the second nearest cluster, west of the sequencer,
# whose nets cross no clock spine: routed to the nearest, east of it, the
# nets from the sequencer's small NOR and XOR detour round the clock
# wires kept clear below and broke the slew limit.
lassign $clusters change_cluster decode_cluster

set gate [spare $decode_cluster nor2 {A B Y}]
wire_input $gate A $launch_net
wire_input $gate B $element0_step
set element0_copy [wire_output $gate Y eco_element0_next_copy]

set gate [spare $decode_cluster nor2 {A B Y}]
wire_input $gate A $valid_inverse
wire_input $gate B $port_net
set port_a_valid [wire_output $gate Y eco_port_a_valid]

set gate [spare $decode_cluster nand2 {A B Y}]
wire_input $gate A $element2_inverse
wire_input $gate B $element3_inverse
set element23_set [wire_output $gate Y eco_element23_set]

set gate [spare $decode_cluster nand2 {A B Y}]
wire_input $gate A $element01_zero
wire_input $gate B $element0_copy
set element_not_ending [wire_output $gate Y eco_element_not_ending]

set gate [spare $decode_cluster nor2 {A B Y}]
wire_input $gate A $element23_set
wire_input $gate B $element_not_ending
set element0_ending [wire_output $gate Y eco_element0_ending]

set gate [spare $decode_cluster o21ai {A1 A2 B1 Y}]
wire_input $gate A1 $port_a_valid
wire_input $gate A2 $port_a_valid
wire_input $gate B1 $element0_ending
set idle_start_n [wire_output $gate Y eco_idle_start_n]

set gate [spare $decode_cluster inv {A Y}]
wire_input $gate A $idle_start_n
set idle_start [wire_output $gate Y eco_idle_start]

#==============================================================================
# Idle flop
#==============================================================================
# The spare flop joins a scan chain between two adjacent chain flops X and
# Y on its own clock leaf, where the adjacent pair adds the least wire. Its
# reset and scan enable come from the leaf nets of the sequencer's reset
# tree and of the scan enable tree whose drivers are nearest to it.
proc tree_root {net} {
  set inversions 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [pin_net $driver A]
    } elseif {[regexp {^sg13g2_inv_} $master]} {
      set net [pin_net $driver A]
      incr inversions
    } else {
      break
    }
  }
  return [list $net $inversions]
}

# The half perimeter that a net's pins gain with the flop's, so that the
# leaf routed again stays short. A leaf that already drives the library's
# fanout limit of eight is passed over.
proc added_span {net flop} {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$net getITerms] {
    lassign [location [$iterm getInst]] x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  lassign [location $flop] x y
  set before [expr {$x1 - $x0 + $y1 - $y0}]
  set after [expr {max($x1, $x) - min($x0, $x) + max($y1, $y) - min($y0, $y)}]
  return [expr {$after - $before}]
}

# Wires of a net that run within a micron of a clk_core wire on their own
# layer. A leaf net that is routed again leaves that coupling, and the
# clock net's arrivals move with it, so such a leaf is taken last.
proc clock_neighbours {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set reach [expr {round(1.0 * $::dbu)}]
  set count 0
  $::shape_iterator begin $wire
  while {[$::shape_iterator next $::shape]} {
    if {[$::shape isVia]} continue
    set layer [[$::shape getTechLayer] getName]
    set box [$::shape getBox]
    set near [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    foreach clock $::clock_shapes {
      if {[lindex $clock 0] eq $layer && [overlaps $near [lrange $clock 1 4]]} {
        incr count
        break
      }
    }
  }
  return $count
}

proc nearest_leaf {example pin flop} {
  lassign [tree_root $example] root parity
  set wanted [expr {$parity % 2}]
  set best ""
  set best_distance 1e9
  set best_beside 1e9
  set candidates {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    set leaf 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend queue [list [output_net $inst] $inversions]
      } elseif {[regexp {^sg13g2_inv_} $master]} {
        lappend queue [list [output_net $inst] [expr {$inversions + 1}]]
      } elseif {[[$iterm getMTerm] getName] eq $pin} {
        set leaf 1
      }
    }
    if {!$leaf || $loads >= 8 || $inversions % 2 != $wanted} continue
    lappend candidates [list $net [added_span $net $flop]]
  }
  foreach entry [lsort -real -index 1 $candidates] {
    lassign $entry net gap
    set beside [clock_neighbours $net]
    if {$beside < $best_beside || ($beside == $best_beside && $gap < $best_distance)} {
      set best $net
      set best_distance $gap
      set best_beside $beside
    }
    if {$best_beside == 0} break
  }
  if {$best eq ""} {
    error "eco: no leaf net of [$root getName] reaches a $pin pin"
  }
  puts [format "eco: %s of the idle flop from %s, which spans %.1f um more with it and runs beside %d clock wires" \
    $pin [$best getName] $best_distance $best_beside]
  return $best
}

# clk_core wires within 300 um of the idle flop
lassign [location $idle_flop] flop_x flop_y
set region [list [expr {round(($flop_x - 300) * $dbu)}] [expr {round(($flop_y - 300) * $dbu)}] \
  [expr {round(($flop_x + 300) * $dbu)}] [expr {round(($flop_y + 300) * $dbu)}]]
set clock_shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set box [$wire getBBox]
  if {![overlaps $region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} continue
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} continue
    set box [$shape getBox]
    if {[overlaps $region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
      lappend clock_shapes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set idle_clock [pin_net $idle_flop CLK]
puts [format "eco: idle flop %s on %s between %s and %s, %.1f um of scan wire added" \
  [$idle_flop getName] [$idle_clock getName] [$x_flop getName] [$y_flop getName] $added_wire]

wire_input $idle_flop D $idle_start
wire_input $idle_flop SCD [pin_net $x_flop Q]
wire_input $idle_flop SCE [nearest_leaf [pin_net $x_flop SCE] SCE $idle_flop]
wire_input $idle_flop RESET_B [nearest_leaf [pin_net $valid_flop RESET_B] RESET_B $idle_flop]
set idle_net [wire_output $idle_flop Q eco_idle]
wire_input $y_flop SCD $idle_net

#==============================================================================
# Next-state changes
#==============================================================================
# element[0] = next | launch & idle, since the idle cycle launches and the
# pass goes on with element 1
set gate [spare $decode_cluster a21o {A1 A2 B1 X}]
wire_input $gate A1 $launch_net
wire_input $gate A2 $idle_net
wire_input $gate B1 $element0_copy
move_d_pin $element0_flop [wire_output $gate X eco_element0_next]

# data[0] = idle_start | next, in the decode cluster, since the small
# NAND of the next data bit cannot drive as far as the other cluster
set gate [spare $decode_cluster a21o {A1 A2 B1 X}]
wire_input $gate A1 $idle_start
wire_input $gate A2 $idle_start
wire_input $gate B1 $data_next
move_d_pin $data_flop [wire_output $gate X eco_data0_next]

# write = idle_start | next & ~(launch & idle): element 1 reads first
set gate [spare $change_cluster nand2 {A B Y}]
wire_input $gate A $launch_net
wire_input $gate B $idle_net
set resume_n [wire_output $gate Y eco_resume_n]

set gate [spare $decode_cluster a21o {A1 A2 B1 X}]
wire_input $gate A1 $write_next
wire_input $gate A2 $resume_n
wire_input $gate B1 $idle_start
move_d_pin $write_flop [wire_output $gate X eco_write_next]

# valid = idle_start ? 0 : next, from the mux's tied-low input
set gate [spare $decode_cluster mux2 {A0 S X}]
wire_input $gate A0 $valid_next
wire_input $gate S $idle_start
touch [pin_net $gate A1]
move_d_pin $valid_flop [wire_output $gate X eco_valid_next]

#==============================================================================
# Wires of the changed nets
#==============================================================================
set wires 0
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
puts "eco: [llength $used_spares] spare cells used, [dict size $changed_nets] nets changed, $wires wires removed"

set file [open $eco_dir/changed_nets.txt w]
puts $file "# Nets whose pins the change moved, routed again"
foreach name [lsort [dict keys $changed_nets]] {
  puts $file $name
}
close $file

set file [open $eco_dir/changed_pins.txt w]
puts $file "# Pins whose connection the change made or broke: instance, pin"
foreach pin [lsort -unique $changed_pins] {
  puts $file $pin
}
close $file

set file [open $eco_dir/used_spares.txt w]
puts $file "# Spare cells used by the release 1.4 change: name, cell, role"
foreach inst $used_spares {
  set role "gate"
  if {$inst eq $idle_flop} {
    set role "u_mbist.idle, chain flop between [$x_flop getName] and [$y_flop getName]"
  }
  puts $file "[$inst getName] [[$inst getMaster] getName] {$role}"
}
close $file

write_db  $eco_dir/edit.odb
write_def $eco_dir/edit.def

#==============================================================================
# New scan connections before routing
#==============================================================================
# Both connections are timed at the fast corner in shift and capture on the
# start layout's extraction. The new nets carry no wire, which only shortens
# their hold paths.
set ::clock_tree_built 1
load_modes
set_mode capture
foreach corner {slow fast} {
  set libraries {}
  foreach library [get_libs *] {
    if {[string match "*_${corner}_*" [get_name $library]]} {
      lappend libraries [get_name $library]
    }
  }
  define_scene capture_$corner -mode capture -liberty $libraries
}
read_sdc -mode capture constraints/plrx_capture.sdc
set_mode func
foreach corner {slow fast} {
  set spef_file $::env(ECO_SPEF_[string toupper $corner])
  foreach scene [list $corner shift_$corner capture_$corner] {
    read_spef -corner $scene $spef_file
  }
}

set scan_hold_target 0.030
set short 0
foreach mode {shift capture} {
  set_mode $mode
  foreach pin [list [$idle_flop getName]/SCD [$y_flop getName]/SCD] {
    set paths [find_timing_paths -path_delay min -to [get_pins $pin] -corner ${mode}_fast -group_path_count 1]
    if {![llength $paths]} {
      error "eco: no hold path to $pin in $mode"
    }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "eco: hold %s fast %s from %s: %.3f ns" $mode $pin \
      [get_full_name [get_property [lindex $paths 0] startpoint]] $slack]
    if {$slack < $scan_hold_target} {
      incr short
    }
  }
}
set_mode func
foreach pin [list [$element0_flop getName]/D [$write_flop getName]/D [$valid_flop getName]/D \
             [$data_flop getName]/D [$idle_flop getName]/D] {
  set path [lindex [find_timing_paths -path_delay max -to [get_pins $pin] -corner slow -group_path_count 1] 0]
  puts [format "eco: setup func slow %s: %.3f ns" $pin [get_property $path slack]]
}
if {$short} {
  error "eco: $short new scan connections below $scan_hold_target ns of hold"
}
