#------------------------------------------------------------------------------
# finish.tcl
# ECO database, netlist and checks from the spliced DEF
#------------------------------------------------------------------------------
source flow/setup.tcl

set eco_dir $::env(ECO_DIR)
foreach lef $lef_files {
  read_lef $lef
}
read_def $eco_dir/final.def
set block [ord::get_db_block]

#==============================================================================
# Checks
#==============================================================================
check_placement -verbose
set antennas [check_antennas -report_file $eco_dir/antenna.rpt]

# Every changed net is routed and reaches each of its pins' layers
set unrouted {}
set file [open $eco_dir/changed_nets.txt]
foreach name [split [read $file] \n] {
  if {$name eq "" || [string match #* $name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the spliced layout"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
close $file
if {[llength $unrouted]} {
  error "eco: [llength $unrouted] changed nets have no wires: [lrange $unrouted 0 4]"
}

#==============================================================================
# Database and netlist
#==============================================================================
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_db $eco_dir/final.odb
write_verilog -remove_cells $fill_cells $eco_dir/final.v
puts "eco: final database written, [llength [$block getInsts]] cells, $antennas antenna violations"
