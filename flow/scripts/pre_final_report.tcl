# Power straps for the drop analysis

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out. Without
# it the final report stops in the drop analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
