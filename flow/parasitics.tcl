source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, close to M2, while the tree runs mostly on M5.
set_wire_rc -clock -layer M5
