# clock tree
# the kit's fanout limit of 8 binds the tree too, so no buffer drives more than eight sinks
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_macro_diameter 300
# 200 um between buffers on the clock layers: at 100 the trunks were chains of up to 11 buffers with
# one load each, and on run O's placement 200 took the mean insertion delay at slow from 2.83 to 2.38 ns,
# with the same spread (0.62 ns), 73 fewer tree buffers and setup TNS -28.5 -> -20.6 ns before repair
set cts_buffer_distance 200
# the tree builder leaves long wires whose far loads see a slow edge (run O's tree at slow, 200 um:
# 476 ps at two leaf buffers, whose registers came 0.38 ns late); after the tree, the loads of any
# clock net over this slew at slow get a buffer of their own
set clock_slew_repair_ps 150

# setup read 0.6 to 1 ns worse on the global routes than after the tree (runs G2 and H2), and repair
# on the global routes is slow, so the tree's repair leaves this much in hand
set cts_setup_margin 0.4

# clock nets are routed on Metal4 and Metal5, whose resistance is a quarter of the lower layers', and
# the tree is built and timed with their figures
set clock_min_layer Metal4
set clock_max_layer Metal5

# slew at any pin of a clock tree: the sign-off figure at typical, scaled by the fabric tree's own
# slow and fast ratios at the other corners
set clock_slew_limit_ps {typical 150 slow 210 fast 115}

# spread of the registers' clock arrivals: 4% of the period at slow, scaled at the other corners by the
# tree's insertion delay (run M: 2.324 ns slow, 1.479 ns typical, 1.021 ns fast)
set clock_skew_target_ps {typical 190 slow 300 fast 130}
