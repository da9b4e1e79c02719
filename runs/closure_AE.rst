Run AE: the clock tree ECO on run AD's closing ECO
==================================================

Run AE takes run AD's layout from its closing ECO (``runs/closure_AD.rst``) through the clock tree
ECO (``make clock-eco``, stage 5_9_clock_eco, ``flow/scripts/clock_eco.tcl``) and the routing
clean-up after it (``make route-clean``, 5_10_route_clean), at 337549f. Its build folder is a copy
of run AD's, with the stages to the closing ECO as run AD built them (b376a11); the stamps are
content hashes, so make went on from the clock tree ECO, the one stage whose inputs had changed. The
clone is clean, HOME empty, twelve threads pinned to twelve cores.

On run AD's finished layout the project's clock report failed at every corner: ``core_clk``
registers spread over 0.415, 0.245 and 0.157 ns at slow, typical and fast, and one tree pin,
``clock_balance_17353976/A``, slewed 153.5 ps at typical and 122.9 ps at fast, past 150 and 115 ps.

Cause, read on run AD's finished layout
---------------------------------------

Read with the clock report's own arrivals (late arrival of the rising edge at slow, on run AD's
routing clean-up and its extraction, scratch, four threads; the closing ECO before it reads the same
0.4151 ns spread at slow in the stage's log below):

- The slow tree pin is the far end of ``clock_slew_net_853788``: ``clock_slew_853793``
  (sg13g2_buf_16 at 1,589.8, 264.6 µm) drives five leaf buffers and a clock load within 230 µm and
  ``clock_balance_17353976`` (sg13g2_buf_2 at 910.6, 366.7 µm, 784 µm away), which clocks
  ``estimator_buffer`` alone. The clock routing stage had routed the net at 1,320 µm. At slow that
  pin slewed 205.2 ps, at typical 153.5 ps, at fast 122.9 ps.
- The latest registers (3.154 ns) are five survivor store prediction rows behind
  ``clock_balance_1153814`` (sg13g2_buf_2), which drives ``clkbuf_leaf_7_traceback_clk`` 160 µm
  away (0.227 ns through the buffer and its wire); next come the survivor margins ``sv_margin[*]``
  behind ``clock_balance_8753890`` (sg13g2_buf_2, 0.242 ns into ``clkbuf_7_92__f_trellis_clk`` at
  177 ps of slew), 3.14 to 3.11 ns. These are balance buffers that the tree stage put on branches
  that were early before routing. Their registers' data inputs had 3.5 to 3.8 ns of setup slack.
- The earliest registers (2.739 ns) are lane 0's stage registers behind two balance buffers of the
  trellis tree. 99% of the registers arrive by 3.015 ns, so a few late branches set the spread.

The stage
---------

``flow/scripts/clock_eco.tcl`` opens the closing ECO's database with its extraction and:

- puts a repeater (sg13g2_buf_8) midway on each tree wire whose far pin slews past 185 ps at slow
  and stands more than 200 µm from its driver (the bound is the typical and fast limits scaled by
  that pin's ratios of slew between the corners, 0.748 and 0.599, less 7 ps);
- sizes tree buffers one at a time: a larger size for a cell above the latest registers and none of
  the earliest, a smaller one for a cell above the earliest and none of the latest, each move timed
  on the extraction and kept if the spread at slow narrows by 2 ps, no pin that the cell loads or
  drives slews past the bound, setup stays at or above 0.0167 ns (the input's) and hold at or
  above 0.05 ns;
- repairs setup or hold only where they read worse than on its input (neither did), then routes the
  changed nets with the routed repairs' eight-iteration schedule.

Its log (337549f)::

    clock_eco: input setup 0.0167 ns, hold 0.1012 ns; guards 0.0167 and 0.0500 ns
    clock_eco: clock_balance_17353976/A at 205.2 ps, 784 um from its driver on clock_slew_net_853788: repeater clock_repeat_055512 at (1253.5, 317.4)
    clock_eco: 6974 registers, 2648 tree cells, spread 0.4151 ns at slow
    clock_eco: move 1: clkbuf_3_2_0_trellis_clk sg13g2_buf_16 to sg13g2_buf_8, spread 0.4004 ns
    clock_eco: move 2: clock_balance_1153814 sg13g2_buf_2 to sg13g2_buf_4, spread 0.3861 ns
    clock_eco: move 3: clock_balance_8753890 sg13g2_buf_2 to sg13g2_buf_4, spread 0.3689 ns
    clock_eco: move 4: clock_balance_953812 sg13g2_buf_2 to sg13g2_buf_4, spread 0.3472 ns
    clock_eco: move 5: clock_balance_1153814 sg13g2_buf_4 to sg13g2_buf_8, spread 0.3262 ns
    clock_eco: move 6: clkbuf_2_1_0_traceback_clk sg13g2_buf_16 to sg13g2_buf_8, spread 0.3190 ns (registers 2.7597 to 3.0787 ns), setup 0.0217, hold 0.1013 ns
    clock_eco: no move narrows the spread of 0.3190 ns by 0.002 ns, of 17 tried
    clock_eco: 12 nets to route again

(the lines of moves 1 to 5 are cut after the spread). The 0.3190 ns is the estimate on the input's
extraction with the changed nets' placement estimate, and routing did not keep it (below).

Stages
------

Slow corner for setup, fast for hold, func mode, on each stage's own extraction and mode reports;
router violations are those that the stage's last detailed route left.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Router violations
     - Notes
   * - closing ECO (run AD, b376a11)
     - 0.017
     - 0.101
     - 40
     - input, as in ``runs/closure_AD.rst``
   * - clock tree ECO (1 repeater, 6 cells resized, 12 nets routed again)
     - 0.003
     - 0.092
     - 20
     - no antenna violation; slice check (3,067 registers, 0.00 µm) and diode check (2,128 SRAM
       inputs, 39.82 µm; 384 gates, 14.68 µm) pass; no slew or capacitance miss in either mode at
       either corner. Shift mode: setup 19.413 ns, hold 0.092 ns
   * - routing clean-up (9 signal nets routed again, 20 iterations)
     - 0.003
     - 0.092
     - 0
     - one round (20 violations, then none); the same nine nets as run AD's clean-up; slice and
       diode checks pass as above; no slew or capacitance miss

The routed spread came out wider than the estimate, 0.400 ns against 0.319 ns at slow:
legalization moved the three upsized balance cells, which had no room beside them in the survivor
SRAMs' channel, 29 to 123 µm (``clock_balance_8753890`` from x 1,765.4 to 1,888.8 µm,
``clock_balance_1153814`` from 1,957.9 to 2,040.0 µm), and their nets, routed again, came out
longer: ``clock_balance_87_net53885`` 145.8 to 266.2 µm, ``clock_balance_11_net53809`` 168.2 to
231.2 µm, ``clknet_6_46_0_trellis_clk`` 253.4 to 387.5 µm. The cells resized where they stood kept
their nets' lengths within 1% (``clknet_3_2_0_trellis_clk`` 239.7 and 241.1 µm,
``clknet_2_1_0_traceback_clk`` 472.6 and 471.1 µm).

Finished layout: clock report
-----------------------------

``make clock-report`` on the routing clean-up's extraction (routed checks, below); corner, spread of
``core_clk``'s 6,974 registers, earliest and latest arrival, worst tree pin:

.. list-table::
   :header-rows: 1

   * - Corner
     - Spread (ns)
     - Limit (ns)
     - Release 1.1 (ns)
     - Arrivals (ns)
     - Worst tree pin (ps)
     - Limit (ps)
   * - slow
     - 0.400
     - 0.30
     - 0.396
     - 2.756 to 3.156
     - 171.6, ``clkbuf_6_51_0_trellis_clk/A``
     - 210
   * - typical
     - 0.249
     - 0.19
     - 0.249
     - 1.756 to 2.005
     - 131.8, ``clkbuf_leaf_105_core_clk_regs/A``
     - 150
   * - fast
     - 0.168
     - 0.13
     - 0.174
     - 1.193 to 1.361
     - 109.0, ``clkbuf_leaf_105_core_clk_regs/A``
     - 115

Every tree pin is within its limit at every corner. The spread misses the specification at every
corner, and at slow it is 4 ps wider than release 1.1's 0.396 ns (run AD: 0.415 ns). The latest
registers at slow are now the survivor margins behind ``clock_balance_8753890``
(``sv_margin[21]``, 3.154 ns on the clock tree ECO's extraction), whose branch the move above
slowed.

Run AF: a second version of the stage
-------------------------------------

Run AF ran a second version of the stage (e9f5ee4) on another copy of run AD's build folder: a
move that keeps the spread but takes one of several equally late or early branches off the extreme
is kept too, rejected moves are tried again after each kept one, and each new size must find a
free place within 10 µm of the cell's centre, where the kept move puts it. On the extraction it
made 18 moves (14 that downsize 13 buffers of the trellis, traceback, estimator and register trees
above the earliest registers, four that take balance buffers to sg13g2_buf_1, and none that
upsizes) and read 0.3380 ns at slow, setup 0.0432 ns and hold 0.0933 ns; 38
nets were routed again. Routed, its incremental global route laid ``clknet_2_1_0_traceback_clk``
(driver and four loads in a 456.0 µm box beside the survivor SRAM column) 600 µm west round the
column, over 1,760.5 µm against run AD's 472.6 µm. On its extraction that tree pin
(``clkbuf_4_7__f_traceback_clk/A``) slewed 646.3 ps at slow, ``core_clk`` spread 0.488, 0.381 and
0.320 ns, and hold at fast read -0.137 ns on the survivor margins' read registers behind it. Four
clean-ups that routed the net again, with a detour check (4a0343d), with Metal4 open to tree nets
(ddbb0e4), with a pin of each net taken off and put back (dee5847) and with the layers set before
the incremental route (27f70bc), each laid it at the same 1,760.5 µm in its first two rounds and
was stopped in its third; the first clean-up, of e9f5ee4 itself, had no detour check and ended
with no router violation. That version was taken back
(3eaf65e), and run AE's layout is the finished one. What is left untried: keeping a resized tree
cell's wires, or routing the resized tree nets before the signal nets around them.

The tool's lines. Run AF's clock tree ECO, its mode reports at fast and the worst hold path's
capture side (``5_9_clock_eco_func_fast_hold.rpt``)::

    clock_eco: 18 moves, spread at slow 0.4151 to 0.3380 ns on the extraction
    clock_eco: 38 nets to route again
    func fast: setup 2.291 ns, hold -0.137 ns
     4    0.32    0.03    0.06    1.05 ^ clkbuf_2_1_0_traceback_clk/X (sg13g2_buf_8)
     5    0.11    0.04    0.40    1.45 ^ clkbuf_4_6__f_traceback_clk/X (sg13g2_buf_16)
                                 -0.14   slack (VIOLATED)

The clock report's script, with its report written to a scratch folder and its closing error left
out, at slow on the clock tree ECO's extraction (scratch, one thread)::

    core_clk    registers    6974     2.825     2.910     3.312     0.488
    core_clk        11609       2648         646.3       210  clkbuf_4_7__f_traceback_clk/A

The clean-up of dee5847 (each of the four read alike)::

    route_clean: tree net clknet_2_1_0_traceback_clk routed over 1760.5 um, pins' box 456.0 um
    route_clean: round 1, 40 router violations, 9 signal nets in them, 1 detoured tree nets
    route_clean: tree net clknet_2_1_0_traceback_clk routed over 1760.5 um, pins' box 456.0 um
    route_clean: round 2, 0 router violations, 0 signal nets in them, 1 detoured tree nets

Not checked on run AF: the GDS, the routed checks and sign-off, since its layout was not kept.

Sign-off
--------

At 337549f, in run AE's clone: ``make -k routed-checks THREADS=6`` on six cores beside ``signoff
run signoff/silverbell_eq.toml -D build=build/flow -j 9 --record --out build/signoff-record`` on
the other nine.

- Record run: SIGNOFF OPEN, 27 groups pass, the control-logic mutants open (13 of 20 against 14,
  27 of 30 in all). Setup 0.003492 ns at slow (func, ``u_trellis.gen_lane[1].u_lane.stage1_residual_im[18]``
  and on), 1.602 ns at typical; hold 0.09221 ns at fast (func and shift); recovery 0.151 ns at slow.
  Electrical 19 of 19, routing, DRC (862 rules), LVS 11 of 11, sign-off's antenna and clock groups
  pass; IR drop 0.510% (6.12 mV, VSS); power 89.45 mW at typical on the bench workload; cell area
  1,488,666 µm², 54.5% of the core. Worst paths: ``runs/paths_AE.rst``; figures:
  ``runs/signoff.csv``.
- Routed checks: floorplan, slices (3,067 registers, 0.00 µm), scan (8 chains of 882 to 883
  flops), scan shift (every chain passes), exceptions (86 excepted endpoints in func, 7,101 in
  shift), SRAM diodes (2,128 inputs, 39.82 µm; 384 gates, 14.68 µm) and the four-state reset check
  pass. The clock report fails at every corner on the spread alone (table above). The strict
  antenna deck fails on the same gate as on run AD::

    Ant.b_TopMetal2 gate at (1190.40, 1055.47) ratio 202.5
    Ant.b_TopMetal2 gate at (1189.05, 1057.36) ratio 202.5
    antenna report build/flow/antenna/silverbell_eq.lyrdb: 8 items in 31 categories

The clock report's last lines at slow::

    core_clk        11608       2648         171.6       210  clkbuf_6_51_0_trellis_clk/A
    FAIL core_clk registers spread over 0.400 ns, target 0.300 ns
    clock check failed

No release run was made of run AE. The picture of its finished layout is ``runs/route.png``.
