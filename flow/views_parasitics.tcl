#------------------------------------------------------------------------------
# views_parasitics.tcl
# Extracted parasitics of one hand-off corner
#------------------------------------------------------------------------------
source flow/views_setup.tcl

set corner $::env(HANDOFF_CORNER)

read_db $::env(FLOW_IN)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/${top}_$corner.spef.nominal

#==============================================================================
# Corner scaling
#==============================================================================
# The rules hold one nominal model. Each corner scales its capacitance by
# the kit's extraction spread of 12 % (maximum at slow, minimum at fast)
# through the SPEF's capacitance unit, which is how sign-off's own
# extraction sets its corners, so the views time the wires alike.
set scale [dict get {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88} $corner]

set nominal [open $out_dir/${top}_$corner.spef.nominal]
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
file delete $out_dir/${top}_$corner.spef.nominal

puts "views: parasitics of $corner written, capacitance scaled by $scale"
