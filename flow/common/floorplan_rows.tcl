# Rows around macros

# The kit has no tap or end cells, so rows are only cut at the macro halos
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

source $::env(FLOW_DIR)/common/floorplan_ram_diodes.tcl
place_ram_diodes
