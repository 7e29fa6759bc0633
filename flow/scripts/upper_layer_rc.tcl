# Resistance of the M8 and M9 straps

# The platform gives M8 and M9 none, which stops the supply drop analysis of
# the final report. These are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
