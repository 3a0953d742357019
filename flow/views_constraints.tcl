#------------------------------------------------------------------------------
# views_constraints.tcl
# Stand-alone hand-off constraints of one mode
#------------------------------------------------------------------------------
# The block's constraints place the port budgets at the mean clock arrival
# of the built tree, through SDC procedures of the sign-off installation.
# Read here on the final layout with every hand-off corner loaded, they are
# written out again with the chosen reference pins named, and source nothing.
source flow/views_setup.tcl

set mode    $::env(HANDOFF_MODE)
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

define_corners {*}$corners
foreach corner $corners {
  read_corner_views $corner -corner $corner
}
read_db $::env(FLOW_IN)

# Parasitics come ahead of the constraints, so that the arrivals that choose
# the reference pins are those of the routed clock tree
foreach corner $corners {
  read_spef -corner $corner $out_dir/${top}_$corner.spef
}

set ::clock_tree_built 1
read_sdc constraints/${top}_$mode.sdc

write_sdc -digits 6 $out_dir/${top}_$mode.sdc.raw
write_stamped $out_dir/${top}_$mode.sdc.raw $out_dir/${top}_$mode.sdc "# %s"

puts "views: $mode constraints written"
