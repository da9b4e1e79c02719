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

(five further placement buffers of the chain left out). The finished layout's worst setup and hold
paths are in ``runs/paths_AD.rst``, and its picture is ``runs/route.png``.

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

Fifth attempt (b376a11, then 2f9186d)
-------------------------------------

Each diode takes a site free of every cell first. Placement: -0.07 ns, TNS -2.32 ns; 856 diodes
and then 322 more (moved or new) for pins that the repairs had moved; check passes (384 gates, the
farthest 14.68 µm from its diode). Tree, after its repair: -0.04 ns, TNS -0.09 ns, 2,173,441 µm2,
``core_clk`` registers 2.901 to 3.166 ns before routing. Global route: 9 diodes before routing and 1
after the repair, -1.74 ns first, -0.28 ns and TNS -15.97 ns after the repair and antenna round,
1,364 global-route cells at 100% and no overflow; the diode check passes (2,128 SRAM inputs, the
farthest 39.82 µm from its diode or tie; 384 gates, 14.68 µm). First detailed route: no violation
after six iterations (27,966, 7,176, 6,816, 165, 2, 2, 0), where the fourth attempt had ended with
84. The antenna round found 96 nets, and its route ended with no violation after four iterations.

The stages from the routed repair to the closing ECO ran at b376a11 (the commits after it up to
6c08a7d change documents only), in two sessions: the routed repair in the first, the rest from the
last repair on in the second. The routing clean-up ran at 2f9186d, which adds it. Each figure is
from the stage's own extraction and mode reports (slow corner for setup, fast for hold, func mode);
router violations are those that the stage's last detailed route left.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Router violations
     - Notes
   * - detailed route and its antenna round (96 nets)
     - -0.78 (TNS -5.49)
     - 0.01 (the routed repair's first reading)
     - 0
     -
   * - routed repair (484 nets routed again, 22 in its antenna round)
     - -1.395
     - 0.080
     - 67
     - worst path ``u_traceback.trace_state[1]`` to itself through ``fanout55237`` (sg13g2_buf_1),
       which the electrical pass had put on a net of eight loads spread from y = 699 to 1,425 µm:
       0.32 pF at 1.62 ns of slew once routed. On its own extraction eight SRAM input pins miss
       the slew limit by up to 0.10 ns and four nets miss the fanout limit (up to 12 loads against 8)
   * - last repair (13 cells upsized, 4 registers given a later clock, 80 nets routed again, 4 in
       its antenna round)
     - -0.728
     - 0.080
     - 20
     - no slew or capacitance miss after its first pass; three fanout misses, each over the limit
       only with the antenna diodes of earlier antenna rounds counted (read on the clock routing
       stage's database: ``wire55241`` drives two buffers and twelve diodes, ``fanout55234`` eight
       gates and two diodes, ``wire55235`` seven gates and two diodes)
   * - last ECO (9 cells upsized, 17 nets routed again)
     - 0.031
     - 0.081
     - 4
     - the same three fanout misses
   * - clock routing (17 tree nets routed again)
     - 0.041
     - 0.048
     - 61
     - the same three fanout misses
   * - repair after clock routing (4 skew registers back on their tree nets, 3 outputs buffered,
       1 register given a later clock, 101 nets routed again)
     - 0.007
     - 0.101
     - 68
     - no slew, capacitance or fanout miss
   * - closing ECO (2 SRAM diodes, 32 nets routed again, 1 in its antenna round)
     - 0.017
     - 0.101
     - 40
     - diode check passes (2,128 SRAM inputs, 39.82 µm; 384 gates, 14.68 µm)
   * - routing clean-up (9 signal nets routed again, 20 iterations)
     - 0.017
     - 0.091
     - 0
     - one round; no antenna violation after it; slice and diode checks pass; no slew, capacitance
       or fanout miss in either mode at either corner

The routed repairs route their changed nets for at most eight iterations (finish settings). From
the routed repair on, each such route ended with 20 to 68 violations that its last iterations no
longer reduced: shorts and spacing on Metal4 to TopMetal1 between rerouted nets, among them the tree
nets ``clknet_7_40__leaf_trellis_clk`` and ``clknet_4_3__leaf_core_clk_regs``, and the supply shapes
over input SRAM B (x 321 to 366 µm, y 547 to 764 µm), and a few beside survivor margin bank 1.
Sign-off's LVS on the closing ECO's layout found them as three shorts, one of them joining VDD
and VSS through the tree net. Run AA's routed repairs had ended with none. The routing clean-up
(``flow/scripts/route_clean.tcl``, from 2f9186d the finished layout's stage) takes every signal net
that the closing ECO's last route names in a violation, destroys its wires and routes it again
from a new global route with a 20-iteration schedule, for up to three rounds. On a trial from the
repair after clock routing (three threads, scratch) one round left one short of 68, between a
rerouted net and one it met, which is why the stage has further rounds; on run AD's closing ECO one
round left none.

Finished layout
---------------

The tool's own lines behind the routing clean-up. The closing ECO's router report (40 violations,
first two)::

    violation type: Short
    	srcs: net:clknet_7_40__leaf_trellis_clk net:net44792
    	bbox = (340.5400, 693.0200) - (341.1400, 718.1800) on Layer TopMetal1
    violation type: Short
    	srcs: net:clknet_7_40__leaf_trellis_clk net:VDD
    	bbox = (341.6550, 653.7950) - (341.8650, 654.0850) on Layer Metal4

Sign-off's LVS on the closing ECO's layout (the first, stopped sign-off run)::

    FAIL  lvs          10 of 11 items passed, 945 s
            fail shorts: 3 shorts: VDD [_083446_/VDD (1546.80, 519.75)] with VSS [_083446_/VSS
            (1546.80, 519.75)] with clknet_4_3__leaf_core_clk_regs [clkbuf_leaf_46_core_clk_regs/A
            (351.60, 886.41)], _061631_ [...] with u_front_end.r_value[7] [...], _062754_ [...] with
            net54729 [...]

The routing clean-up at 2f9186d, and the same LVS after it::

    route_clean: round 1, 40 router violations, 9 signal nets in them
    route_clean: round 2, 0 router violations, 0 signal nets in them
    route_clean: 0 router violations remain
    PASS  lvs          11 of 11 items passed, 988 s

The strict deck's report on the finished GDS (``make routed-antenna``), last lines::

    Ant.b_TopMetal2 gate at (1190.40, 1055.47) ratio 202.5
    Ant.b_TopMetal2 gate at (1189.05, 1057.36) ratio 202.5
    antenna report build/flow/antenna/silverbell_eq.lyrdb: 8 items in 31 categories

At 2f9186d, in the same clone: ``make route-clean``, ``make gds``, then ``make -k routed-checks
THREADS=6`` on six cores beside ``signoff run signoff/silverbell_eq.toml -D build=build/flow -j 9
--record --out build/signoff-record`` on the other nine.

- Routed checks: floorplan, slices (3,067 registers, 0.00 µm), scan (8 chains), scan shift (every
  chain passes), exceptions (86 excepted endpoints in func, 7,101 in shift), SRAM diodes (2,128
  inputs, 39.82 µm; 384 gates, 14.68 µm) and the four-state reset check pass.
- Clock report, failing at each corner: ``core_clk`` registers spread over 0.415, 0.245 and 0.157 ns
  at slow, typical and fast (limits 0.30, 0.19 and 0.13 ns); at typical and fast one tree pin over
  its limit, ``clock_balance_17353976/A`` at 153.5 and 122.9 ps (150 and 115 ps); at slow the worst
  tree pin 205.2 ps against 210 ps. Eight of the SRAM clock pins' diodes sit on tree nets.
- Strict antenna deck (``make routed-antenna``, six threads), failing: the probes behaved (bare
  gate flagged, protected gate passed); on the GDS 8 pieces, one gate of ``_153901_``
  (sg13g2_a22oi_1, lane 0, at 1,190.4, 1,055.5 µm) at 202.5 in Ant.b from Metal4 up to TopMetal2.
  Its inputs come from ``place47321``, ``place38249``, ``place37802`` and lane 0's ``history[2]``;
  which of them is flagged was not traced. No SRAM pin and no gate that an SRAM drives is flagged.
  The same deck on the closing ECO's GDS (scratch, three threads) gave the same gate and ratio and
  nothing else.
- Record run, SIGNOFF FAIL: 27 groups pass, among them slack, electrical (19 of 19), routing, DRC
  (862 rules), LVS (11 of 11), antenna, clocks, IR drop (0.510%, 6.12 mV) and power (89.43 mW); the
  control-logic mutants are open (13 of 20, the first pending row); the record fails only on its
  own pending row, which had nothing left to excuse (excepted endpoints 14,363 against 14,363) and
  is removed at b222266, with ``runs/signoff.csv`` rewritten by the run. Setup 0.016667 ns (func,
  slow), hold 0.091409 ns (func, fast), recovery 0.124 ns at slow.
- The same clone's first sign-off run, on the closing ECO's layout before the clean-up existed, was
  stopped by hand after its LVS had found three shorts (one joining VDD and VSS through
  ``clknet_4_3__leaf_core_clk_regs``), the router violations above. A race between two makes run
  side by side in one build folder (both rewrote a stamp) and the probe runs' relative report path
  also stopped that round's routed checks; 2f9186d mends the path, and the checks now run in one
  make.

Release run at b222266 (``--release --out build/signoff-release``, fifteen cores, 15 minutes):
SIGNOFF FAIL, 28 groups pass, the record among them (17 of 17), and the control-logic mutants fail
(13 of 20), since a release admits no open item.
