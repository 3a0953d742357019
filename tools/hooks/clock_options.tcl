#------------------------------------------------------------------------------
# clock_options.tcl
# Tree builder options of the router
#------------------------------------------------------------------------------
# The tree builder trades skew for slack unless a limit bounds it. The limit
# leaves 0.1 ns of the 0.6 ns skew target for routing.
#
# The tree builder may also copy the root multiplexers and clock gates, which
# the wrappers own, so copies are barred.
set ::cts_args {-max_skew 0.25 -no_gate_clones}
