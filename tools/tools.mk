#------------------------------------------------------------------------------
# tools.mk
# Commands and options of the synthesis and layout tools
#------------------------------------------------------------------------------

#==============================================================================
# Synthesis
#==============================================================================
SYNTH_TOOL   := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = THREADS=$(THREADS) $(SYNTH_TOOL) $(SYNTH_SCRIPT)

#==============================================================================
# Layout
#==============================================================================
LAYOUT_TOOL  := laypnr
LAYOUT_RUN    = $(LAYOUT_TOOL) -threads $(THREADS) -exit
LAYOUT_HOOKS := tools/hooks

#==============================================================================
# Pictures and checks
#==============================================================================
VIEW_RUN      = QT_QPA_PLATFORM=offscreen openroad -no_init -exit -gui
CHECK_RUN     = openroad -no_init -exit
STREAM_RUN    = $(PYTHON_EXE)
SIGNOFF_RUN   = signoff run
