# Wire parasitics for estimates: the platform's layers, clock nets on M5

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
