Clock tree
==========

The tree is built on run F's placement by ``flow/scripts/cts.tcl`` (``make cts THREADS=8``), with the
settings of ``flow/clock_settings.tcl``: sg13g2_buf_16 at the root, sg13g2_buf_4 to sg13g2_buf_16 in
the tree, leaf clusters of at most 8 sinks within 60 um, and the SRAM clock pins as macro sinks.
The builder gives each of the three gated branches a tree of its own and delays the ungated sinks to
meet them::

    [INFO CTS-0098] Clock net "trellis_clk"
    [INFO CTS-0099]  Sinks 4241
    [INFO CTS-0101]  Average sink wire length 1987.02 um
    [INFO CTS-0102]  Path depth 15 - 16
    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 87 delay buffers

The constraints are then read again with the tree built, so that the port budgets count from the
mean arrival, and setup, rebuffer-chain stripping and hold repair (with ``scan_en`` free, so the
shift paths are repaired on the same tree) follow at both corners.

Run G1 built and timed the tree with the platform's single clock-wire figure (2.49 ohm/um, the
lower layers' resistance). The project's clock report (``flow/scripts/report_clocks.tcl``) then
read 126 tree pins above 150 ps at the typical corner, the worst 434 ps at the input of a leaf
buffer of the traceback branch, and 0.48 ns of spread in the register arrivals. Run G2 routes the
clock nets on Metal4 and Metal5 only and builds and times the tree with those layers' figures
(``set_wire_rc -clock -layers``), which have about a quarter of the resistance.

.. list-table:: Tree at the typical corner, placement parasitics, func mode
   :header-rows: 1

   * - Run
     - Mean register arrival (ns)
     - Register spread (ns)
     - SRAM arrivals (ns)
     - Worst tree slew (ps)
     - Pins over 150 ps
   * - G1
     - 2.193
     - 0.482
     - 2.206 to 2.277
     - 433.7
     - 126
   * - G2
     - 1.842
     - 0.407
     - 1.846 to 1.969
     - 315.9
     - 28

.. list-table:: Slow corner after repair (placement parasitics)
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Hold buffers
   * - G1
     - -0.51
     - -5.78
     - +0.07
     - 564
   * - G2
     - -0.44
     - -5.49
     - +0.10
     - 426

Setup repair cannot move the worst path, which is the lane stage 1 path of run F
(``symbol_im`` to ``stage1_overflow_im``, 7.1 ns of logic and wire buffers). On it the launch
clock arrives 0.45 ns after the capture clock, because the two registers hang on different
branches of the trellis tree. The trellis gate sits about 600 um from the centre of its 4,241
sinks, which makes that branch 15 to 16 buffers deep.

The 28 pins still over 150 ps in G2 sit on six nets, each a sg13g2_buf_16 driving 6 or 7 leaf
buffers spread along an SRAM channel (one spans 798 x 27 um) or across the trellis area. They are
open: they need a split of those nets, and the clocks check of the whole sign-off run gives their
final figures.
