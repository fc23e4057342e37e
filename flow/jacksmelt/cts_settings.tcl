# Clock tree settings of the top

# Tree wires on Metal4 and Metal5
# The layer file's clock wire is fitted to the partition's lower-layer trees.
# The top routes its tree on Metal4 and Metal5 only (route_global.tcl), at
# about a quarter of that resistance, and a tree built on the fitted value
# comes out deeper and more skewed than it routes.
set_wire_rc -clock -resistance 0.66e-3 -capacitance 0.157e-3

# Drive-16 trunk every 600 um, drive-4 leaves of up to 8 sinks
# The leaves are bound by the kit's fanout limit of 8.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter 80 \
  -sink_clustering_buffer sg13g2_buf_4 -root_buf sg13g2_buf_16 \
  -distance_between_buffers 600 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}]
set ::env(CTS_FAR_BUFFER) sg13g2_buf_4
set ::env(CTS_SKEW_TARGET) 0.35
set ::env(CTS_WINDOW_LIMIT) 0.5
