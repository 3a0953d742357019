#------------------------------------------------------------------------------
# xcheck_reset_removed.sed
# Drops the reset of dec_valid from the stream output
#------------------------------------------------------------------------------
/dec_error <= 1'b0;/ {
  n
  /dec_valid <= 1'b0;/d
}
