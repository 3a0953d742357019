#------------------------------------------------------------------------------
# scan_spare_chained.sed
# Puts spare_00_flop_0 on the chain ahead of dec_valid
#------------------------------------------------------------------------------
# The spare flop leaves its tie and takes the chain link into the dec_valid
# flop, which a new net then feeds from the spare flop's output.
s/ ( spare_00_flop_0 SCD )//
/( u_stream_out\.dec_valid\$[^ ]* SCD )/ {
  h
  s/.*\(( u_stream_out\.dec_valid\$[^ ]* SCD )\).*/\1/
  x
  s/( u_stream_out\.dec_valid\$[^ ]* SCD )/( spare_00_flop_0 SCD )/
}
/^END NETS/ {
  x
  s/^/    - spare_00_flop_0_chain ( spare_00_flop_0 Q ) /
  s/$/ + USE SIGNAL ;/
  p
  x
}
