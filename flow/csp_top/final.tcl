# supply mesh resistance
# The platform gives M8 and M9 no resistance, which stops the final report's drop analysis; these are
# the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
