Run AD: the SRAM antenna diodes, from an empty build folder
===========================================================

Run AD lays out the flow with antenna diodes beside the SRAMs' pins. It is ``make closing-eco
THREADS=12`` in a clean clone with an empty HOME and an empty build folder, pinned to twelve cores.
Its first three attempts each stopped at a fault of the new diode step, which was mended on main
before the clone was brought forward and make went on from the stage that each fix changed:

- a450564: the diodes were placed before the global route, after the tree. Legalization moved them
  up to 355 µm from their pins in the crowded SRAM channels, and each of three rounds placed more
  (864, then 463 and 518). The run was stopped.
- a20cdf2: the diodes were placed in detailed placement and left to its legalization. 110 pins were
  still without a diode within their limit after three rounds (diodes up to 114 µm away), and the
  stage's diode check stopped it.
- d493836: each diode is held at the free site nearest to its target, and legalization moves other
  cells off it. The placement passed its diode check, and the tree stage then stopped with signal 11
  in the tree builder's latency balance (``LatencyBalancer::buildGraph``, after ODB-0047 "instance
  macro_diode_212 has no output pin") on the diode of an SRAM clock pin.
- 60f6001: the SRAM clock pins take their diode after the tree, and a diode that no pin on its net
  has within its limit moves rather than a new one joining the net. The stages below are of this
  commit; synthesis, floorplan and global placement are the same as run AA's (92,009 cells). Its
  routed repair read -1.208 ns and left 388 router violations, and the run was stopped there.
- b376a11: a diode takes a site free of every cell first (fifth attempt, below).

Stages
------

Slow corner, func mode, on each stage's own parasitics (placement and global-route figures are
estimates).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Notes
   * - placement
     - -0.08
     - -2.09
     - 0.10
     - 2,074,227 µm2, 52%. 856 diodes placed before the repairs (the SRAM clock pins left for
       later), then 324 for gates that the repairs had put behind a buffer. Check: 2,120 SRAM inputs,
       the farthest 38.06 µm from its diode or tie cell (limit 40 µm); 384 gates, the farthest 9.06 µm
       (limit 15 µm); tie cells 1,648, the farthest 38.06 µm from its pin
   * - tree, after its repair
     - -0.04 (-0.60 before)
     - -0.07 (-43.21 before)
     - 0.09
     - 2,173,580 µm2; ``core_clk`` registers 2.877 to 3.033 ns (0.155 ns), worst tree pin 194.2 ps
       against 210 ps
   * - global route, after its repair and antenna round
     - -2.37 (-0.99 first, -0.28 after the repair)
     - -32.35
     - 0.06
     - 9 diodes before routing (the eight SRAM clock pins and one more), 2 after the repair. Mean
       use 70.5% of the global-route cells, 1,366 at 100%, no overflow. Diode check passes (2,128
       SRAM inputs, 384 gates). Run AA: -0.27 ns, TNS -23.01 ns
   * - detailed route and its antenna round (91 nets)
     - -3.29 (on its extraction)
     - -26.36
     - 0.00
     - 84 router violations after the first pass (run AA: none), 120 after the antenna round, 56 of
       the first pass's shorts, most on Metal4, Metal5 and TopMetal1 over and beside survivor margin
       bank 1 (x 1,900 to 2,200 µm, y 500 to 700 µm)
   * - routed repair (553 nets routed again, 11 in its antenna round)
     - -1.208 (on its extraction; fast 2.295)
     - not reported
     - 0.093 (fast)
     - 388 router violations after its antenna round; after its first route 215 (157 shorts, 47
       spacing, 11 cut spacing), 170 of them between x 2,000 and 2,200 µm and y 500 and 700 µm.
       Shift mode: 19.417 ns setup, hold 0.093 ns

A fresh global route of the stage's database, estimated (scratch, three threads), put the worst
setup path on the reset: ``u_reset_sync.release_stage`` to margin bank 0's read registers
(recovery, -0.823 ns), through a chain of placement buffers (``place49546`` to ``place49934``)
that slew up to 0.98 ns. ``net49554``, the output of one of them, is among the first pass's Metal4
shorts beside margin bank 1. The diodes and tie cells now fill the rows beside the survivor SRAMs'
pins, and legalization moved other cells up to 100 µm out of them; the reset buffers of the margin
banks' read registers stand among those.

Worst setup path of the fourth attempt's global-route database, on a fresh global route (scratch,
60f6001, slow corner, data path; Fanout, Cap pF, Slew ns, Delay ns, Time ns)::

     2  0.014  0.117  0.375   3.212 ^ u_reset_sync.release_stage$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     3  0.129  0.421  0.492   3.703 ^ _166469_/X (sg13g2_mux2_2)
     6  0.192  0.316  0.577   4.280 ^ place49934/X (sg13g2_buf_4)
     8  0.198  0.632  0.602   5.809 ^ place49555/X (sg13g2_buf_2)
    12  0.155  0.981  1.062   6.871 ^ place49554/X (sg13g2_buf_1)
     8  0.144  0.915  0.937  10.134 ^ place49546/X (sg13g2_buf_1)
               0.919  0.047  10.180 ^ u_survivor_store.margin_read_bank0[56]$_DFF_PN0_/RESET_B
                             9.357   data required time (library recovery time -0.518)
                            -0.823   slack (VIOLATED)

(five further placement buffers of the chain left out). No hold path was read on run AD, and no
layout picture of it is committed: it has no finished layout, so ``runs/route.png`` stays run AA's.

Strict antenna deck
-------------------

``make routed-antenna`` with ``BUILD`` a scratch folder and ``FINAL_INPUT`` a stage's database of
60f6001, three threads, 24 minutes a run. The probe layouts behaved as they should each time: the
bare gate was flagged in all seven Ant.b layers (457.7) and the protected gate passed.

- First detailed route, before its antenna round: 816 pieces in Ant.b, about 100 gates each
  reported as two pieces from Metal4 or Metal5 up to TopMetal2, at ratios of 200.5 to 605.9, most
  at standard cells west of the survivor column. The router's own antenna check found 91 nets there.
- Detailed route after its antenna round (``5_route``): 40 pieces, five gates, from Metal4 up, and
  none at an SRAM pin or at a gate that an SRAM drives. The gates, their cells and ratios:

  - (1,300.1, 1,468.6) µm: ``_117124_`` (a21oi_1), inputs from ``place48963``, ``place48801`` and
    ``place48795``; 245.7
  - (1,233.0, 1,419.3) µm: lane 0 metric 0 ``point_energy[86]`` (sdfrbpq_1), reset from
    ``place49731``; 682.7
  - (1,467.8, 1,105.7) µm: ``_154618_`` (a22oi_1), inputs from two lane registers and from
    ``place38667`` and ``place38235``; 528.2
  - (1,233.0, 1,177.3) µm: lane 0 metric 0 ``point_energy[53]`` (sdfrbpq_1), reset from
    ``place49736``; 514.9
  - (1,092.4, 742.9) µm: lane 1 ``stage3_combined_re[0]`` (sdfrbpq_1), reset from ``place49858``;
    200.6

  The deck gives the gate's place, not its pin or net; the cells were found by that place on the
  stage's database, and which of their inputs is flagged was not traced. The SRAM nets that the layout of 6b7318e broke (``A_ADDR[5]`` of point bank 0 and
  margin bank 1) are not among them.

Fifth attempt (b376a11)
-----------------------

Each diode takes a site free of every cell first. Placement: -0.07 ns, TNS -2.32 ns; 856 diodes
and then 322 more (moved or new) for pins that the repairs had moved; check passes (384 gates, the
farthest 14.68 µm from its diode). Tree, after its repair: -0.04 ns, TNS -0.09 ns, 2,173,441 µm2,
``core_clk`` registers 2.901 to 3.166 ns before routing. Global route: 9 diodes before routing and 1
after the repair, -1.74 ns first, -0.28 ns and TNS -15.97 ns after the repair and antenna round,
1,364 global-route cells at 100% and no overflow; the diode check passes (2,128 SRAM inputs, the
farthest 39.82 µm from its diode or tie; 384 gates, 14.68 µm). First detailed route: no violation
after six iterations (27,966, 7,176, 6,816, 165, 2, 2, 0), where the fourth attempt had ended with
84. The antenna round then found 96 nets, and its route was at one violation after its third
iteration when the session landed.

Not run on run AD
-----------------

The repair stages from the routed repair on, the GDS of the finished layout, the routed checks, the
strict deck on the finished layout and sign-off: the run had not reached them when the session
landed.
