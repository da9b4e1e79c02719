Run AA: the core reset change laid out from an empty build folder
================================================================

Run AA lays out the RTL of 6610e5e, whose settings link loads after a core reset only a word that
the fabric took after the release. It is ``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` in a
clean clone with ``HOME`` set to an empty folder and an empty build folder, with make pinned to
twelve cores. Three flow faults stopped or spoiled it on the way; after each fix the clone was brought
to the fixing commit and make went on from the stage that the fix changed, since the stamps follow
the content of each stage's inputs.

.. list-table::
   :header-rows: 1

   * - Commit
     - Stages that make ran at it
   * - 6610e5e
     - synthesis to the tree; the global route stopped (below)
   * - 7eadd03
     - global route, detailed route with its antenna round, its extraction
   * - ae9357f, 46f973d
     - routed repair, stopped by hand twice (below)
   * - 25680f2
     - routed repair, last repair, last ECO, clock routing; the views check failed on the pin table
   * - 396a2b9
     - finished database from the last ECO (``FINAL_INPUT``), GDS, views, routed checks, release run

Faults met
----------

Global route, at 6610e5e. The global route's antenna repair put a diode on ``s_axis_tvalid``, whose
net the placement holds from the timing repairs, and stopped::

    [INFO GRT-0302] Inserted 247 jumpers for 209 nets.
    [INFO GRT-0012] Found 49 antenna violations.
    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net s_axis_tvalid

The pin stands at (0, 1,006.6) µm and its only load, ``wire7944`` (sg13g2_buf_8), which the global
placement's repair put on the net, at (13.9, 559.4) µm, 447 µm away. At 7eadd03 the antenna repair
lifts the hold from the port nets for its own run and sets it again (148 nets); the timing repairs
still leave them alone. The distance of that buffer from its pin is not mended.

Routed repair, at 7eadd03. The setup repair stopped at its first move::

    [WARNING GRT-0304] Fail to restore routing segments from guides for net _027895_. The following pins are not covered: _108204_/B1 .
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_108128_/Y' and net '_027895_' at grid (1587600, 198000): found route to 1 pins, expected 2
    eco: setup repair stopped: RSZ-0074

The stage went on to its hold repair and routing with the routed database's -0.55 ns unrepaired, and
was stopped by hand. Eleven nets drew GRT-0304. No cell had moved between the global route and the
routed database (``_108204_``, ``_108546_`` and ``_143246_`` stand at the same place in both), and
the pins named lie across the edge of a global-route cell (``_108204_/B1`` spans x = 1,591.045 to
1,591.320 µm across the edge at 1,591.2 µm) with the guides on one side. A global route of the whole
block before the repair (ae9357f) gave the same nets and the same stop, and was taken out. Holding
the stopping net from the repair and starting again (46f973d) could not work, since the error's text
that the script receives is only ``RSZ-0074``; it was taken out too. At 25680f2 the repair, when it
stops so, runs again on the placement estimate for the nets that it changes and the extraction for
the rest, as the last repair and the last ECO do::

    eco: setup repair stopped: RSZ-0074
    worst slack max -0.54
    final |  0 | 48 | 38 | 0 | 0 | +0.0% | -0.135 | -184.9 | -0.5 | 12 | u_trellis.gen_lane\[1\].u_lane.stage2_combined_im\[82\]$_DFF_PN0_/D
    eco: setup repair on the placement estimate ended

Stages
------

Every figure is at the slow corner on sign-off's capacitance scale, in func mode, unless a line says
otherwise, from the stage's own log (estimates before routing) or its own extraction once routed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup (ns)
     - TNS (ns)
     - Hold (ns)
     - Notes
   * - synthesis
     - none
     - none
     - none
     - 92,009 cells: 86,805 logic cells, 5,196 buffers and ties, 8 SRAMs (run W's RTL gave 91,665)
   * - detailed placement
     - -0.07
     - not reported
     - 0.10
     - 2,068,432 µm2, 52%
   * - tree, after its repair
     - -0.06 (-0.31 before)
     - -0.20 (-26.82 before)
     - 0.10
     - 2,168,335 µm2; ``core_clk`` registers 2.886 to 3.057 ns (0.170 ns), worst tree pin 198.8 ps
       against 210 ps
   * - global route, after its repair and antenna round
     - -0.27 (-0.77 first, -0.24 after the repair)
     - -23.01
     - 0.10
     - mean use 70.3% of the global-route cells, 1,345 at 100%, no overflow (no congestion report
       written); antenna violations 242, then 0 after 247 jumpers and diodes
   * - detailed route and its antenna round (81 nets)
     - -0.55
     - -13.66
     - -0.05
     - 0 router violations
   * - routed repair (742 nets routed again, 13 in its antenna round)
     - -0.499
     - not reported
     - 0.093 (fast)
     - 0 router violations; slice check on its own database passes (3,067 registers, 0.00 µm).
       Worst path ``tb_bank`` to ``u_traceback.trace_state[0]`` through two sg13g2_buf_1 that
       drive 0.20 and 0.21 pF at 1.25 and 1.35 ns
   * - last repair (11 cells upsized, 21 registers given a later clock by one to three buffers,
       109 nets routed again)
     - 0.007 (-0.17 on the routed repair's extraction after the upsizing, before the skew)
     - not reported
     - 0.100 (fast)
     - no antenna violation; no slew, capacitance or fanout miss in either mode at either corner;
       slice check passes
   * - last ECO (6 cells upsized, 10 nets routed again, an antenna round of one net)
     - 0.007
     - not reported
     - 0.100 (fast)
     - no slew, capacitance or fanout miss; slice check passes
   * - clock routing (19 tree nets routed again, an antenna round of one net)
     - -0.168
     - not reported
     - 0.013 (fast)
     - no slew, capacitance or fanout miss; slice check passes. Worst path ``trellis_start`` to
       lane 0's ``tap_im[0]`` (-0.17 ns)

With their extraction and mode reports, the stages took 12 minutes for the global route, 36 for
the detailed route, 28 for the routed repair at 25680f2, 15 for the last repair, 23 for the last ECO
and 22 for the clock routing, with nothing else on their twelve cores.

The clock routing stage
-----------------------

On run AA the stage chose 19 tree nets, among them ``clock_slew_net_1153831`` (1,370 µm for pins
638 µm apart, 305 ps at slow against the limit of 210 ps) and ``clock_slew_net_553825`` (1,436 µm,
211 ps). Routing them again moved the tree's arrivals: setup at slow went from 0.007 to -0.168 ns,
on paths from ``trellis_start`` into lane 0's taps, and hold at fast from 0.100 to 0.013 ns. No
repair follows the stage, so the finished database was taken from the last ECO instead
(``FINAL_INPUT=build/flow/5_5_upsize.odb``, the make option for it), at the price of the tree pins
that the stage would have mended.

Sign-off
--------

At 396a2b9 (``doc/generated/pins.rst`` regenerated by ``make pin-table``: the pin placer spread the
pins along the same edges differently for the new netlist, and the views check had failed on the
old table), ``make signoff THREADS=12 SIGNOFF_FLAGS=--release FINAL_INPUT=build/flow/5_5_upsize.odb``
built the finished database, the GDS and the views (their check passes: ``core_clk`` insertion
2.486 to 2.996 ns at slow, 1.594 to 2.008 ns at typical, 1.099 to 1.422 ns at fast; trial top
level clean) and ran the routed checks. Floorplan (54.4%), slices (3,067 registers at 0.00 µm),
scan (8 chains of 882 to 883 flops, one lockup latch), the shift simulation of every chain, the
exception reach (21,480 and 21,477 timed endpoints in func and shift) and the four-state check
pass. The project's clock report fails at every corner, on slew as well as spread, since the tree
pins that the clock routing stage mends are left as the last ECO had them::

    corner   core_clk registers       spread   worst tree pin                  slew      limit
    slow     2.712 to 3.239 ns        0.527    clock_balance_12354179/A        304.8 ps  210 ps (5 pins over)
    typical  1.727 to 2.137 ns        0.410    clock_balance_12354179/A        255.2 ps  150 ps (6 pins over)
    fast     1.181 to 1.509 ns        0.329    clock_balance_12354179/A        221.9 ps  115 ps (8 pins over)

The release run followed in the same make with ``HOME`` empty and took 16 minutes::

    SIGNOFF FAIL silverbell_eq (not signed off): 27 passed; failed: mutants, record; not applicable: lock, frozen, rebuilt, levels, faults
    fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)
    fail excepted_endpoints: 14361, recorded as 14363 (within 0.02)

Setup at slow 0.006997 ns (lane 1, ``stage1_residual_im[18]`` to ``stage2_combined_re[69]``),
typical 1.571 ns, fast 2.272 ns; hold 0.10016 ns (func, fast); recovery 1.316 ns at slow;
electrical 19 of 19; clocks 16 of 16 (sign-off's tree slew 44.2 ps at typical against 150 ps, at
the registers' clock pins); IR drop VSS 0.512% and VDD 0.382%; 89.54 mW on the workload at typical;
54.4% of the core; 0 router violations; DRC and LVS clean with the kit's SRAMs as black boxes
(density and the kit's extra rules not run); antenna 0 nets. The lock group was not
applicable in the clone and compared nothing. The record group compares with
``runs/signoff.csv``, run W's record: the new settings link's flops change the endpoints that the
exceptions reach by two. The mutants' control survivors are 91, 94, 96, 98, 105, 109 and 110, and
17 (``flushed_1`` stuck at 1) survives in the all-modules draw (``runs/mutants.rst``).

Worst paths
-----------

From run AA's last ECO, the finished database (``5_5_upsize_func_slow_setup.rpt`` and
``5_5_upsize_func_fast_hold.rpt``, on its own extraction; the launch clock tree is left out). The
sign-off release run names the same endpoints (setup 0.006997 ns, hold 0.10016 ns). Setup at
slow, func::

    Startpoint: u_trellis.gen_lane[1].u_lane.stage1_residual_im[18]$_DFF_PN0_
    Endpoint: u_trellis.gen_lane[1].u_lane.stage2_combined_re[69]$_DFF_PN0_
        ...
         1    0.02    0.09    0.40    3.28 v u_trellis.gen_lane[1].u_lane.stage1_residual_im[18]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
         2    0.13    0.06    0.16    3.44 v rebuffer53217/X (sg13g2_buf_16)
         4    0.02    0.03    0.17    3.62 v place47303/X (sg13g2_buf_16)
         1    0.00    0.08    0.08    3.70 ^ _097781_/Y (sg13g2_nor2_2)
         1    0.01    0.18    0.20    3.89 v _097785_/Y (sg13g2_nand4_1)
         1    0.02    0.10    0.13    4.02 ^ _097791_/Y (sg13g2_nand2_2)
         5    0.16    0.08    0.17    4.19 ^ place44433/X (sg13g2_buf_16)
         3    0.02    0.08    0.21    4.40 ^ rebuffer55419/X (sg13g2_buf_2)
         3    0.02    0.08    0.18    4.58 ^ place44430/X (sg13g2_buf_2)
         1    0.00    0.07    0.09    4.67 v _107381_/Y (sg13g2_nand2_1)
         3    0.01    0.04    0.14    4.81 v place43902/X (sg13g2_buf_4)
         2    0.02    0.11    0.11    4.92 ^ _107574_/Y (sg13g2_inv_1)
         4    0.03    0.05    0.16    5.07 ^ place43113/X (sg13g2_buf_8)
         4    0.05    0.10    0.19    5.27 ^ place43112/X (sg13g2_buf_4)
         1    0.01    0.12    0.13    5.40 v _114812_/Y (sg13g2_a22oi_1)
         2    0.02    0.33    0.32    5.71 ^ _114813_/Y (sg13g2_xnor2_1)
         2    0.01    0.12    0.18    5.90 v _114820_/Y (sg13g2_nand2_1)
         1    0.00    0.04    0.15    6.04 v place40562/X (sg13g2_buf_1)
         1    0.01    0.07    0.08    6.12 ^ _115134_/Y (sg13g2_nand2_1)
         2    0.01    0.19    0.25    6.38 ^ _115135_/X (sg13g2_xor2_1)
         2    0.02    0.24    0.30    6.67 ^ _115330_/Y (sg13g2_xnor2_1)
         2    0.01    0.10    0.18    6.85 v _115362_/Y (sg13g2_nand2_2)
         1    0.01    0.06    0.10    6.95 ^ _115549_/Y (sg13g2_nand2_1)
         1    0.03    0.39    0.40    7.34 ^ _115550_/X (sg13g2_xor2_1)
         3    0.05    0.07    0.27    7.62 ^ place37200/X (sg13g2_buf_8)
         3    0.02    0.07    0.18    7.80 ^ _115589_/Y (sg13g2_nand2b_2)
         2    0.01    0.09    0.12    7.91 v _115591_/Y (sg13g2_nand2_1)
         3    0.01    0.09    0.11    8.03 ^ _115668_/Y (sg13g2_nand2_1)
         1    0.01    0.14    0.17    8.19 v _115671_/Y (sg13g2_nand3_1)
         2    0.02    0.09    0.13    8.32 ^ _115672_/Y (sg13g2_nand2_2)
         3    0.01    0.10    0.13    8.45 v _115714_/Y (sg13g2_nand2_2)
         1    0.01    0.06    0.10    8.54 ^ _115740_/Y (sg13g2_nand2_1)
         2    0.02    0.19    0.21    8.75 v _115741_/Y (sg13g2_nand2b_1)
         3    0.01    0.15    0.18    8.93 ^ _115829_/Y (sg13g2_nand3_1)
         1    0.00    0.06    0.12    9.05 v _115830_/Y (sg13g2_nand2_1)
         1    0.01    0.07    0.09    9.14 ^ _115883_/Y (sg13g2_nand2_1)
         1    0.05    0.25    0.25    9.38 v _115886_/Y (sg13g2_nand2_2)
         1    0.03    0.05    0.23    9.61 v place34261/X (sg13g2_buf_8)
                      0.05    0.00    9.62 v u_trellis.gen_lane[1].u_lane.stage2_combined_re[69]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                      9.62   data arrival time
        ...
                             -0.22    9.82   clock uncertainty
                              0.15    9.97   clock reconvergence pessimism
                             -0.35    9.62   library setup time
                                      9.62   data required time
    -----------------------------------------------------------------------------
                                      9.62   data required time
                                     -9.62   data arrival time
    -----------------------------------------------------------------------------
                                      0.01   slack (MET)

Hold at fast, func::

    Startpoint: g_im[15]$_DFFE_PN0P_
    Endpoint: u_trellis.gen_lane[0].u_lane.tap_im[15]$_DFFE_PN0P_
        ...
         3    0.01    0.05    0.14    1.28 ^ g_im[15]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         1    0.01    0.03    0.04    1.32 v _151906_/Y (sg13g2_nor2_1)
         1    0.00    0.02    0.06    1.38 ^ _151909_/Y (sg13g2_o21ai_1)
                      0.02    0.00    1.38 ^ u_trellis.gen_lane[0].u_lane.tap_im[15]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_2)
                                      1.38   data arrival time
        ...
                              0.05    1.41   clock uncertainty
                             -0.03    1.38   clock reconvergence pessimism
                             -0.10    1.28   library hold time
                                      1.28   data required time
    -----------------------------------------------------------------------------
                                      1.28   data required time
                                     -1.38   data arrival time
    -----------------------------------------------------------------------------
                                      0.10   slack (MET)

Where it stands
---------------

Run AA is the layout of the RTL at HEAD. Its setup, hold and every sign-off group but the mutants
and the record pass. Its clock tree misses the project's slew limits at five to eight pins a corner and
its spread at every corner, which run Z3's clock routing stage had mended on its own layout but which
here cost 0.175 ns of setup. A repair after the clock routing stage, or a clock routing stage that
keeps each register's arrival, is the next step.
