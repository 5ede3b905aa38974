source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed from M4 up, mostly on M5, so estimate them there
# rather than with the platform's 51 ohm/um average.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
