source $::env(PLATFORM_DIR)/setRC.tcl

# clock wires estimated on M5, where they route, since the platform's clock wire is near
# M2's resistance
set_wire_rc -clock -layer M5
