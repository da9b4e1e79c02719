# detailed route
# the count of violations falls little after about a dozen iterations here, so the router stops there
# and the routed repair starts from its result
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_end_iteration 14
# each antenna round routes the whole block again from its wires, for up to an hour here
set route_antenna_rounds 1

# routed timing repair
# extraction uses the kit's nominal rules, and each corner scales its capacitance as sign-off does
set rcx_rules $platform_dir/IHP_rcx_patterns.rules
# its route passes start from routed wires, and past eight iterations the last violations at the input
# SRAM B ran on one thread for up to 16 minutes each (run K), so they stop there
set eco_route_end_iteration 8
set antenna_rounds 1
