Clock routing passes Z to Z3
============================

Runs Z, Z2 and Z3 build the clock routing stage again on run W's last ECO, as run Y did, each time
with one more rule in ``flow/scripts/clock_route.tcl``. Each is ``make signoff THREADS=12
SIGNOFF_FLAGS=--release`` in a clean clone of its commit, with ``HOME`` set to an empty folder and a
build folder copied from the run before, stamps included, so that make ran the clock routing stage
and everything after it and no earlier stage.

Run Y at typical and fast
-------------------------

The clock report was one make target for all three corners, and make stopped it at the slow
corner's spread miss, so run Y's typical and fast rows had never been produced. The report was run
on run Y's database and extraction at both corners by hand, with the script of 4ad204e. At
typical::

    core_clk    registers    6972     1.796     1.861     2.048     0.251
    core_clk        11743       2698         150.4       150  clock_slew_053932/A
    FAIL core_clk: 1 tree pins over 150 ps
    FAIL core_clk: 150.4 ps at clock_slew_053932/A
    FAIL core_clk registers spread over 0.251 ns, target 0.190 ns

and at fast::

    FAIL core_clk: 1 tree pins over 115 ps
    FAIL core_clk: 126.5 ps at clock_slew_053932/A
    FAIL core_clk registers spread over 0.180 ns, target 0.130 ns

So run Y also missed the tree's slew limit at typical and fast, at one pin, and the README's line
that no tree pin was over its limit held at slow only. The pin is the far load of
``clknet_3_3_0_core_clk_regs``, a buf_16 driving two loads over 969 µm of Metal4 and Metal5 (186 ps
at slow, under the 210 ps there). The limits at typical and fast scale with the cells' speed, but a
wire's edge does not: wire-dominated edges at fast ran at 0.68 of their slow figure, against the
limits' 0.55. The clock report is now one make target a corner (b820dba), so that make -k runs all
three.

The register arrivals of run Y, split by the branch that clocks them (ns, without the 42 registers
that the last repair delays on purpose, which come last)::

    branch                   sinks   slow           typical        fast
    trellis gate              4157   2.816-3.025    1.796-1.929    1.223-1.317
    estimator gate            1690   2.842-3.005    1.806-1.909    1.228-1.306
    ungated                    652   2.846-3.088    1.818-1.979    1.257-1.380
    traceback gate             439   2.885-2.965    1.826-1.882    1.239-1.282
    delayed on purpose          42   2.948-3.207    1.884-2.048    1.287-1.403

Without the delayed registers, run Y's tree spreads over 0.273, 0.182 and 0.157 ns at slow, typical
and fast. The seven latest registers (lane 1, second stage) carry three sg13g2_buf_2 each, 0.33 ns at
slow and 0.13 ns at fast, which alone is the whole fast target. Their setup slack after the delay
is 0.058 to 0.112 ns at slow, so taking one buffer away (0.11 ns) would leave most of them failing.
The latest registers not delayed on purpose hang on ``clknet_3_3_0_core_clk_regs``.

Run Z: slow nets too
--------------------

Run Z (b820dba) adds a second rule to the stage: a tree net over 200 µm whose far load slews over
140 ps at slow on the last ECO's extraction is routed again as well. The stage chose 25 nets, run
Y's 17 and eight long nets of 796 to 1,275 µm with loads at 145 to 186 ps. ``clknet_3_3_0_core_clk_regs``
came out at 776 µm (969 µm before) and no longer the worst, but ``clock_slew_net_353891``, which
the rule also chose (179 ps at slow), came out at 1,119 µm, against 896 µm in run Y, and its far
load ``clock_slew_1853950/A`` slewed 183.8, 143.8 and 119.1 ps at slow, typical and fast. The fast
limit is 115 ps. From the stage's log, its mode report and the clock report at fast::

    clock_route: clknet_3_3_0_core_clk_regs routed 969 um, pins 701 um apart, slew 186 ps
    clock_route: clock_slew_net_353891 routed 1260 um, pins 780 um apart, slew 179 ps
    clock_route: 25 detoured or slow tree nets
    antenna round 1: 1 nets
    [INFO GRT-0015] Inserted 2 diodes.
    clock_route: clknet_3_3_0_core_clk_regs now 776 um
    clock_route: clock_slew_net_353891 now 1119 um
    func fast: setup 2.271 ns, hold 0.031 ns
    core_clk        11743       2698         119.1       115  clock_slew_1853950/A
    FAIL core_clk: 119.1 ps at clock_slew_1853950/A

Setup at slow was 0.007 ns and hold 0.031 ns (func, fast). The spread was 0.390, 0.245 and
0.173 ns. The run was stopped when the release run began.

Run Z2: Metal5 and TopMetal1 alone
----------------------------------

Run Z had left Metal4 open to the nets routed again, and the router ran some vertical spans on it.
Run Z2 (3018d5f) gives those nets Metal5 and TopMetal1 alone, which cross the SRAMs both ways. The
router ended with no violation, and the antenna round found no net. ``clock_slew_net_353891`` was
again 1,119 µm and its far load slewed 121 ps at fast (the stage's extraction, read by hand), so
the layers were not the cause::

    antenna round 1: 0 nets
    clock_route: clock_slew_net_353891 now 1119 um
    func slow: setup 0.007 ns, hold 0.178 ns
    func fast: setup 2.271 ns, hold 0.027 ns

The run was stopped while the views were written.

The net's pins explain it. Its driver, ``clock_slew_353896``, stands at (274, 798) µm among four
balance buffers 80 to 200 µm away, and the fifth load, ``clock_slew_1853950``, stands at (463, 461)
µm, 526 µm from the driver and 334 µm from the driver's own driver ``clkbuf_4_6__f_core_clk_regs``
at (627, 631) µm, which drove nothing else. The tree stage's slew repair had placed the buffer
among most of its loads and hung the far one on it too.

Run Z3: far loads move up a level
---------------------------------

Run Z3 (89d1648) adds a third rule: on a net chosen for its slew, a load that stands over 100 µm
nearer the driver's own driver than the driver moves onto the driver's input net, where that net
has room under the fanout limit of eight, and both nets are routed again. On the last ECO the rule
moved that one load and no other. From the stage's log::

    clock_route: clock_slew_net_353891 routed 1260 um, pins 780 um apart, slew 179 ps
    clock_route: clock_slew_1853950 moves from clock_slew_net_353891 (532 um) to clknet_4_6__leaf_core_clk_regs (327 um)
    clock_route: 26 detoured, slow or changed tree nets
        Completing 100% with 0 violations.
    antenna round 1: 0 nets
    clock_route: clock_slew_net_353891 now 295 um
    clock_route: clknet_4_6__leaf_core_clk_regs now 838 um

The 25 chosen nets went from 23,092 to 16,224 µm, and the changed parent net from 509 to 838 µm.
The stage took 23 minutes at 12 threads, its extraction and mode reports 7 more, the finished
database, GDS and views 10, and the routed checks 7.

Clocks
------

From the project's clock report on run Z3's clock routing stage (``make clock-report``, one target a
corner, part of the routed checks)::

    corner   core_clk registers        skew    worst tree pin            max slew  limit
    slow     2.806 to 3.201 ns        0.396    clkbuf_6_1_0_trellis_clk/A  174.7 ps   210 ps
    typical  1.793 to 2.042 ns        0.249    clkbuf_6_1_0_trellis_clk/A  135.0 ps   150 ps
    fast     1.222 to 1.396 ns        0.174    clkbuf_6_1_0_trellis_clk/A  114.2 ps   115 ps
    FAIL core_clk registers spread over 0.396 ns, target 0.300 ns      (and 0.190, 0.130 ns)

Every tree pin is within its limit at every corner, the first run of which that holds. The worst
pin, at 114.2 ps against 115 ps at fast, is a load of ``clock_slew_net_853935``, which drives eight
trellis buffers over 650 µm from the middle of their row. The fabric tree spreads over 0.079, 0.058
and 0.044 ns. The register arrivals by branch (ns), without the 42 registers delayed on purpose::

    branch                   sinks   slow           typical        fast
    trellis gate              4157   2.806-3.023    1.793-1.930    1.222-1.319
    estimator gate            1690   2.842-3.005    1.806-1.909    1.228-1.306
    ungated                    652   2.827-3.089    1.799-1.959    1.242-1.358
    traceback gate             439   2.885-2.981    1.826-1.900    1.239-1.297
    delayed on purpose          42   2.934-3.201    1.875-2.042    1.282-1.397

Without the delayed registers the tree spreads over 0.283, 0.166 and 0.135 ns, within the slow and
typical targets and 5 ps over the fast one. The delayed registers, up to 0.39 ns after the earliest
at slow, set the miss at every corner, and the spread stays in ``signoff/pending``.

Stages
------

Every figure is at the slow corner on sign-off's capacitance scale, in func mode, unless a line says
otherwise, and comes from the stage's own extraction. The stages up to the last ECO are run W's
(``runs/closure_W.rst``).

.. list-table:: The clock routing stage in runs Y to Z3
   :header-rows: 1

   * - Run
     - Worst setup (ns)
     - Hold, fast (ns)
     - Nets routed again
     - Worst tree pin at fast (limit 115 ps)
   * - Y (4ad204e)
     - 0.002
     - 0.029
     - 17, antenna round of one net with two diodes
     - 126.5 ps, far load of ``clknet_3_3_0_core_clk_regs``
   * - Z (b820dba)
     - 0.007
     - 0.031
     - 25, antenna round of one net with two diodes
     - 119.1 ps, far load of ``clock_slew_net_353891``
   * - Z2 (3018d5f)
     - 0.007
     - 0.027
     - 25 on Metal5 and TopMetal1, no antenna repair
     - 121 ps, the same load
   * - Z3 (89d1648)
     - 0.006
     - 0.036
     - 26, one load moved, no antenna repair
     - 114.2 ps, a load of ``clock_slew_net_853935``

Shift mode gave the same hold figures at fast in each run, and setup in shift kept over 19 ns.

Sign-off
--------

The make went on from run Z3's clock routing stage to the finished database, the GDS, the views
(their check passes: ``core_clk`` insertion 2.581 to 2.987 ns at slow, 1.660 to 1.932 ns at typical
and 1.141 to 1.324 ns at fast, the pin table equal to the abstract, the trial top level clean) and
the routed checks: floorplan (54.5%), slices (3,067 registers at 0.00 µm), scan (8 chains of 882
to 883 flops, the same report as run Y's), the shift simulation of every chain, the exception reach
(the same endpoints as run Y in both modes) and the four-state check pass, and the clock report
fails on the spread at each corner (above). The release run followed in the same make, with
``HOME`` set to an empty folder, and took 34 minutes while a KLayout job and three timing reports
shared the machine.

It gave SIGNOFF FAIL with 29 groups passing and one failing, the control-logic mutants (13 of 20,
the same seven survivors; the bench is locked). From its output::

    PASS  electrical   19 of 19 items passed, 472 s
    PASS  slack        39 of 39 items passed, 490 s
    FAIL  mutants      1 of 2 items passed, 575 s
    PASS  clocks       16 of 16 items passed, 808 s
    PASS  ir           2 of 2 items passed, 1314 s
    PASS  routing      6 of 6 items passed, 1422 s
    PASS  lvs          11 of 11 items passed, 1958 s
    PASS  drc          3 of 3 items passed, 2040 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=1.4892e+06 wire_length_um=5.7646e+06 power_mw=89.319 period_ns=7.5
             setup_slack_ns=0.005737 hold_slack_ns=0.036241
    SIGNOFF FAIL silverbell_eq (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Setup at slow is 0.005737 ns in func, on the same lane 1 path as runs W and Y, launched 2.871 ns and
captured 2.592 ns after the edge, the capture register delayed by its skew buffers::

    u_trellis.gen_lane[1].u_lane.stage1_residual_re[33]$_DFF_PN0_/CLK   2.8710
    u_trellis.gen_lane[1].u_lane.stage1_residual_re[33]$_DFF_PN0_/Q     3.2757 v
    u_trellis.gen_lane[1].u_lane.stage2_combined_im[35]$_DFF_PN0_/D     9.7078 ^
    capture clock 10.0923, uncertainty -0.225, reconvergence +0.1843, library setup -0.3381
    required 9.7135                                                     slack 0.0057

Hold is 0.0362 ns (func, fast), from a register on the load that the stage moved up a level to a
scan data pin in the estimator::

    clkbuf_4_6__f_core_clk_regs/X (sg13g2_buf_16)                       1.0030 ^
    clock_slew_1853950/X, clkbuf_leaf_99_core_clk_regs/X                1.1229 ^
    u_input_buffer.write_address[4]$_DFF_PN0_/Q (sdfrbpq_1)    0.1302   1.2535 v
    g_im[178]$_DFFE_PN0P_/SCD                                           1.2540 v
    CLK at 1.2765 (clkbuf_leaf_59_estimator_clk), uncertainty 0.05, reconvergence -0.0132,
    library hold -0.0956, required 1.2177                               slack 0.0363

Typical setup is 1.561 ns. IR drop (static, ideal supplies on the TopMetal1 pins): VSS 0.53%
(6.35 mV), VDD 0.42% (5.07 mV), at 89.32 mW. The record group passes against run W's
``runs/signoff.csv``. DRC ran without the kit's extra rules and density, as sign-off does for a
release of this size, and LVS and DRC treat the kit's SRAMs as black boxes. The electrical group no
longer needs its note on antenna diodes, since no diode sits on a tree net. The routed picture
(``runs/route.png``) drawn from run Z3's database is the same file, byte for byte, as run Y's: the
26 nets do not show at its scale.

The stricter copy of the kit's antenna deck (``runs/closure_Y.rst``) was run on run Z3's GDS beside
the release run, 41 minutes on one thread. It reports the same 38 pieces at the same places as on
runs W and Y, six gates at cumulative ratios of 200.7 to 240.2 against 200, five of them inside the
survivor SRAMs' own layout. Sign-off's antenna group passes.

The build folders of runs Z and Z2 were deleted once run Z3 was recorded, so the lines above are
all that is kept of them. Not checked in run Z3: the kit's extra DRC rules and density, the inside of the SRAMs in LVS and
DRC, and the clock report's figures on a full rebuild from a clean checkout at 89d1648. Runs Z and
Z2 ran no sign-off, and run Z2 no clock report of its own (its figures are the stage's reports and
one slew reading at fast by hand).
