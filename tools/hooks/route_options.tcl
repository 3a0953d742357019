#------------------------------------------------------------------------------
# route_options.tcl
# Routing order of the clock trunk, the afe_clk tree and the AFE lanes
#------------------------------------------------------------------------------
# The router's set_net_routing gives a net a bound on its length, and nets so
# bound are routed first and give way last. The clk_core trunk and tap nets
# and the scan clock feeds get one on Metal3 to Metal5, under their rule of double width and spacing,
# so that signal nets neither crowd nor detour them. The afe_clk tree and
# the AFE lane nets get one too, so that the trunk takes no track from them
# at the west end of band B1. The bound is 1.5 times a net's half perimeter
# and 50 um, which no net should need.
proc ::route_bound {net} {
  set box [$net getTermBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
  return [format %.0f [expr {1.5 * $span + 50.0}]]
}

proc ::route_tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets {*}[::route_tree_nets [$out getNet]]
        }
      }
    }
  }
  return $nets
}

set ::route_first {}
foreach net [$::block getNets] {
  if {[regexp {^(ctrunk|cscan)_} [$net getName]]} {
    set_net_routing -layers Metal3-Metal5 -max_length [::route_bound $net] [$net getName]
    lappend ::route_first [$net getName]
  }
}
set afe_mux [$::block findInst u_afe_clock_mux.mux]
foreach iterm [$afe_mux getITerms] {
  if {[$iterm isOutputSignal]} {
    set afe_nets [::route_tree_nets [$iterm getNet]]
  }
}
foreach port {afe_data[0] afe_data[1] afe_data[2] afe_frame} {
  lappend afe_nets {*}[::route_tree_nets [[$::block findBTerm $port] getNet]]
}
foreach net $afe_nets {
  set_net_routing -max_length [::route_bound $net] [$net getName]
  lappend ::route_first [$net getName]
}
puts "route: [llength $::route_first] clock trunk, afe_clk tree and lane nets routed first"
