# routed repair
# the flow's slow corner now reads sign-off's own slack (capacitance scaled as sign-off scales it), so
# the setup repair keeps a small margin only, for the via resistances that sign-off takes from the kit
set eco_setup_margin 0.05
# each setup move routes its nets again on the global routes, about two a second (run N); run P's
# global-route repair took 2,430 moves to go from -0.76 to -0.15 ns
set eco_max_iterations 1500

# slew and capacitance margin of the routed electrical repair, in percent
set eco_electrical_margin 20

# the last electrical repair buffers the input of a driver that still misses, where that input slews
# past this figure
set electrical_input_slew 0.5
set electrical_input_buffer sg13g2_buf_8

# useful skew in the last repair: a register takes as many sg13g2_buf_2 on its clock pin as its miss
# needs at the least delay of one (0.10 ns at slow), and no more than its outgoing paths and the hold of
# its data input allow, less a margin, at the most delay of one. On run V, four buffers counted as 0.40
# ns added 0.44 ns and left tap_im[13]'s outgoing path 0.05 ns short
set skew_margin 0.05
set skew_step 0.10
set skew_step_max 0.12
set skew_max_buffers 8
set skew_max_registers 200
