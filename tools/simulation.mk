#------------------------------------------------------------------------------
# simulation.mk
# Commands and options of the simulator
#------------------------------------------------------------------------------

#==============================================================================
# Four-state simulation
#==============================================================================
# sim_run FILE_LIST, TOP compiles and runs at once, and exits 1 on $error,
# $fatal or a failed assertion. The kit's cell models run without their
# specify blocks, and its memory models in their functional form.
SIM_TOOL := poppy
sim_run   = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 -nospecify +define+FUNCTIONAL
