#------------------------------------------------------------------------------
# netlist.tcl
# Verilog netlist of a stage's database
#------------------------------------------------------------------------------
source flow/setup.tcl

read_db $::env(FLOW_IN)

# Filler and antenna cells have no function and stay out of the netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isFiller] || [$master getType] eq "CORE_ANTENNACELL"} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical [stage_out].v
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances in [stage_out].v"
