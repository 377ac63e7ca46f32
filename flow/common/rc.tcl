source $::env(PLATFORM_DIR)/setRC.tcl

# clock nets are routed on M4 and M5, not at the platform's blended estimate
set_wire_rc -clock -layer M5
