Routed repair
=============

``flow/scripts/eco.tcl`` (``make eco``) repairs the routed database on its extracted parasitics:
electrical limits first, then setup with the margin of ``flow/finish_settings.tcl`` (0.15 ns, for
the capacitance that sign-off adds at the slow corner), then hold with ``scan_en`` free, and hold on
the scan inputs with their shift check restored. The nets of every changed cell are routed again
with the router's incremental passes, and one antenna round follows.

Run L (``make eco THREADS=8``, on run I2's first route pass, ``ECO_INPUT=5_2_route_first.odb``)
read the SPEF alone. Every buffering move failed, and setup repair stopped by resizing only::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [WARNING RSZ-0075] makeBufferedNet failed for driver _132830_/X
         0* |  0 |   0 |  0 | 0 |   0 | +0.0% | -1.934 | -206.6 | -206.0 | 551 | u_front_end.operand_w\[16\]$_DFF_PN0_/D
      final |  0 | 602 |  0 | 0 | 549 | +0.1% | -1.023 | -184.9 |   -2.2 |  45 | u_front_end.operand_w\[16\]$_DFF_PN0_/D

That path ends in an sg13g2_xor2_1, which has no larger size, driving 320 fF of routed wire with a
4 ns slew. The incremental route of the 4,204 changed nets then ended with no violation, those left
by the first pass at SRAM B included (10,055 after iteration 0, 19 after iteration 6, none after
iteration 7). The antenna round put 198 diodes on 82 nets, and the router then stopped::

    [ERROR DRT-0352] Input route guides are congested.

The session ended without writing the repaired database. The stage now writes it before the antenna
round, and keeps the round's result only if the round ends.

With ``estimate_parasitics -placement`` loaded before the SPEF, the resizer estimates the nets that it
changes and keeps the extracted parasitics for the rest. The same repair on the same database (a
trial session, without routing) then buffered again and ended at -0.43 ns, TNS -1.52 ns, with the
lanes' stage 1 (``stage1_overflow_im``) as the worst path. Inside the stage that order stopped
``repair_design`` at once, because the placement estimate conflicts with the incremental global
route, and so did a global-route estimate made before the clock sinks were moved::

    [ERROR EST-0104] inconsistent parasitics state

Run M (``make eco THREADS=12``, same input) moves the clock sinks on the SPEF's figures, then loads
the global routes' estimate and reads the SPEF again over it. ``repair_design`` then inserted 35
buffers and setup repair started from -0.84 ns instead of -1.93 ns.
