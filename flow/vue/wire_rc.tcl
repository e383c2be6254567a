# Wire parasitics for estimates, and a resistance for the mesh layers

source [file join [file dirname [info script]] .. lib wire_rc.tcl]

# The platform gives M8 and M9 no resistance, which stops the flow's own drop
# analysis. We take the values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
