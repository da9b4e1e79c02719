# global placement
# at 0.62 the cells packed the centre, where the global routes used 80 to 89% of the resources, against
# 44 to 48% in the corners (run I2); 0.5 spreads them over about 80% of the free area
set place_density 0.5

# an SRAM pin's tie cell may stand this far beyond the halo from its pin (Manhattan distance);
# legalization left them within 17.7 um of it on run O's placement
set tie_margin 20
