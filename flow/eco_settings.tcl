# routed repair
# setup margin over the flow's own extraction, in place of the finishing settings' 0.15 ns:
# on run N's routed database the flow read -1.00 ns where sign-off read -1.352 ns, and after its
# routed repair -1.154 ns where sign-off read -1.505 ns (sign-off's slow corner takes maximum RC and
# its own via resistances), so 0.35 ns and a little more is repaired
set eco_setup_margin 0.40
# each setup move routes its nets again on the global routes, about two a second (run N); run P's
# global-route repair took 2,430 moves to go from -0.76 to -0.15 ns
set eco_max_iterations 1500

# slew and capacitance margin of the routed electrical repair, in percent
set eco_electrical_margin 20
