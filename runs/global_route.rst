Global route
============

``flow/scripts/global_route.tcl`` routes run G2's database with the layer adjustments of
``flow/route_settings.tcl`` (0.65 on Metal2, 0.5 on Metal3, 0.15 above), clocks on Metal4 and
Metal5.

Run H1 routed signals on Metal2 to Metal5, as placement had estimated them. It finished with
overflow in 80 global cells, 70 of them vertical, all inside the survivor column (x from 1,600 to
2,000 um, y from 900 to 1,200 um)::

    [WARNING GRT-0115] Global routing finished with congestion.
    worst slack max -4.01
    tns max -610.49

The overflowing nets were the survivor banks' shared address and control nets, for example::

    net42169  fanout 4  y 632 to 1037 um  pred_bank1/A_ADDR[1], margin_bank1/A_ADDR[1]
    net43027  fanout 2  y 1041 to 1427 um  point_bank0/A_ADDR[1]

They join pins in different channels of the column. The SRAMs block Metal1 to Metal4 and Metal5
runs across them, so on Metal2 to Metal5 such a net can only leave the column at its west end,
run north or south and come back, which made both the overflow and the -4 ns paths. The floorplan
section of the specification had called the channels the column's vertical routes, which is wrong.

Run H2 routes signals up to TopMetal1, whose vertical tracks cross the SRAMs between the supply
straps (the limits' top layer is TopMetal1), and the specification now says so. It routed with no
overflow::

    worst slack max -1.72
    worst slack min -0.06
    tns max -283.35

Setup reads 1.3 ns worse on the global routes than on placement estimates, with the front end's
operand registers now worst. Setup repair on the global routes made no step in ten minutes
(702 violating endpoints), so it was stopped. The stage now repairs electrical and hold misses
only, and setup is left to the routed database.
