Closure pass P
==============

Run P is ``make signoff THREADS=12`` from a clean clone of main into an empty build folder, on the
retimed RTL (7576f55, 6fc5bc6) and the frozen outline. It started on commit daaae11 and stopped at
detailed placement on the new tie check (below). The clone was taken again at 346aa9f and
``make signoff`` started again on the same build folder: the stages run again only when the content
of their inputs changes, so synthesis, the floorplan, scan replacement, slices, the power grid and
global placement (all built from files that 346aa9f did not change) were kept, and detailed
placement and every later stage ran on 346aa9f. Commit 2266f7a, which changes only the routed
repair's script and settings, was pulled into the clone during global routing, before the routed
repair began. This record gives the causes found, the fix for each, and the figures before and after.

Tie cells beside SRAM pins
--------------------------

Run N's routing, DRC and LVS failures were six TopMetal1 shorts over survivor SRAM margin bank 1,
each on a tie-high net to a bit-mask pin from a tie cell placed on the far side of the SRAM
(``runs/closure_N.rst``). Synthesis gives every constant SRAM input its own tie cell: 1,648 of them
drive SRAM pins. After global placement, ``flow/scripts/ties.tcl`` now moves each to just outside the
SRAM's halo on its pin's side, before legalization, and a check fails when any stands farther from
its pin than the halo and 20 µm (Manhattan distance). The check fails on run O's placement (47
ties, the farthest 92.48 µm) and on run N's routed database (394, the farthest 397.50 µm), and
passed on run O's global placement after the move (the farthest 37.68 µm).

On run P's first attempt the check passed after global placement (37.68 µm) and stopped the flow
after detailed placement: the repairs there had pushed 43 ties 40 to 90 µm from their pins, in the
channels of input SRAM A and survivor banks margin 1 and prediction 0. The ties are now held
``FIRM`` from the start of detailed placement, and on run P's second attempt the farthest stands
37.68 µm from its pin at detailed placement.

The check's stop on the first attempt (daaae11)::

    macro ties: 1648, farthest 90.36 um from its pin, 43 beyond 40.0 um
    Error: detail_place.tcl, 73 macro ties: 1648 found, 43 beyond the limit (see build/flow/reports/3_place_macro_ties.rpt)

Clock tree
----------

Run O's tree (run N's scripts on the retimed RTL) was built again from its detailed placement with
one setting changed at a time, and timed at slow on placement parasitics (``build/lead/cts``, not
committed):

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean insertion (ns)
     - Spread (ns)
     - Tree buffers
     - WNS before repair (ns)
     - TNS (ns)
     - Worst clock slew (ps)
   * - 100 µm between buffers (run O)
     - 2.831
     - 0.620
     - 2,305
     - -0.43
     - -28.52
     - 544.6
   * - no delay buffers (``-delay_buffer_derate 0``)
     - 2.831
     - 0.620
     - 2,305
     - -0.43
     - -28.52
     - 544.6
   * - 200 µm between buffers
     - 2.378
     - 0.626
     - 2,232
     - -0.41
     - -20.55
     - 476.4
   * - 200 µm and the clock slew repair
     - 2.465
     - 0.660
     - 2,243
     - -0.51
     - -25.91
     - 149.2

At 100 µm the tree's trunks were chains of up to eleven ``sg13g2_buf_16`` with one load each, about
0.1 ns apiece; at 200 µm the insertion fell by 0.45 ns. The derate option changed nothing, so the
delay buffers at the tree's root are not the macro balancing that it controls. The worst clock
slews were at the far end of long tree nets: two leaf buffers at 476 ps (their sixteen registers
0.38 ns after the median) and registers left on trunk nets at up to 375 ps. After the tree, the
flow now gives the slow loads of each clock net (over 150 ps at slow) a buffer of their own at their
centre (``flow/scripts/clock_slew.tcl``); on run P it buffered seven nets, and a second round
found none.

The spread did not fall. Two tries at a leaf balance on run O's 200 µm tree, which feed a late leaf
buffer from an earlier net of its own branch nearby and put a buffer ahead of each early leaf net,
widened it and were not kept: 0.624 to 0.775 ns, and with the nearest feeds and delays only on nets
that drive registers alone, 0.624 to 0.755 ns. The feeds overshot by up to 0.45 ns (the arrival at a
feed's driver is not the arrival at a buffer hung on its wire), and leaves of the traceback's tree
that neither try touched came out up to 0.2 ns earlier, for a cause not found. The skew target stays
open.

Routed repair
-------------

On run N's routed database the routed repair's setup step stopped with RSZ-0074 (a net whose global
route reached one of its two pins), after the incremental route had failed to restore the guides of
nets whose pins the repair had changed (GRT-0304, on pins of swapped inputs and of a new buffer).
A full global route ahead of the incremental one, to renew every guide, left the same warnings and
the same stop. The lines on run N's database::

    [WARNING GRT-0304] Fail to restore routing segments from guides for net _050089_. The following pins are not covered: _126808_/A2 .
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_126806_/Y' and net '_050089_' at grid (752400, 1573200): found route to 1 pins, expected 2

Without pin swaps and gate cloning the same repair on the same database ran to its
end: -1.00 to -0.91 ns, 143 cells resized and 98 buffers. The repair now also keeps a 20% slew and
capacitance margin, since two SRAM address pins missed the slew limit by 14% after run N's routed
repair, and only new and resized cells move in its legalization (274 cells, where every cell of
the design was free to move before). On run P, the locked legalization left one resized register over
a buffer, found only after fill (9458dd0 adds a second, free pass)::

    u_trellis.gen_lane\[0\].u_lane.stage1_residual_re\[5\]$_DFF_PN0_ (sg13g2_sdfrbpq_2) overlaps place32716 (sg13g2_buf_1)
    [ERROR DPL-0033] detailed placement checks failed.

A further try, not kept for run P, gave each driver with an edge over 0.5 ns on a path within 0.5
ns of failing at slow the next drive strength of its own function before the setup repair. On run
P's routed database it resized 55 of 99 such drivers (the others have no larger size in the kit)
and the repair then ended at -0.014 ns instead of -0.044 ns on the flow's extraction, 30 ps, which
did not justify a second routed repair and sign-off run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup (ns)
     - TNS (ns)
     - Hold (ns)
     - Design area (µm²)
     - Other
   * - detailed placement
     - -0.06
     - -0.74
     - 0.09
     - 2,036,571 (51%)
     - crossings: input pair 212 (A 107, B 105), survivor column 345; run N 336 and 342
   * - clock tree, before repair
     - -0.51
     - -25.88
     - -0.17
     -
     - spread 0.770 ns at slow, mean insertion 2.457 ns, worst clock slew 149.2 ps (placement
       parasitics, clock report)
   * - clock tree, after repair
     - -0.07
     - -0.12
     - 0.10
     - 2,136,012 (53%)
     - run N -0.60 ns
   * - global route, before repair
     - -0.76
     - -60.04
     - -0.06
     -
     - mean use of resources 70.2%, no overflow; run N -1.51 ns
   * - global route, after repair
     - -0.18
     - -1.80
     - 0.10
     - 2,146,618 (53%)
     - 2,430 moves; run N -1.32 ns
   * - detailed route, first pass
     -
     -
     -
     -
     - no violation after the first pass (30 min at twelve threads; run N: 8 after 53 min)
   * - antenna round
     -
     -
     -
     -
     - 54 nets took diodes; no violation after the router's pass
   * - routed repair
     - -0.057
     -
     - 0.099 (fast)
     - 2,150,360 (54%)
     - flow's nominal extraction: setup repair -0.18 to -0.044 ns (51 cells resized, 37 buffers), 52
       electrical buffers, 14 hold buffers; 524 nets routed again with no violation; antenna round on
       11 nets; shift hold at fast 0.044 ns
   * - routed repair, partial sign-off run
     - -0.335
     - -1.01
     - 0.046 (shift, fast)
     -
     - 6 endpoints; hold, antennas and clock slew met; 2 SRAM address pins over their slew limit

The sign-off's slow corner reads about 0.3 ns worse than the flow's nominal extraction on the same
database (run N: 0.35 ns before and after its routed repair; run P: -0.057 against -0.335 ns), so
the routed repair works to a 0.40 ns margin, and on run P its setup step could not reach it.

How the release run ended
-------------------------

``make signoff`` in the clean clone built the views after the GDS, and their check failed on one
fault: the committed pin table was run M's, not that of run P's abstract. The table was generated
again (``flow/scripts/pin_table.py``) and committed (5abfa63). The pin table was first asked of
``make pin-table`` in the main checkout with the release folder given by its absolute path. The
stage stamps record their input paths as well as their content, so to that make every stage from the
floorplan on was out of date, and it rebuilt the floorplan, scan replacement, slices, power grid,
global and detailed placement in the release folder at four threads before it was stopped at the
clock tree. The release folder's databases before the clock tree are therefore not those that run
P's tree, routes and GDS came from, and a ``make signoff`` there would now start again from the
floorplan. The synthesized netlist, the clock tree and every later database are run P's own, and
sign-off reads only the netlist, the finished database and the GDS. The routed checks that make
signoff runs were therefore started by hand with the same commands on run P's routed repair, and
the whole sign-off run and the release run were started on 5abfa63 with ``signoff run``.

Sign-off
--------

The verdicts::

    SIGNOFF OPEN silverbell_eq (not signed off): 26 passed; open: mutants, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL silverbell_eq (not signed off): 26 passed; failed: mutants, slack, electrical, record; not applicable: frozen, rebuilt, levels, faults
    fail setup/func/slow_1p08V_125C: -0.33549 ns (at least 0), u_trellis.gen_lane[0].u_lane.tap_re[62]$_DFFE_PN0P_/Q to u_trellis.gen_lane[1].u_lane.stage1_residual_im[33]$_DFF_PN0_/D; 6 of 14241 endpoints miss, by 1.01 ns in all

The whole sign-off run (``signoff run signoff/silverbell_eq.toml -D build=build/flow -j 8
--record``, started on 5abfa63 in the clone, figures in ``runs/signoff.csv``) gave SIGNOFF OPEN: 26
groups pass, among them routing, DRC (590 rules, the SRAMs as black boxes, density not checked),
LVS, antennas, clocks, IR drop (VDD 0.33%, VSS 0.36%), power (88.09 mW at typical on the
workload), gate-level simulation, equivalence and the bench; slack (setup at slow -0.335 ns on 6
endpoints), electrical (2 SRAM address pins at 0.79 ns against 0.595 ns) and the control mutants
(13 of 20) are open, each on the pending list. The release run (``--release --out``, started at the
same time on the same commit) gave SIGNOFF FAIL: an open item fails there, and its ``record`` group
compared the figures with those recorded for run N, since the recording run had not yet ended
(setup -0.335 against -1.3515 ns, 91,235 against 87,590 synthesized cells, wire length and excepted
endpoints). The release bars have not been met.

The routed checks, started by hand on the routed repair (``5_3_eco``): floorplan check, slice check
(2,746 registers at 0.00 µm), scan check (8 chains of 860 to 861 flops, one lockup latch), the scan
shift simulation, the four-state reset check and the views check pass. The clock report fails: the
spread of ``core_clk`` at its registers is 0.732 ns at slow, 0.478 ns at typical and 0.348 ns at
fast against 0.30, 0.19 and 0.13 ns, and 6 tree pins at slow (23 at typical, 54 at fast), all
inputs of leaf buffers, exceed its slew limits, the worst 261.6 ps at slow at
``clkbuf_leaf_0_core_clk/A``. The sign-off's own clock check judges the register clock pins (92.7
ps at typical, limit 150) and passes.

Not checked: DRC density and the kit's extra rules (the sign-off run left them out), the SRAMs'
insides (black boxes in DRC and LVS), the stricter antenna deck, and glitch power (activity from a
run without cell delays). The 297 of 23,310 equivalence points that rest on random cycles are not
proved.
