Clock routing pass Y
====================

Run Y is run W's routed database after its last ECO with one more stage, the clock routing stage
(88fc9dc, ``flow/scripts/clock_route.tcl``, ``make clock-route``), and everything after it built by
``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` in a clean clone of 88fc9dc. The clone moved to
4ad204e, which changes only the project's clock report, while the views were built, so the routed
checks and the release run are 4ad204e's. Its build folder was a copy of run W's, stamps included,
so make ran no stage up to the last ECO again: the content of their inputs is unchanged. Run X, a clean checkout of 8f8960b with an empty build folder, showed
that those stages rebuild to the same result.

Run X
-----

Run X is ``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` in a clean clone of 8f8960b (run W's
scripts, with documents added since a5572da) with an empty build folder and ``HOME`` set to an empty
folder. Its synthesis wrote the same netlist as run V's, which run W had reused (same checksum). Its
stage figures equal run W's to the last digit: detailed placement -0.23 ns (TNS -2.64 ns, hold
0.10 ns, 52% utilization), the tree -0.28 ns (TNS -3.38 ns) with the same four balance passes and
``core_clk`` registers at 2.992 to 3.148 ns, the global route -0.59 ns (TNS -41.77 ns, 70.3% mean
use of the global-route cells), and an antenna round of 108 nets after the detailed route, whose
extraction is run W's file line for line apart from its date. Run X was stopped 26 minutes into its
routed repair, to give the machine to run Y. Its stages took 3 minutes for synthesis, 18 for the
floorplan, slices, grid and global placement, 12 for the stitch and detailed placement, 33 for the
tree, 18 for the global route and 61 for the detailed route, while the trials below shared the
machine.

Clock tree nets around the SRAMs
--------------------------------

Run W's clock report failed on two leaf-buffer inputs, ``clkbuf_leaf_0_core_clk/A`` (329.5 ps) and
``clkbuf_leaf_2_core_clk/A`` (320.5 ps), the leaf buffers of the four survivor SRAMs of the point
and margin banks. Both hang on ``delaynet_22_core_clk``, whose driver stands in the channel between
the predecessor banks. Its extraction gave 0.314 pF and 1,346 Ω for pins 748 µm apart. The global
route's guides show why: the SRAMs block Metal1 to Metal4, and the clock nets are held to Metal4 and
Metal5, so the net ran west on Metal5 over the SRAMs to the column's edge, north and south on Metal4
along it, and east again on Metal5, 1,918 µm in all. Signal nets cross the column vertically on
TopMetal1, which the clock was not given.

Of the 2,103 tree nets of run W, 17 were routed longer than 200 µm and longer than 1.5 times the half
perimeter of their pins, 15,504 µm against 7,466 µm. Among them are the west branch of the ungated
tree around the input pair (``clknet_3_2_0_core_clk_regs``, 1,126 µm for 636 µm), whose registers
were the latest of those not delayed on purpose (3.18 to 3.20 ns), and four leaf nets of the
traceback tree.

The clock routing stage takes those nets' wires away and routes them again with TopMetal1 open to
the clock. An incremental global route leaves a net whose pins have not moved on its old guides
(a first trial of the stage routed ``delaynet_22_core_clk`` again on 1,920 µm), so the stage runs a
plain global route, which lays only the nets without wires and took 4 s, and the detailed router
then routes those nets alone.

Trial W2 ran the stage on run W's last ECO in a scratch folder at three threads. Before its antenna
round, on its own extraction at slow: the worst tree pin fell from 329.5 to 185.6 ps, the SRAM
clocks came earlier (2.930 to 3.089 ns against 3.005 to 3.140 ns), setup stayed at 0.002 ns, and
hold in func at fast fell from 0.100 to 0.037 ns, on the path from ``u_input_buffer.write_enable``,
now clocked earlier, to the address pins of input SRAM A. The register spread stayed at 0.391 ns,
since the registers that the last repair delays on purpose are the latest.

Stages
------

Every figure is at the slow corner on sign-off's capacitance scale, in func mode, unless a line says
otherwise. The stages up to the last ECO are run W's (``runs/closure_W.rst``).

.. list-table:: Run Y's own stage
   :header-rows: 1

   * - Stage
     - Worst setup (ns)
     - Hold (ns)
     - Other
   * - last ECO (run W), extracted
     - 0.002
     - 0.100 (fast), shift 0.065 (fast)
     - worst tree pin 329.5 ps, SRAM clocks 3.005 to 3.140 ns
   * - clock routing, extracted
     - 0.002
     - 0.029 (fast), shift 0.029 (fast)
     - 17 tree nets routed again, 15,504 µm to 8,586 µm (``delaynet_22_core_clk`` 1,918 to
       829 µm), the detailed router ending with no violation, an antenna round of one net
       (``clock_slew_net_353930``, two diodes); worst tree pin 185.6 ps, SRAM clocks 2.930 to
       3.089 ns

From the stage's log (``5_6_clock_route.log``)::

    worst slack max 0.00
    clock_route: 2103 tree nets
    clock_route: clknet_3_2_0_core_clk_regs routed 1126 um, pins 636 um apart
    clock_route: delaynet_22_core_clk routed 1918 um, pins 748 um apart
    clock_route: 17 detoured tree nets
        Completing 100% with 0 violations.
    antenna round 1: 1 nets
    [INFO GRT-0015] Inserted 2 diodes.
    clock_route: clknet_3_2_0_core_clk_regs now 698 um
    clock_route: delaynet_22_core_clk now 829 um

The stage took 29 minutes at 12 threads, most of it in the detailed router's passes over the whole
block, then 4 minutes for its extraction and mode reports. The finished database, the GDS and the
views followed in 9 minutes, and the routed checks in 5.

The hold path whose slack the stage took runs from ``u_input_buffer.write_enable``, on the west branch
of the ungated tree, to the address pins of input SRAM A, whose clock comes down the other side of
the tree. That branch's clock now arrives earlier. From the release run (func, fast), without most
of the two clock paths::

    clock_slew_353935/X (sg13g2_buf_16)            fanout 9 (7 buffers, 2 diodes)   1.0278 ^
    clkbuf_leaf_3_core_clk_regs/X (sg13g2_buf_16)                                   1.1517 ^
    u_input_buffer.write_enable$_DFF_PN0_/Q (sdfrbpq_1)                   0.1396    1.2931 v
    _141925_/Y (nor2b_1), place50501/X (buf_1), _141946_/Y (a21oi_1), place43473/X (buf_4)
    u_input_buffer.u_buffer_a.u_macro/A_ADDR[3]                                     1.6632 ^
    A_CLK at 1.3131 (clkbuf_leaf_5_core_clk), uncertainty 0.05, reconvergence -0.0132,
    library hold 0.2845, required 1.6344                                   slack 0.0288

The flow's own electrical report of the stage counts the two diodes on ``clock_slew_net_353930``
toward its fanout (9 against 8, from 7 buffer inputs). Sign-off counts diodes as capacitance and not
as fanout, and its electrical group passes. The project's clock report listed the diodes as loads
that are neither clock pins nor tree cells and failed on them; it now lists them as diodes (4ad204e).

Clocks
------

From the project's clock report on the clock routing stage's extraction (``make clock-report``,
part of the routed checks, at 4ad204e)::

    clock       sinks       count    min ns   mean ns    max ns   skew ns
    core_clk    registers    6972     2.815     2.917     3.207     0.391
    core_clk    SRAMs           8     2.930     2.990     3.089     0.158
    fabric_clk  registers      89     0.679     0.740     0.758     0.079

    clock       tree pins tree cells   max slew ps  limit ps  worst pin
    core_clk        11743       2698         185.6       210  clock_slew_053932/A
    fabric_clk        175         46         112.3       210  clock_slew_253934/A

    core_clk: 2 antenna diodes on tree nets, such as ANTENNA_305/A ANTENNA_304/A
    FAIL core_clk registers spread over 0.391 ns, target 0.300 ns

No tree pin is over its limit now (run W: two at 329.5 and 320.5 ps). The spread is set by the 42
registers that the last repair delays on purpose, all but one in lane 1's second stage (2.95 to
3.21 ns, the latest at 3.207 ns); without them the registers of run W spread from 2.816 to 3.197 ns, the latest
on the west branch that the stage has since shortened. The earliest registers, at 2.815 ns, hang on
the trellis tree. Sign-off's clock check passes. The report stops at the slow corner, so the typical
and fast rows were not produced. Run by hand on this database afterwards (``runs/closure_Z.rst``), they
fail on the spread and on one tree pin's slew, 150.4 ps at typical and 126.5 ps at fast.

Sign-off
--------

The make went on from the clock routing stage to the finished database, the GDS, the views (their
check passes: ``core_clk`` insertion 2.591 to 2.987 ns at slow, 1.664 to 1.947 ns at typical and
1.141 to 1.345 ns at fast, the pin table equal to the abstract, the trial top level clean) and the
routed checks at 4ad204e: floorplan (54.5%), slices (3,067 registers at 0.00 µm), scan (8 chains
of 882 to 883 flops, 7,060 flops and the lockup latch), the shift simulation of every chain, the
exception reach (the same endpoints as run W in both modes) and the four-state check pass, and the
clock report fails on the spread alone (above). The release run followed in the same make, with
``HOME`` set to an empty folder, and took 27 minutes.

It gave SIGNOFF FAIL with 29 groups passing and one failing, the control-logic mutants (13 of 20,
the same seven survivors; the bench is locked). From its output::

    PASS  electrical   19 of 19 items passed, 404 s
            note: antenna diodes count as capacitance, and not as fanout
    PASS  slack        39 of 39 items passed, 408 s
    PASS  clocks       16 of 16 items passed, 709 s
    FAIL  mutants      1 of 2 items passed, 710 s
    PASS  ir           2 of 2 items passed, 1061 s
    PASS  routing      6 of 6 items passed, 1181 s
    PASS  lvs          11 of 11 items passed, 1509 s
    PASS  drc          3 of 3 items passed, 1594 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=1.4892e+06 wire_length_um=5.7643e+06 power_mw=89.342 period_ns=7.5
             setup_slack_ns=0.00216 hold_slack_ns=0.028771
    SIGNOFF FAIL silverbell_eq (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Setup at slow is 0.00216 ns in func, on the same lane 1 path as run W's (0.00214 ns), launched
2.875 ns and captured 2.593 ns after the edge, the capture register delayed by its skew buffers::

    u_trellis.gen_lane[1].u_lane.stage1_residual_re[33]$_DFF_PN0_/Q (sdfrbpq_2)   0.40   3.28 v
    _097648_/Y (sg13g2_nand4_1)                    13.6 fF   0.33   3.83 v
    _097654_/Y (sg13g2_nand2_2)                    69.8 fF   0.20   4.26 ^
    ... buffer and rebuffer chain (buf_8, buf_16, buf_1), nand2, inv_8 ...
    _109822_/X (sg13g2_xor2_1)                     29.3 fF   0.44   6.90 ^
    _109888_/Y (sg13g2_xnor2_1)                    37.2 fF   0.45   8.12 ^
    _110122_/Y (sg13g2_a21oi_1)                    15.4 fF   0.22   9.46 ^
    place34629/X (sg13g2_buf_8)                    76.6 fF   0.23   9.70 ^
    u_trellis.gen_lane[1].u_lane.stage2_combined_im[35]$_DFF_PN0_/D               9.71
    required 9.7138 (uncertainty -0.225, reconvergence +0.184, setup -0.338)   slack 0.0022

Hold is 0.0288 ns (func, fast) on the path above. IR drop (static, ideal supplies on the TopMetal1 pins):
VSS 0.53% (6.35 mV), VDD 0.42% (5.07 mV), at 89.34 mW. The record group passes against run W's
``runs/signoff.csv``, since every figure stays within its tolerance, so the file was not recorded
again. DRC ran without the kit's extra rules and density, as sign-off does for a release of this
size, and LVS and DRC treat the kit's SRAMs as black boxes.

A stricter copy of the kit's antenna deck, which credits no diode that only a higher metal joins
(the kit's ``antenna.drc`` with its diode terms taken out, run by KLayout on the GDS, 34 minutes
on one thread), was run on the GDS of run Y and of run W. Both give the same six gates, each
reported as two gate pieces on Metal5, TopMetal1 and TopMetal2 and one of them on Metal4, at
cumulative ratios of 200.7, 209.1, 218.5, 220.2, 220.3 and 240.2 against 200. Five lie inside the
survivor SRAMs' own layout, two of them at the position of the ``A_CLK`` pin of point bank 0 and
predecessor bank 0, and one is a standard cell east of input B at (670.5, 757.5) µm. Sign-off's
antenna group passes, and the nets were not changed for this deck. Not checked in run Y: the kit's
extra DRC rules and density, and the inside of the SRAMs, which are black boxes in DRC and LVS.
