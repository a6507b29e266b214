# Top before the final report: resistance for the M8 and M9 straps

# The platform gives M8 and M9 no resistance, and the flow's drop analysis
# stops on the top's straps there (PSM-0021). These are the extraction
# rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
