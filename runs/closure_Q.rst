Closure pass Q
==============

Run Q is ``make signoff THREADS=12 SIGNOFF_FLAGS="--release --record"`` from a clean clone of main
at bd8f1c7 into an empty build folder, from synthesis to the whole sign-off run, with no stage run by
hand. It is the release run of release 1.0. It differs from run P in how the flow reads its corners
and in the routed repair's electrical pass; the RTL, the outline, the floorplan and every other
setting are run P's.

Corners as sign-off reads them
------------------------------

Sign-off extracts the slow corner with maximum and the fast corner with minimum capacitance, 12%
above and below the kit's nominal rules, and the flow had estimated and extracted every corner with
the nominal values. Read again with the extraction's capacitance unit scaled by 1.12 at slow and 0.88
at fast, run P's routed repair gave sign-off's own figures exactly, and its placement read far
worse than the flow had seen:

.. list-table::
   :header-rows: 1

   * - Run P database
     - Parasitics
     - Setup at slow (ns)
     - TNS (ns)
     - Hold at fast (ns)
     - Slew at the two SRAM address pins (ns)
   * - detailed placement
     - placement estimate, nominal
     - -0.062
     - -0.74
     - 0.094
     -
   * - detailed placement
     - placement estimate, scaled
     - -0.433
     - -68.48
     - 0.078
     -
   * - routed repair
     - extraction, nominal
     - -0.057
     - -0.06
     - 0.099
     - 0.729
   * - routed repair
     - extraction, scaled
     - -0.335
     - -1.01
     - 0.085
     - 0.790
   * - routed repair
     - sign-off run
     - -0.335
     - -1.01
     - 0.085 (func)
     - 0.790

Every stage now sets its wire and via values for each loaded corner with the capacitance scaled
(``set_corner_rc`` in ``flow/scripts/corner.tcl``, the scale in ``flow/settings.tcl``), and every
stage that reads an extraction reads a copy whose capacitance unit is scaled for its corner
(``read_corner_spefs``). The repairs at placement, after the tree and on the global routes then work
on the slack that sign-off will read, and the routed repair's setup margin falls from 0.40 to
0.05 ns, since the margin had only stood in for the missing scale.

SRAM address pins over their slew limit
---------------------------------------

Run P's two misses were on one net, the survivor banks' shared address bit 3. After detailed
routing it was driven by a ``buf_4`` at 0.26 ns. The route stage's antenna round had put nine
diodes on it, which the flow counts as loads (twelve against the fanout limit of 8), where sign-off
does not. The routed repair's electrical pass split the net for fanout and drove the two SRAM pins
from a new ``buf_1`` across 370 um, which the same pass no longer checked for slew. Repeating that
pass on run P's routed database (a scratch run, not committed)::

    before  u_survivor_store.u_pred_bank1.u_macro/A_ADDR[3] slew 0.262553 net net42998 driver sg13g2_buf_4
    first   u_survivor_store.u_pred_bank1.u_macro/A_ADDR[3] slew 0.896353 net net52527 driver sg13g2_buf_1
    second  u_survivor_store.u_pred_bank1.u_macro/A_ADDR[3] slew 0.177814 net net52574 driver sg13g2_buf_4

The routed repair now repeats its electrical pass until no slew or capacitance miss is left, at most
three times. On run P's routed database it stopped after the second pass with none left.

Setup on the lanes' first stage
-------------------------------

With the scaled corners the repairs before routing worked on sign-off's slack, and the placement
ended with 13 failing endpoints (TNS -4.70 ns) where run P's placement, read on the same scale, had
hundreds (TNS -68.48 ns). The worst slack did not follow. Each stage's repair ended on the same
endpoints, the residual registers of the lanes' first stage, and after detailed routing the
extraction read -0.77 ns, where run P's read -0.69 ns on the same scale. The routed repair then
found almost nothing left to change (115 moves, 21 cells resized and 16 buffers, -0.77 to
-0.744 ns), while on run P's routed database the same repair, tried in a scratch run, went from
-0.69 to -0.323 ns, because that database still had weak drivers that the earlier stages had left.

The worst path of run Q's detailed route, at slow (lines of over 0.25 ns)::

    Startpoint: u_trellis.gen_lane[1].u_lane.gen_residual[0].gen_tap[3].symbol_re[0]$_DFF_PN0_
    Endpoint: u_trellis.gen_lane[1].u_lane.stage1_residual_im[31]$_DFF_PN0_
     2    0.02    0.11    0.40    3.00 ^ u_trellis.gen_lane[1].u_lane.gen_residual[0].gen_tap[3].symbol_re[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
     2    0.01    0.23    0.46    3.64 ^ _089376_/X (sg13g2_xor2_1)
     1    0.10    1.49    1.21    5.48 ^ _100915_/Y (sg13g2_o21ai_1)
     2    0.02    0.09    0.45    5.93 ^ place46270/X (sg13g2_buf_8)
     1    0.04    0.53    0.45    6.63 ^ _100924_/Y (sg13g2_xnor2_1)
     1    0.07    0.87    0.72    9.80 ^ _101180_/Y (sg13g2_xnor2_1)
                                 -0.77   slack (VIOLATED)

Most of the loss is in cells that the kit's library offers in one drive strength only
(``sg13g2_o21ai_1``, ``sg13g2_xor2_1`` and ``sg13g2_xnor2_1``) driving 70 to 100 fF of wire, an
``o21ai_1`` alone taking 1.21 ns at a slew of 1.49 ns. Sizing cannot help them, and none of the
repairs buffered their outputs, since each such net has one load. Run P's worst path had the same
form (an ``inv_1`` into 0.16 pF, ``o21ai_1`` and ``xnor2_1`` stages), from a tap register that both
lanes read. The next fix is in the flow: a capacitance limit on the outputs of the single-size
cells from placement on, so that the electrical repair puts a buffer beside each of them before the
timing repairs start. Setup at slow stays open, with run P's -0.335 ns as the best figure of four
passes (runs M, N, P and Q).

Stages
------

Every figure is on the scaled corners, so that the slow corner reads as sign-off reads it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup (ns)
     - TNS (ns)
     - Hold (ns)
     - Design area (µm²)
     - Other
   * - global placement
     - -2.28
     - -234.94
     -
     -
     - timing-driven placement's own figure; 22 min
   * - detailed placement
     - -0.52
     - -4.70
     - 0.10
     - 2,074,251 (52%)
     - repair -1.58 to -0.44 ns in 2,878 moves; crossings: input pair 230 (A 116, B 114), survivor
       column 345; tie cells at most 35.64 µm from their pins; 29 min
   * - clock tree, after repair
     - -0.77
     - -7.63
     - 0.10
     - 2,173,842 (54%)
     - clock slew repair on 8 nets; 39 min
   * - global route, before repair
     - -1.04
     - -184.08
     - -0.01
     -
     - no overflow
   * - global route, after repair
     - -0.44
     - -38.88
     - 0.07
     - 2,184,354 (54%)
     - 79 antenna diodes; 19 min
   * - detailed route
     - -0.77
     - -5.51
     - 0.01
     -
     - no violation after the first pass; antenna round on 47 nets (105 diodes); 54 min
   * - routed repair
     - -0.744
     -
     - 0.049 (shift, fast)
     - 2,186,428 (54%)
     - electrical pass 1 left no slew or capacitance miss (39 buffers, 3 resized); setup 115 moves;
       252 nets routed again; antenna round on 6 nets; 35 min

Synthesis gave 91,243 cells (86,043 logic cells, 5,192 buffers and ties), as for run P. The
routed checks of ``make signoff``: the floorplan check passes (54.4% of the core), the slice check
passes (2,746 registers, largest distance 0.00 µm), the scan check passes (8 chains of 860 to 861
flops, one lockup latch), the scan shift simulation passes every chain, the four-state reset check
passes, and the views check passes. The clock report fails at slow: the spread of ``core_clk`` at its
6,799 registers is 0.835 ns (2.172 to 3.006 ns) against 0.30 ns, and 27 tree pins exceed 210 ps,
the worst 369.1 ps at ``clock_slew_357333/A``. The report stops at the first corner that fails, so
typical and fast were not reported.

How the release run went
------------------------

``make signoff`` ran every stage from synthesis, the views and every routed check in the clean
clone without a stop, then refused its sign-off run::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The two sign-off runs were then started in the clone at bd8f1c7 by hand, side by side at seven
cores each, with the command that ``make signoff`` gives (``signoff run signoff/silverbell_eq.toml
-D build=build/flow``): one with ``--record`` and one with ``--release``. The release run compared
its figures with those recorded for run P, since the recording run had not ended. ``make signoff`` now passes ``--release`` alone (b2be802).

Sign-off
--------

The release run's verdict, and its failing items::

    SIGNOFF FAIL silverbell_eq (not signed off): 26 passed; failed: mutants, slack, electrical, record; not applicable: frozen, rebuilt, levels, faults
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_input_buffer.u_buffer_a.u_macro/A_REN 0.6169 ns (at most 0.5952)
    fail setup/func/slow_1p08V_125C: -0.74438 ns (at least 0), u_trellis.gen_lane[1].u_lane.gen_residual[0].gen_tap[3].symbol_re[0]$_DFF_PN0_/Q to u_trellis.gen_lane[1].u_lane.stage1_residual_im[31]$_DFF_PN0_/D; 11 of 14240 endpoints miss, by 4.709 ns in all
    fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
    fail cell_area_um2: 1.4856e+06, recorded as 1.4496e+06 (within 2.9e+04)
    fail excepted_endpoints: 14015, recorded as 14009 (within 0.02)
    fail setup_slack_ns: -0.74438, recorded as -0.33549 (within 0.15)

Routing, DRC (the SRAMs as black boxes), LVS, antennas, clocks, hold in both modes at every corner
(worst 0.049 ns, shift at fast), typical setup (1.560 ns), recovery and removal, IR drop (``VDD``
0.33%, 3.99 mV; ``VSS`` 0.45%, 5.37 mV), power, gate-level simulation, equivalence, crossings, the
bench and coverage pass. The slack and electrical misses are the two described above. The worst
setup path launches 0.26 ns after it is captured (latencies 2.604 and 2.347 ns), the tree's share
of the miss. The control mutants are the same 13 of 20 as before (``runs/mutants.rst``). The
record group compared run Q's figures with run P's, which the recording run had not yet replaced.
The whole recording run (``--record``, in the clone at bd8f1c7) ran DRC with the kit's extra decks
for 106 minutes and ended with::

    SIGNOFF OPEN silverbell_eq (not signed off): 26 passed; open: mutants, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Its 15 figures are ``runs/signoff.csv``. The same three items are open, each on the pending list;
DRC passes with density not checked. A shorter recording run of the timing, size, placement, bench
and power groups, started while the whole one was in its DRC decks, gave the same 14 figures. The worst path of every mode and corner is in ``runs/paths_Q.rst``.

Not checked: DRC density and the kit's extra rules (the sign-off run leaves them out), the SRAMs'
insides (black boxes in DRC and LVS), the stricter antenna deck, and glitch power (activity from a
run without cell delays).
