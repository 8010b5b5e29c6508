# the platform gives M8 and M9 no resistance, and the grid analysis stops on that (PSM-0021);
# these are the extraction rules' values for a minimum-width wire
set_layer_rc -layer M8 -resistance 8.44656e-03
set_layer_rc -layer M9 -resistance 8.89465e-03
