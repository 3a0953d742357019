#------------------------------------------------------------------------------
# views_timing.tcl
# Timing view of one corner and mode
#------------------------------------------------------------------------------
# Each corner is written in a session of its own. With several corners
# loaded, a timing view can take the clock-to-output of another corner.
source flow/views_setup.tcl

set corner $::env(HANDOFF_CORNER)
set mode   $::env(HANDOFF_MODE)

read_corner_views $corner
read_db $::env(FLOW_IN)

#==============================================================================
# Constraints without boundary drivers
#==============================================================================
# A driving cell on the clock port would be counted into every arc of the
# timing view, so the view is written from the hand-off constraints without
# their set_driving_cell lines.
set source [open $out_dir/${top}_$mode.sdc]
set copy   [open $out_dir/${top}_${corner}_${mode}_views.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $out_dir/${top}_${corner}_${mode}_views.sdc

# The chip switches scan_en between shift and capture and holds test_mode
# in every test. The shift view leaves both free, so that it carries their
# arcs to scan_clk as well as those of the scan ports. The capture view is
# written as its constraints stand, with test_mode and the three resets held
# at 1 and scan_en already an input on scan_clk.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

read_spef $out_dir/${top}_$corner.spef

#==============================================================================
# View
#==============================================================================
write_timing_model -library_name ${top}_${corner}_$mode -cell_name $top $out_dir/${top}_${corner}_$mode.lib.raw
write_stamped $out_dir/${top}_${corner}_$mode.lib.raw $out_dir/${top}_${corner}_$mode.lib "/* %s */"

puts "views: $corner $mode timing view written"
