# Wire values for estimates, the kit's with clock wires on M5

source $::env(PLATFORM_DIR)/setRC.tcl

# The kit's clock value (51 mohm/um) is three times what M4 and M5 have, and the tree's nets are routed on
# those layers, so the tree builder would see clock wires far slower than they turn out.
set_wire_rc -clock -layer M5
