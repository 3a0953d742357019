#------------------------------------------------------------------------------
# sdc_standalone.sed
# Loses one reference pin and sources the sign-off SDC procedures
#------------------------------------------------------------------------------
0,/-reference_pin \[get_pins {[^}]*}\]/s/-reference_pin \[get_pins {\([^}]*\)}\]/-reference_pin [get_pins {\1_gone}]/
/^current_design/a source /opt/signoff/sdc.tcl
