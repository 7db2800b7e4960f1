# ----------------------------------------------------------------------
# pre_final.tcl    Resistance of the top power layers
# ----------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the final drop
# analysis (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
