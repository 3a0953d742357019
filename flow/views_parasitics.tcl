#------------------------------------------------------------------------------
# views_parasitics.tcl
# Extracted parasitics of the hand-off corners
#------------------------------------------------------------------------------
# The layout is read from the DEF that the flow writes beside the final
# database, and extracted with OpenRCX, the extraction that sign-off runs.
# The router's own extraction gave the views delays up to 6 % short of flat
# timing on sign-off's parasitics (runs/views.rst).
source flow/views_setup.tcl

read_lef [view_file lef sg13g2_tech.lef]
read_lef [view_file lef sg13g2_stdcell.lef]
foreach cell $macro_cells {
  read_lef [view_file lef $cell.lef]
}
read_def $::env(FLOW_DEF)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$top.spef.nominal

#==============================================================================
# Corner scaling
#==============================================================================
# The rules hold one nominal model. Each corner scales its capacitance by
# the kit's extraction spread of 12 % (maximum at slow, minimum at fast)
# through the SPEF's capacitance unit, as sign-off sets its corners.
set corner_scales {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88}

dict for {corner scale} $corner_scales {
  set nominal [open $out_dir/$top.spef.nominal]
  set scaled  [open $out_dir/${top}_$corner.spef w]
  while {[gets $nominal line] >= 0} {
    if {[regexp {^\*C_UNIT\s+1\s+PF} $line]} {
      puts $scaled "*C_UNIT $scale PF"
      break
    }
    puts $scaled $line
  }
  if {[eof $nominal]} {
    error "no *C_UNIT 1 PF line in the extracted SPEF"
  }
  fcopy $nominal $scaled
  close $nominal
  close $scaled
  puts "views: parasitics of $corner written, capacitance scaled by $scale"
}
file delete $out_dir/$top.spef.nominal
