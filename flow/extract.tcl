#------------------------------------------------------------------------------
# extract.tcl
# Parasitics of the finished layout for the ECO
#------------------------------------------------------------------------------
# Extraction runs in a session of its own that writes no database, because
# an extracting session drops the router's patches from a database it writes.
source flow/setup.tcl

read_db $::env(FLOW_IN)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [stage_out].spef
