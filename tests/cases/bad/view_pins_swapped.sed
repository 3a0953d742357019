#------------------------------------------------------------------------------
# view_pins_swapped.sed
# Swaps the names of scan_en and test_mode in a capture view
#------------------------------------------------------------------------------
s/pin("scan_en")/pin("scan_en_swapped")/
s/pin("test_mode")/pin("scan_en")/
s/pin("scan_en_swapped")/pin("test_mode")/
