# Before the tree: output port buffers, SRAM clock pins off the clock net, SLVT clock gates,
# clock wire values

source $::env(SHARED_FLOW_DIR)/port_buffers.tcl
source $::env(SHARED_FLOW_DIR)/macro_clock_detach.tcl
source $::env(SHARED_FLOW_DIR)/clock_gate_vt.tcl

# The tree is routed on M4 to M6, mostly on M5 (19 ohm/um), and the platform's clock wire value
# (51 ohm/um) would make the tree deeper than it needs to be.
set_wire_rc -clock -layer M5
