# Supply layers for the final drop analysis

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out. The drop analysis
# stops on a layer without it, and the top's grid runs on both.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-01
