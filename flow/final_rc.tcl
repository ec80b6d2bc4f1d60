# The platform gives M8 and M9 no resistance, and the drop analysis stops
# without it. These are the extraction rules' values at minimum width.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
