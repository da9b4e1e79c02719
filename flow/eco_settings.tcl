# routed repair
# each setup move routes its nets again on the global routes, about two a second (run N), and the
# paths left after the repair on the global routes are the lanes' first stage, which no move shortens
set eco_max_iterations 500

# slew and capacitance margin of the routed electrical repair, in percent
set eco_electrical_margin 20
