# clock tree
# the kit's fanout limit of 8 binds the tree too, so no buffer drives more than eight sinks
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_macro_diameter 300
set cts_buffer_distance 100

# clock nets are routed on Metal4 and Metal5, whose resistance is a quarter of the lower layers', and
# the tree is built and timed with their figures
set clock_min_layer Metal4
set clock_max_layer Metal5

# slew at any pin of a clock tree: the sign-off figure at typical, scaled by the fabric tree's own
# slow and fast ratios at the other corners
set clock_slew_limit_ps {typical 150 slow 210 fast 115}
