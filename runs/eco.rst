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

Run M then repaired to -0.514 ns by its own figures (112 endpoints), routed again the 4,212 nets
of its changed cells and ended with no violation (11,198 after iteration 0, 23 after iteration 5,
none after iteration 6). Its antenna round (68 nets) stopped on DRT-0352 as in run L, so the
database is the one before it. The whole sign-off run on its GDS
(``signoff run signoff/silverbell_eq.toml -j 7 --record``) gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Run I2 (first pass, no repair)
     - Run M
   * - routing
     - 375 markers, 87 shorts at SRAM B
     - pass
   * - slack, func setup at slow
     - -2.526 ns, 715 endpoints, -428.6 ns
     - -9.362 ns, 659 endpoints, -261.3 ns
   * - slack, func recovery at slow
     - met
     - -3.156 ns, 48 endpoints
   * - slack, shift hold
     - -2.047 ns at slow
     - met
   * - electrical, slow
     - 79 slew and 9 capacitance misses
     - 106 slew and 36 capacitance misses
   * - clocks
     - one pin at 223 ps at typical
     - pass
   * - antenna
     - 48 nets
     - 68 nets

The worst setup path now runs from ``u_input_buffer.rotate_word[13]`` to
``u_derotator.scaled_im[23]`` through three gates, each driving 0.26 to 0.39 pF with slews of 2.4
to 4.7 ns, and the recovery misses come through reset-tree buffers that drive up to 0.43 pF in the
same unit. The repair ran before its route and never saw those nets. A second round on run M's
database (``ECO_INPUT=5_3_eco_M.odb``) stopped at once::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'rebuffer51816/X' and net
    'net51810' at grid (565200, 1566000): found route to 1 pins, expected 2

So the repair cannot yet be repeated on its own result, and the input buffer's placement across
SRAM B, which makes those routes, is the fix to make first.
