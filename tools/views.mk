#------------------------------------------------------------------------------
# views.mk
# Commands of the hand-off view sessions
#------------------------------------------------------------------------------
# Kept apart from tools.mk, whose checksum every layout stage follows, so
# that a change here reruns only the views.

# Timing views, constraints, abstract and netlist on the final database
VIEWS_RUN   = laypnr -threads $(VIEWS_THREADS) -exit

# Parasitics by OpenRCX, from the final DEF
EXTRACT_RUN = openroad -no_init -threads $(VIEWS_THREADS) -exit
