Closure pass W
==============

Run W is ``make signoff THREADS=12`` in a clean clone of main at e5e98d6, whose build folder was
seeded with run V's synthesis (the content of its inputs was unchanged, so make did not run it
again); every other stage ran in the run. It carries three changes against run V, each aimed at a
cause read in run V's reports.

- The scan stitch keeps a synchronizer's first stage off the cell before the lockup latch, as it
  already kept one off a chain's end (4c86c8e). Run V's stitch had put
  ``u_status_link.u_receiver.u_request_sync.first_stage`` there, which sign-off's crossings check
  failed. The project's scan check now fails that order: it fails run V's routed database and passes
  a new stitch of run V's global placement.
- Clock wires are estimated with the values extracted from run V's routed tree, and the tree's slew
  repair bound drops from 150 to 120 ps at slow (1d94c2e). See *Clock wire values*.
- The last repair resizes cells on failing setup paths whose outputs slew past 0.4 ns before it
  decides any skew, and its electrical pass runs once whatever the miss count (e5e98d6). See
  *Last repair*.

Clock wire values
-----------------

Run V's routed tree slewed up to 299 ps at slow at the inputs of leaf buffers whose placement
estimate had read 111 ps, and its clock report failed on 16 tree pins over 210 ps. On run V's last
repair, read with its extraction (a scratch session at two threads), the 24 clock nets longer than
700 µm had 1.14 Ω/µm and 0.166 fF/µm of wire, against the 0.515 Ω/µm and 0.09 fF/µm that the
technology gives Metal4 and Metal5 and that the estimate used; the 187 clock nets over 200 µm averaged
1.69 Ω/µm and 0.154 fF/µm, the shorter ones carrying more via resistance for their length. Routed
mostly on Metal4 and Metal5 as planned (``clknet_3_3_0_core_clk_regs``: 335 µm on Metal4 and 817 µm
on Metal5 of 1,154 µm), so the difference is in the values, not the layers.

With 1.15 Ω/µm and 0.165 fF/µm (before the corner's capacitance scale) the placement estimate on
the same database read within 3% of the extraction at the median tree pin; the pins that slewed over
150 ps once routed still slewed 1.2 times their new estimate at the median and up to twice it. The
tree stage's slew repair therefore acts from 120 ps on the new estimate.

Last repair
-----------

Run V's worst endpoint after its last repair, ``tap_re[6]`` of lane 0, ran from ``trellis_start``
through three ``sg13g2_buf_1`` of the tap bank's load-enable tree at 0.70 to 1.17 ns of slew. No
repair had resized them: sizing one alone loads the one before it more. The last repair now reads
the failing setup paths on the routed repair's extraction and gives each cell on them whose output
slews past 0.4 ns a larger size of its own family (a buffer or inverter four times the drive, any
other cell the next size), then reads the timing again with the extraction before it decides any
skew.

Run V2 tried the new last repair on run V's routed repair (its ``5_3_eco.odb`` and extraction, in a
scratch folder at three threads, scripts of e5e98d6). It resized 17 cells, all but one ``buf_1``,
``buf_2`` or ``inv_1`` of the tap bank's load-enable tree, which took every lane-0 miss away; 30
registers of lane 1's second stage then took a later clock (run V: 52), hold repair mended four
endpoints, the electrical pass inserted five buffers on 11 nets, and 127 nets were routed again with an
antenna round of one net. On its extraction: setup at slow 0.002 ns in func, hold 0.081 ns (func,
fast) and 0.045 ns (shift, fast), no slew, capacitance or fanout miss in either mode at either corner.
Its clock report still fails (spread 0.666 ns with the skewed registers, leaf buffer inputs up to
282.5 ps). Run V2 was a trial: its scan stitch is run V's, so it was not carried to GDS or sign-off.

Stages
------

Every figure is at the slow corner on sign-off's capacitance scale, in func mode, unless a line says
otherwise. Placement is the same as run V's to the figure, since nothing before the scan stitch
changed and the new stitch moved only two registers of chain 7: 173 nets across input B, 513 across
the SRAMs in all, the farthest SRAM tie cell 39.36 µm from its pin.

.. list-table:: Run W by stage
   :header-rows: 1

   * - Stage
     - Worst setup (ns)
     - TNS (ns)
     - Hold (ns)
     - Other
   * - detailed placement, ideal clocks
     - -0.23
     - -2.64
     - 0.10
     - 52% utilization
   * - clock tree, balance and repair
     - -0.28
     - -3.38
     - 0.09
     - 59 slew repairs (39 and 20 in two rounds) and 446 balance buffers on ``core_clk``, 11 on
       ``fabric_clk``; no net split. ``core_clk`` registers 2.992 to 3.146 ns (spread 0.154 ns),
       ``fabric_clk`` 0.745 to 0.838 ns; worst tree pin 169.8 ps (all on the new wire values).
       Run V: 1.970 to 2.146 ns, 131.8 ps, on the technology's values
   * - global route, before repair
     - -1.75
     - -150.57
     - -0.04
     - 70.3% mean use of the global-route cells, no overflow
   * - global route, repair and diodes
     - -0.59
     - -41.77
     - 0.09
     - 
   * - detailed route, extracted
     - -0.37
     - -8.03
     - 0.04
     - antenna round of 108 nets, no router violation (run V: -0.47 ns, -17.86 ns)
   * - routed repair, extracted
     - -0.232
     - 
     - 0.083 (fast), shift 0.065 (fast)
     - 635 nets routed again, antenna round of 21 nets (run V: -0.337 ns)
   * - last repair, extracted
     - -0.385
     - 
     - 0.101 (fast), shift 0.065 (fast)
     - 2 cells resized, 42 registers of lane 1's second stage skewed (one of lane 0), 7 hold
       buffers, 11 buffers on 14 nets from the electrical pass, 133 nets routed again, antenna
       round of 8 nets
   * - last ECO (f5b4ab6), extracted
     - 0.002
     - 0
     - 0.100 (fast), shift 0.065 (fast)
     - 14 cells resized, no hold or electrical repair needed, 32 nets routed again, no antenna
       violation; no slew, capacitance or fanout miss in either mode at either corner

From its logs, the stages took 13 minutes for the floorplan, slices, grid and global placement, 11
for the stitch and detailed placement, 30 for the tree, 16 for the global route, 57 for the detailed
route with its antenna round, 56 for the routed repair, 45 for the last repair and 30 for the last
ECO (a CI trial shared the machine during the last two).

The last repair's electrical pass
---------------------------------

The last repair's worst endpoint once routed was lane 0's ``stage2_combined_im[42]``, -0.385 ns,
from ``tap0_im[11]``: its output net had been split by the electrical pass, which now runs once
whatever the miss count, and the new ``fanout56487`` (``sg13g2_buf_1``) drove 0.22 pF at 1.39 ns
after the route. The estimate of the new net, on which the pass chose the cell, did not show that
load. The make was stopped there and the clone moved to f5b4ab6, which adds the last ECO as a stage
of its own (``flow/scripts/upsize.tcl``): it reads the last repair's extraction, resizes the cells on
failing setup paths whose outputs slew past 0.4 ns, repairs hold and electrical misses only where
there are any, and routes the resized cells' nets again. make reran no earlier stage, since none of
their inputs had changed. The stage resized 14 cells, among them ``fanout56487`` and three more
``buf_1`` of the same kind (1.10 to 1.39 ns) to ``buf_4``, and six gates of the second stage's logic
to their next size; the estimate on the extraction read 0.00 ns after it, and the new extraction
0.002 ns.

The five worst endpoints at slow in func on the last ECO's extraction, all in lane 1's second stage::

    u_trellis.gen_lane[1].u_lane.stage2_combined_im[35]$_DFF_PN0_   0.00
    u_trellis.gen_lane[1].u_lane.stage2_combined_re[73]$_DFF_PN0_   0.01
    u_trellis.gen_lane[1].u_lane.stage2_combined_re[78]$_DFF_PN0_   0.01
    u_trellis.gen_lane[1].u_lane.stage2_combined_im[70]$_DFF_PN0_   0.02
    u_trellis.gen_lane[1].u_lane.stage2_combined_re[68]$_DFF_PN0_   0.02

From the last repair's and the last ECO's logs (``5_4_electrical.log``, ``5_5_upsize.log``)::

    electrical: 0 slew and capacitance misses on the routed repair's extraction
    upsize: fanout56207 sg13g2_buf_2 to sg13g2_buf_8 (output slew 0.686 ns)
    electrical: 2 cells on failing paths take a larger size
    electrical: skew: u_trellis.gen_lane[1].u_lane.stage2_combined_re[37]$_DFF_PN0_ misses by 0.232 ns, outgoing 2.531 ns, hold 1.083 ns, 3 buffers on its clock
    electrical: skew: 42 registers take a later clock
    [INFO RSZ-0038] Inserted 11 buffers in 14 nets.
    electrical: 133 nets to route again
    upsize: fanout56487 sg13g2_buf_1 to sg13g2_buf_4 (output slew 1.385 ns)
    upsize: 14 cells on failing paths take a larger size
    worst slack max 0.00
    upsize: 0 slew and capacitance misses
    upsize: 32 nets to route again

The worst setup path of the release run (slow, func), without its clock trees: lane 1's first stage
into its second, launched 2.876 ns and captured 2.593 ns after the edge, the capture register
delayed by its skew buffers::

    u_trellis.gen_lane[1].u_lane.stage1_residual_re[33]$_DFF_PN0_/Q (sdfrbpq_2)   0.40   3.28 v
    _097648_/Y (sg13g2_nand4_1)                    13.6 fF   0.33   3.83 v
    _097654_/Y (sg13g2_nand2_2)                    69.8 fF   0.20   4.26 ^
    ... buffer and rebuffer chain (buf_8, buf_16), nand2, inv_8 ...
    _109822_/X (sg13g2_xor2_1)                     29.3 fF   0.44   6.90 ^
    _109888_/Y (sg13g2_xnor2_1)                    37.2 fF   0.45   8.12 ^
    _110122_/Y (sg13g2_a21oi_1)                    15.4 fF   0.22   9.47 ^
    place34629/X (sg13g2_buf_8)                    76.6 fF   0.23   9.70 ^
    u_trellis.gen_lane[1].u_lane.stage2_combined_im[35]$_DFF_PN0_/D               9.71
    required 9.7143 (uncertainty -0.225, reconvergence +0.184, setup -0.338)   slack 0.0021

The worst hold paths of the release run, without their clock trees (fast)::

    shift: scan_in[7] -> input50983 (sg13g2_buf_4) -> u_ahb_config.error_first$_DFF_PN0_/SCD
        arrival 0.3489, required 0.2838 (hold 0.0943, uncertainty 0.05)     slack 0.0651
    func:  s_axis_tdata[7] -> input50969 (sg13g2_buf_4) -> hold53864 (sg13g2_dlygate4sd3_1)
           -> u_input_buffer.beat_word[7]$_DFF_PN0_/D
        arrival 1.4318, required 1.3314                                    slack 0.1004

Not checked in run W: the kit's extra DRC rules and density (sign-off leaves them out at this size),
the inside of the SRAMs (black boxes in DRC and LVS), and the strict antenna deck of the closing
notes, which was not run.

Clocks
------

From the project's clock report on the last ECO's extraction (``make clock-report``, part of the
routed checks)::

    clock       sinks       count    min ns   mean ns    max ns   skew ns
    core_clk    registers    6972     2.816     2.922     3.207     0.392
    core_clk    SRAMs           8     3.005     3.091     3.140     0.135
    fabric_clk  registers      89     0.679     0.740     0.758     0.079

    clock       tree pins tree cells   max slew ps  limit ps  worst pin
    core_clk        11741       2698         329.5       210  clkbuf_leaf_0_core_clk/A
    fabric_clk        175         46         112.3       210  clock_slew_253934/A

    FAIL core_clk: 2 tree pins over 210 ps
    FAIL core_clk: 329.5 ps at clkbuf_leaf_0_core_clk/A
    FAIL core_clk: 320.5 ps at clkbuf_leaf_2_core_clk/A
    FAIL core_clk registers spread over 0.392 ns, target 0.300 ns

Against run V (0.663 ns, 16 pins up to 299.2 ps) the measured wire values and the lower slew bound
left two pins over the limit, on a different net from run V's, and the spread fell by 0.27 ns; the
42 registers that the last repair delays on purpose still count in it (0.154 ns on the tree stage's
estimate before them). The trees are about 0.6 ns deeper than run V's (mean register arrival 2.922
against 2.352 ns once routed): the estimate now sees the slower wires, so the builder and the
balance add more buffers. Sign-off's clock check passes.

Sign-off
--------

The make was stopped after the last repair and started again at f5b4ab6, and it built the last ECO,
the GDS, the views (their check passes), and the routed checks: floorplan (54.5%), slices (3,067
registers at 0.00 µm), scan (8 chains of 882 to 883 flops, no synchronizer first stage at a chain's
end or before the lockup latch), the shift simulation, the exception reach and the four-state check
pass, and the clock report fails (above). The make's own sign-off run was stopped before it began,
since the release run covers it: the stop took the recipe's shell, and the routed checks under it
ran to their end.

The release run was first started at f5b4ab6, beside the record run; its crossings group failed
only because the pending list still held run V's row for it ("nothing fails under the pending row:
remove the row"), so it was stopped, the rows for setup, electrical and crossings were removed
(a5572da), and the release run was started again at a5572da with ``HOME`` set to an empty folder.
The record run went on at f5b4ab6 and wrote ``runs/signoff.csv`` (setup 0.00214 ns, hold 0.065107 ns,
89.5236 mW); its slack group failed on the same stale row.

The release run at a5572da gave SIGNOFF FAIL with 29 groups passing and one failing, the
control-logic mutants (13 of 20, the same seven survivors; the bench is locked). From its output::

    PASS  crossings    9 of 9 items passed, 254 s
    PASS  electrical   19 of 19 items passed, 365 s
    PASS  slack        39 of 39 items passed, 403 s
    PASS  clocks       16 of 16 items passed, 633 s
    PASS  gatesim      22 of 22 items passed, 821 s
    PASS  power        4 of 4 items passed, 1101 s
    PASS  routing      6 of 6 items passed, 1187 s
    PASS  ir           2 of 2 items passed, 1421 s
    PASS  lvs          11 of 11 items passed, 1650 s
    FAIL  mutants      1 of 2 items passed, 1652 s
    PASS  drc          3 of 3 items passed, 1690 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=89.524 period_ns=7.5 setup_slack_ns=0.00214 hold_slack_ns=0.065107
             timed_endpoints=42948 exceptions=21 excepted_endpoints=14363 max_delays_ns=47.5
    SIGNOFF FAIL silverbell_eq (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

IR drop (static, ideal supplies on the TopMetal1 pins): VSS 0.53% (6.35 mV), VDD 0.42% (5.07 mV).
DRC ran without the kit's extra rules and density, as sign-off does for a release of this size, and
LVS and DRC treat the kit's SRAMs as black boxes. Run W is not declared a release: it fails on the
control mutants alone, and the integration notes' tables still describe release 1.1 (run T).
