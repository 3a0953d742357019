#------------------------------------------------------------------------------
# view_arc_dropped.sed
# Renames the setup arc of dec_ready and cuts one line short
#------------------------------------------------------------------------------
/pin("dec_ready")/,/pin("dec_valid")/ s/timing_type : setup_rising;/timing_type : setup_dropped;/
/pin("dec_valid")/,/}/ s/direction : output;/direction : output/
