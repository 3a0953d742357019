#------------------------------------------------------------------------------
# scan_flop_unchained.sed
# Takes the dec_valid flop off its chain
#------------------------------------------------------------------------------
# The spare buffer spare_00_buf_0 leaves its tie and carries the chain link
# into the dec_valid flop on to the next chain element, through a new net.
s/ ( spare_00_buf_0 A )//
s/( u_stream_out\.dec_valid\$[^ ]* SCD )/( spare_00_buf_0 A )/
/( u_stream_out\.dec_valid\$[^ ]* Q )/ {
  h
  s/.*\(( [^ ]* SCD )\).*/\1/
  x
  s/ ( [^ ]* SCD )//
}
/^END NETS/ {
  x
  s/^/    - spare_00_buf_0_chain ( spare_00_buf_0 X ) /
  s/$/ + USE SIGNAL ;/
  p
  x
}
