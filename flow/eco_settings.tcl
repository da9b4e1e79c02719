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

# useful skew in the last repair: each sg13g2_buf_2 of the chain on a register's clock pin is counted
# as this much delay at slow, the register's outgoing paths and data input hold must keep this margin
# beyond the delay, and a register takes at most this many buffers
set skew_margin 0.05
set skew_step 0.10
set skew_max_buffers 8
set skew_max_registers 200
