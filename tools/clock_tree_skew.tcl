# Clock tree skew limit
# The tree builder trades skew for timing unless it is given a limit. Without one it built wgc125's
# tree with 154.9 ps of skew where wgc's had 65.8 ps. CTS_ARGS replaces the flow's whole option list,
# so the flow's own settings are repeated here.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -buf_list $::env(CTS_BUF_LIST) \
    -max_skew 0.15]
puts "clock tree skew: limit 0.15 ns"
