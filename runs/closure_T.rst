Closure pass T
==============

Run T is ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in a clean clone of main with an empty
build folder, started at c69bc99, the first build with only the corner north of the input pair
blocked. Before its routed repair began the clone moved to 4816a58, whose one change to the flow is
the routed repair's setup step (no buffer removal, below); every stage before it has the same inputs
at both commits, and make compares their content. The views check then stopped the make on the
committed pin table, which still showed the pins of run Q. The table was regenerated from run T's
abstract (35bda91), and the same ``make signoff`` at that commit reran only the views check, the
routed checks and the sign-off run. No stage was run by hand. Every figure is at the slow corner on
the capacitance scale that sign-off gives it, in func mode, unless a line says otherwise.

Stages
------

Synthesis, placement, the tree and the global route came out identical to run R2's (91,243 cells;
design area 2,062,643 µm² after placement, 2,158,127 µm² after the tree, 2,167,705 µm² after global
route), so run R2's figures and crossing counts (0 nets across input A, 185 across input B, 360
across the survivor column) hold for run T.

.. list-table:: Run T by stage
   :header-rows: 1

   * - Stage
     - Worst setup (ns)
     - TNS (ns)
     - Hold (ns)
     - Other
   * - detailed placement, ideal clocks
     - -0.09
     - -1.41
     - 0.10
     - 51% utilization
   * - clock tree, balance and repair
     - +0.14
     - 0.00
     - 0.10
     - ``core_clk`` registers 1.941 to 2.099 ns, ``fabric_clk`` 0.428 to 0.476 ns (placement
       parasitics)
   * - global route, before repair
     - -1.01
     - -145.92
     - 0.00
     - no overflow
   * - global route, repair and 106 diodes
     - -0.26
     - -10.49
     - 0.07
     - the repair stalled at -0.38 ns on ``stage2_combined_re``
   * - detailed route, extracted
     - -0.48
     - -4.43
     - 0.06
     - 0 violations after 14 iterations and one antenna round of 56 nets
   * - routed repair, extracted
     - -0.685
     - 
     - 0.091 (fast)
     - 213 nets routed again, antenna round of 10 nets
   * - last electrical repair, extracted
     - -0.401
     - 
     - 0.079 (fast)
     - 2 slew and capacitance misses to 0; 54.0% utilization

The stages took 18 minutes to detailed placement, 23 for the tree, 16 for the global route, 68 for
the detailed route with its antenna round, 42 for the routed repair and 37 for the last electrical
repair: about 3.5 hours from synthesis to the views.

Routed repair
-------------

On run S's routed database (scratch) the routed repair's setup step stopped at its first move:
removing a buffer merged a net that the electrical pass had just made, which the incremental
global route did not hold (GRT-0013). With buffer removal off the same repair ran to its end,
-2.56 to -0.49 ns, and run T's routed repair uses it. On run T the repair read -1.21 ns after its
electrical pass, whose fanout repair had put an ``sg13g2_buf_1`` on a lane's tap net, and ended at
-0.28 ns on its own estimate. Detailed routing gave that buffer 0.28 pF at 1.79 ns slew, and the
extraction read -0.685 ns on the endpoints behind it. The last electrical repair sized that net's
driver up, which cleared those endpoints.

Two repairs after the last electrical pass were tried on run T's routed repair in a scratch folder,
neither of them landed: sizing alone on the extraction took -0.401 to -0.395 ns, and sizing with
buffering ended at -0.511 ns. The worst path runs from
``u_trellis.gen_lane[0].u_lane.gen_metric[3].u_metric.energy_select[0]`` to
``stage5_saturated[3]`` through an ``sg13g2_nor3_2`` that drives 0.15 pF at 1.50 ns slew, a
single-drive gate on a long wire, which no size mends.

Clocks
------

From the project's clock report on the last electrical repair's extraction (``make clock-report``)::

    clock       sinks       count    min ns   mean ns    max ns   skew ns
    core_clk    registers    6799     2.133     2.273     2.529     0.397
    fabric_clk  registers      89     0.458     0.471     0.491     0.033

    core_clk        11063       2447         400.9       210  clkbuf_leaf_73_traceback_clk/A
    FAIL core_clk reaches 3 pins that are neither clock pins nor tree cells, such as ANTENNA_181/A ANTENNA_180/A ANTENNA_179/A
    FAIL core_clk: 36 tree pins over 210 ps
    FAIL core_clk registers spread over 0.397 ns, target 0.300 ns

The spread fell from run Q's 0.835 ns to 0.397 ns, and ``fabric_clk`` meets the target by far. The
late registers hang on the traceback tree's leaf buffers, whose inputs slew at up to 401 ps once
routed (142 ps at most on placement parasitics). The detailed route's antenna repair put three
diodes on a ``core_clk`` leaf net, which the report does not admit.

Electrical
----------

The flow's electrical report on the last repair lists two nets over the fanout limit of 8, both on
clock trees. ``clknet_0_fabric_clk`` has 11 loads from the tree stage on: the tree builder left nine
registers on the root net, and the balance then padded each of them with its own buffer chain. The
other, ``clknet_4_0__leaf_core_clk_regs``, reaches 10 only with the three antenna diodes, which
sign-off leaves out of the count. The flow's last electrical repair counts slew and capacitance
misses only, so it did not act on them.

Stage move of the combine (run U)
---------------------------------

On the global routes of run T the setup repair stalled at -0.38 ns on the lanes' second stage
(``stage2_combined_re``), as the stage budget of run S's placement had foreseen. A change of the lane
pipeline was therefore built in a clone of main and kept off main: cycle 2 stops the combine's
carry-save trees at seven rows and the energy's at four, and cycle 3 reduces them to two rows and
adds. Each lane gains 221 registers. Synthesized alone with the slow library, the lane's worst
register path into ``stage2_combined_re`` fell from 4.681 to 3.955 ns, into ``stage2_energy`` from
4.561 to 4.054 ns, and cycle 3's rose from 3.465 to 3.654 ns. The locked bench, the unit benches
and the lane comparison against the released lane passed at ``LANES`` 2, 3 and 4, and the exhaustive
saturation check passed once its row count followed the new outputs. Synthesis gave 88,418 cells and
1,087,297 µm².

Run U placed that netlist with the flow of 35bda91 in a scratch folder at three threads. Global
placement first stopped on the tie-cell check: one tie of ``u_survivor_store.u_margin_bank1`` stood
41.49 µm from its pin against the check's 40 µm (design review case F3). With the margin raised to
25 µm for this pilot alone, detailed placement read:

.. list-table:: Detailed placement, ideal clocks, slow corner
   :header-rows: 1

   * - Run
     - Worst setup (ns)
     - TNS (ns)
     - Worst endpoints
   * - T (R2)
     - -0.09
     - -1.41
     - lanes' second stage and ``stage5_saturated``
   * - U
     - -0.10
     - -1.20
     - ``energy_select`` (fourth stage), ``stage5_saturated``, ``stage1_residual_re``

No second-stage endpoint is among the worst in run U, and the worst slack is unchanged: the near
misses left are in stages 1, 4 and 5. The change is not on main, because its placement fails the
tie-cell check and the flow was not run past placement. The ties of each SRAM (206 on average, one
for each constant pin) crowd the first rows beyond the halo, and legalization then moves the last of
them along the row.

The change was reviewed from the specification by a separate check of its own, with these results:

.. list-table:: Review of the stage move
   :header-rows: 1
   :widths: 6 44 10 40

   * - Id
     - Case
     - Severity
     - Finding and cover
   * - L1
     - Carries dropped beyond 30 and 29 bits, clamped components, full-scale taps
     - none found
     - A Yosys ``sat`` miter of the released combine and its three-row sum against the new combine
       and cycle 3's trees, over all 132 input bits, proved equal in 35 s; a planted dropped carry
       gave a counterexample.
   * - L3
     - Reset values of the new registers and the first cycles after a core reset
     - none found
     - Sequential equivalence of the new lane against the released lane (11,105 of 11,105 points
       proved, reset in any cycle), for each lane count and index.
   * - L6
     - The committed saturation bench wires three rows and does not build against the new combine
     - high
     - The bench must change with the RTL; its patched form passed 4,194,304 checks.
   * - L7
     - The patched saturation bench adds the rows itself, so cycle 3's trees are covered by the
       lane comparison only
     - low
     - A dropped carry in cycle 3's tree: 0 mismatches in the saturation bench, about 2,000 a lane
       in the lane comparison.
   * - L8
     - Global placement fails the tie-cell check (41.49 µm against 40 µm, twice at two threads)
     - high
     - The parent commit places its farthest tie at 35.70 µm with the same settings. Case F3 of the
       design review, to be fixed in the tie placement, not in the limit.
   * - L9
     - The gain is small once placed, and cycle 3 loses most of its margin
     - medium
     - Per-stage worst slack after detailed placement, old to new: cycle 2 -0.059 to -0.044 ns
       (lane 0) and -0.064 to +0.004 ns (lane 1); cycle 3 +1.094 to +0.137 ns and +1.056 to +0.377
       ns. The worst cycle 3 path is 27 cells deep.
   * - L13
     - The specification counts 29 combine rows where the RTL has 33, and its register count of
       ``core_clk`` is out of date
     - low
     - Text only.

Cases L2, L4, L5 and L10 to L12 (offset constant, lane counts, recursion latency, slices, scan and
clock gating, area) found nothing. Routed timing and utilization of the change were not measured.
The move buys a few tens of picoseconds on placement and spends a nanosecond of cycle 3, so the
next pass works on the wires of the routed worst paths (single-drive gates on long nets, and stage
2's rows sliced by index, which puts the seven registers of one bit up to about 450 µm apart)
before any further change of the lane pipeline.

Sign-off
--------

The record run (``--record`` with ``--only size,bench,placement,slack,power,exceptions,constrained,routing``)
ran as the last step of ``make signoff`` at 35bda91 and wrote ``runs/signoff.csv``, committed at
6cc3f72. The release run (``signoff run signoff/silverbell_eq.toml -D build=build/flow -j 12
--release``) was started by hand in the same clone at 6cc3f72, with ``HOME`` pointing at an empty
folder, and ended::

    FAIL  electrical   13 of 19 items passed
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_fabric_clk/X 11 (at most 8)
    FAIL  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.40063 ns (at least 0), ...energy_select[0]$_DFF_PN0_/Q
            to ...stage5_saturated[3]$_DFF_PN0_/D; 10 of 14242 endpoints miss, by 0.5589
    FAIL  mutants      1 of 2 items passed
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF FAIL silverbell_eq (not signed off): 27 passed; failed: mutants, slack, electrical

The worst setup and hold paths are in ``runs/paths_T.rst``. The fanout item fails the same way in both modes and at all three corners. Antenna diodes count as
capacitance and not as fanout, so the leaf net with three diodes passes.

A first release run on the same commit had been started with ``HOME`` unset. Its LVS extractor
stopped with signal 11 before reading the layout, and so did a run of the LVS check alone; magic
stops the same way on a script that only prints a line when ``HOME`` is unset, and runs it with an
empty ``HOME``. Every other group of that run gave the result above. The verdict of release 1.1 is
the second run's.
