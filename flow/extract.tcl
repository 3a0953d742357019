#------------------------------------------------------------------------------
# extract.tcl
# Parasitics of the finished layout at each corner, for the ECO
#------------------------------------------------------------------------------
# Extraction runs in a session of its own that writes no database, because
# an extracting session drops the router's patches from a database it writes.
# It reads the finished layout as DEF and extracts it as sign-off does: the
# kit's extraction rules at nominal, then the capacitance scaled by 1.12 for
# the slow corner (maximum RC) and by 0.88 for the fast one (minimum RC),
# the factors of sign-off's extracted parasitics. The ECO stage then times
# hold at the fast corner on the wires that sign-off reads there.
source flow/setup.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(FLOW_IN)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set nominal [stage_out]_nominal.spef
write_spef $nominal

# The scaled copies differ from the nominal file in the unit of capacitance
set scales {slow 1.12 fast 0.88}
dict for {corner scale} $scales {
  set source [open $nominal]
  set target [open [stage_out]_$corner.spef w]
  set header ""
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $target [format "*C_UNIT %.6g %s" [expr {$value * $scale}] $unit]
      set header done
      break
    }
    puts $target $line
  }
  if {$header ne "done"} {
    error "extract: no *C_UNIT line in $nominal"
  }
  fcopy $source $target
  close $source
  close $target
  puts "extract: [stage_out]_$corner.spef with capacitance scaled by $scale"
}
