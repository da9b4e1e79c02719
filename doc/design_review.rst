=============
Design review
=============

The plan was reviewed against the requirements by working concrete failing cases through it:
budgets, limits, error cases, resets and mode changes. Cases R1 to R9 came from the first review,
S1 to S4 from a second review of the revised plan, F1 to F5 from a review of the floorplan
change that blocks the corners beyond the input pair (run R's placement against run Q's), and T1 from
the worst path of run T, on which release 1.1 was first declared. Runs named ``+test=...`` are runs of the
top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 32 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - R1
     - Derotating full-scale samples needs 13 bits: (2047, 2047) at an odd period turns into
       (2895, 0), and -2048 negated becomes +2048, so four components no longer fit the 48-bit
       buffer word.
     - high
     - The derotator applies a gain of 1/sqrt(2), rounds half up and saturates the one code that
       remains, so every component fits 12 bits.
     - Model tests of full-scale derotation. Bench bursts with corner samples at odd and even
       periods of both modulations.
   * - R2
     - An AHB access in the first cycle after a fabric reset is lost, because a reset synchronizer
       would hold the slave for two more edges while HREADYOUT is high.
     - high
     - ``fabric_rst_n`` is released synchronously by the chip's reset controller and resets the
       slave directly. Its recovery and removal are timed from a 6.75 ns input delay.
     - ``+test=resets``
   * - R3
     - A short burst (for example the 56 beats left after a core reset at beat 100) is estimated
       from training periods that hold an older burst or unwritten SRAM.
     - high
     - Each buffer keeps its burst length. Bursts of fewer than 87 beats are dropped, flagged and
       counted, and a core reset discards the partial burst.
     - ``+test=lengths``, ``+test=resets``
   * - R4
     - Settings fall out of step when one domain is reset alone, a reset during a transfer can
       deliver a mix of old and new bits, and a write during traffic can give one burst two sets of
       settings.
     - high
     - Settings are captured on each burst's first beat and follow it. After its reset the core
       acknowledges without loading any settings request raised before its release, loads only a
       word that the fabric took from its registers after the release, and keeps
       ``s_axis_tready`` low until it has it. The fabric resends after its reset, and no transfer
       delivers a mix.
     - ``+test=resets`` (each reset at every cycle of a transfer). Bench run with a settings write
       in mid-traffic. Configuration unit bench, ``core_reset_write_test``: writes during a core
       reset and writes racing its assertion, checking the first word loaded after the release.
   * - R5
     - A noiseless, all-zero or identical-branch burst gives a singular covariance, and the
       reciprocal square root is undefined.
     - medium
     - A fixed noise floor (NOISE_FLOOR) is added to both pivots, and the second pivot is held at 1
       or more.
     - Model test of singular covariances. Bench bursts that are noiseless, all zero and identical
       on both branches.
   * - R6
     - The margin stored at step k belongs to symbol k-2. Sent with symbol k it would misplace every
       reliability by two symbols.
     - medium
     - Symbol k takes the margin of step k+2 on the traced path, and the last two symbols get 0.
     - Model test of the reliability rule, and the bit-exact comparison of every bench run.
   * - R7
     - With four lanes, 14 cycles per step would pass a goal of 16 but miss the 12 that the
       requirements give.
     - low
     - The goal is tightened to 14 or 12 if the first synthesis sets 3 or 4 lanes. The LANES
       register reports the lane count.
     - ``FIGURE symbol_cycles`` of ``+test=workload``
   * - R8
     - The SRAM clock-to-data time was planned at 5.5 ns, but the slow Liberty gives 5.57 ns, and
       5.85 ns at its largest input slew.
     - low
     - The budget is 5.6 ns before the 5% derate, with the read registers beside the pins.
     - Placed timing of every SRAM read path at the slow corner, recorded in ``runs/``
   * - R9
     - The cell limit of 64,000 lets synthesis reach 96,000 cells, three times the 32,000-cell
       estimate, before the size check fails.
     - low
     - Not changed. The limit is a ceiling against a runaway netlist, because synthesis settings
       alone move the count by half. The size is met by choosing ``LANES`` at the first synthesis
       to come nearest 32,000 cells.
     - Record of the first synthesis
   * - S1
     - After a core reset early in a burst, the remainder (87 samples or more) would be decoded as a
       valid burst with the wrong periods.
     - high
     - After every core reset the block discards the beats up to and including the next TLAST.
     - ``+test=resets``
   * - S2
     - One dropped burst makes the decoder assign every later burst to the wrong carrier, because
       packets match carriers only by order.
     - high
     - Each decision carries a 5-bit burst number, counted over every burst that ends (decoded or
       dropped) since the core reset, so a dropped burst leaves a gap. Bursts lost to a core reset
       show as a restart of the numbering.
     - ``+test=lengths``
   * - S3
     - The estimator latency had no bound, so a paced stream could miss the 24-carrier rate.
     - medium
     - The time from a burst's last sample to its trellis start is bounded at 650 cycles with two
       lanes.
     - ``+test=paced``
   * - S4
     - An asynchronous core reset changed the stream handshakes between clock edges of the running
       neighbours.
     - medium
     - ``core_rst_n`` is synchronized on both edges. The stream port flops are cleared through D
       at the edge at which the rest of the core enters reset.
     - ``+test=resets``, and the timing of the reset path
   * - F1
     - With the corners beyond the input pair blocked, the lane logic spreads to both sides of the
       survivor column. A shared tap register (``tap0_re[22]``) lands at (1721, 344) µm below the
       column and drives 146 lane endpoints up to y = 1,700 µm across all six survivor SRAMs (-0.19
       ns). Nets across a survivor SRAM rise from 345 to 692, and nets across four or more from 11 to
       60, against the plan's rule that the tap and state buses never cross an SRAM.
     - high
     - Open. The shared tap registers are to be placed in the bank band between the lanes by the
       slice script, and the crossing report is to fail on nets outside the survivor store that
       cross more than one pair.
     - ``reports/3_place_sram_crossings.rpt`` of each run; run S's first detailed route (-3.322 ns on
       such nets); run R2, with the north corner alone blocked, placed at -0.09 ns with 360 nets
       across the column and 185 across input B
   * - F2
     - Run R's placement fills 52.28% of the core, and run Q grew by 112,177 µm² from placement to
       the routed repair, which would end at 55.07% against the floorplan check's 53 ± 2%.
     - medium
     - Closed for the floorplan with the north corner alone blocked: run T's routed design fills
       54.0% of the core.
     - Routed floorplan check of ``make signoff``, run T
   * - F3
     - The west 100 µm of the input channel is 80.5% full (run Q 56.8%), above the density of 0.5
       that the channel's width was derived for, and the farthest SRAM tie cell is 39.34 µm from its
       pin against the check's 40 µm.
     - medium
     - Open. A partial blockage can cap the channel's rows at density 0.5. The ties crowd the first
       rows beyond each SRAM's halo (206 an SRAM on average), so sharing one tie among neighbouring
       pins of the same value is the fix to try, not a wider limit.
     - Tie check at global and detailed placement; run U's netlist (the stage move of the lanes'
       combine) placed one tie at 41.49 µm and stopped there
   * - F4
     - The placer's "55% of the free area" is its own padded ratio. The placed cells fill 62.2% of
       the free rows (2,248,850 µm²), and run Q's routed cells would fill 66.1%.
     - low
     - Moot since the south corner is open again (run R2: the placer counts 46.4% of the free area
       as filled).
     - Run R2's global placement
   * - F5
     - The power section's estimate assumed straps every 75.6 µm and 2.2 µm wide, while the flow
       builds 6 µm straps every 240 µm.
     - low
     - Open in the text. Redone with the built grid, the drop stays below 3.9 mV against 32.4 mV.
     - Sign-off IR drop of run S
   * - T1
     - One register bank of point energies serves both lanes. The placer put it in lane 1's rows, and
       lane 0's energy selection beside it, so lane 0's path from cycle 4 to cycle 5 ran from its
       energy select (y = 1,300 µm) down to y = 506 µm and back, about 1,400 µm of wire in one
       cycle, with an ``sg13g2_nor3_2`` driving 0.15 pF (-0.401 ns at slow, run T).
     - high
     - Each lane has its own copy of the point energies, kept apart in synthesis and sliced into the
       lane's fourth-stage columns.
     - Locked bench, ``make unit-lane`` and ``make unit-trellis``; run V's release run, whose five
       worst endpoints at slow are tap registers and the lanes' second stage
