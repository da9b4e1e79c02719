# detailed route
# the count of violations falls little after about a dozen iterations here, so the router stops there
# and later rounds start from its result
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_end_iteration 14
set antenna_rounds 3

# routed timing repair
# extraction here uses the flow's nominal rules, and sign-off scales capacitance up about 11% at the
# slow corner, so setup is repaired with that much margin
set rcx_rules $platform_dir/IHP_rcx_patterns.rules
set eco_setup_margin 0.15
