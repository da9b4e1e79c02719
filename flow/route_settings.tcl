# global route
# the SRAMs block Metal1 to Metal4 and Metal5 runs across them, so nets between the survivor channels
# cross the column vertically on TopMetal1, between the supply straps
set route_top_layer TopMetal1
# crowding Metal2 slows detailed routing most, so the router keeps most of its tracks free
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 20

# extraction reads setup better than the global routes (runs H2 and M), so the repair on the global
# routes keeps a small margin only. Each of its moves routes the changed nets again, about two moves a
# second here: run N reached its worst slack after 100 moves and had taken TNS from -181 to -96 ns
# after 4,400 in 26 minutes, with no end in sight, so the repair stops after 2,000 moves
set grt_setup_margin 0.1
set grt_max_iterations 2000
