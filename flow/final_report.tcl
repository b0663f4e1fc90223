# Resistance of the chip-grid layers
# The platform gives M8 and M9 no resistance, and the stock drop analysis
# stops on them (PSM-0021). These are the extraction rules' sheet values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-01
