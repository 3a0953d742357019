#------------------------------------------------------------------------------
# views_abstract.tcl
# Abstract and netlist of the block
#------------------------------------------------------------------------------
source flow/views_setup.tcl

read_corner_views slow_1p08V_125C
read_db $::env(FLOW_IN)

write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef.raw
write_stamped $out_dir/$top.lef.raw $out_dir/$top.lef "# %s"

# Fillers, taps and other cells without signal pins stay out of the netlist
set block    [ord::get_db_block]
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals 0
  foreach term [$master getMTerms] {
    incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out_dir/$top.v

puts "views: abstract and netlist written, leaving out [join $physical {, }]"
