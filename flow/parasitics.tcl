# ============================================================================
# parasitics.tcl
# Layer and wire values for estimated parasitics
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire (51 ohm/um) is an average over thin layers. The
# tree's trunk routes on M6 and M7 and its leaves up to M5, so clock nets are
# estimated on M5.
set_wire_rc -clock -layer M5

# The platform gives the mesh layers no resistance, which stops the grid
# analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
