# Final report settings
# The platform gives the M8 and M9 power straps no resistance, and the grid
# analysis stops on that. These are the extraction rules' sheet resistances.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
