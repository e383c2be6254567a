# vue_bank after detailed placement

# Supply pins of repair buffers
# Timing repair leaves the supply pins of the buffers it adds open, and ORFS
# joins them only in its final report.
global_connect
