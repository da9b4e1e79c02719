# clock tree
# the kit's fanout limit of 8 binds the tree too, so no buffer drives more than eight sinks
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_macro_diameter 300
# the builder puts a buffer on its trunks at each step of this length, and the step sets the depth: on
# run Q's placement 200 um gave the trellis tree 15 to 16 levels and a mean register arrival of 2.26 ns
# at slow, 400 um gave 9 to 10 levels and 1.72 ns with the same seven slow pins, and 700 and 1,000 um
# gave 1.63 and 1.74 ns with 9 and 151 slow pins
set cts_buffer_distance 400
# the tree builder leaves long wires whose far loads see a slow edge (run O's tree at slow, 200 um:
# 476 ps at two leaf buffers, whose registers came 0.38 ns late); after the tree, the loads of any
# clock net over this slew at slow get a buffer of their own. On run V's routed tree the pins over 150 ps
# slewed 1.2 times their estimate on the measured wire values above (median), and up to 2 times, so the
# bound leaves that much below the limit of 210 ps
set clock_slew_repair_ps 120

# arrival balance: every subtree that ends early by a step or more is delayed by buffers of this cell
# (0.10 to 0.18 ns each at slow), toward the latest register arrival. On run Q's placement with 400 um
# trunk steps, three passes took the register arrivals from 1.47 to 2.01 ns to 1.81 to 2.01 ns with
# 357 buffers, and a step of 0.10 ns overshot the target by 0.16 ns
set clock_balance_buffer sg13g2_buf_2
set clock_balance_step 0.15
set clock_balance_quantile 1.0
set clock_balance_passes 4
# no clock net may drive more than the kit's fanout limit: the tree stage splits any that the builder
# leaves over it, and stops if one remains after the balance
set clock_fanout_limit 8

# setup read 0.6 to 1 ns worse on the global routes than after the tree (runs G2 and H2), and repair
# on the global routes is slow, so the tree's repair leaves this much in hand
set cts_setup_margin 0.4

# clock wires as extracted, in ohm/um and fF/um before the corner's capacitance scale: on run V's
# routed tree the 24 clock nets over 700 um averaged 1.14 ohm/um and 0.166 fF/um, against the
# technology's 0.515 and 0.09 for Metal4 and Metal5, and its leaf buffers' inputs slewed up to 299 ps
# at slow where the placement estimate had read 111 ps. With these values the same estimate read
# 173 ps there, and within 3% of the extraction at the median tree pin
set clock_wire_rc {resistance 1.15 capacitance 0.165}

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
