Closure pass V
==============

Run V is ``make signoff THREADS=12`` in a clean clone of main with an empty build folder, started
at 468c3dd. It carries three changes against run T, each aimed at a cause read in run T's reports.

- Each lane has its own copy of the point energies (``rtl/trellis_control.sv``), kept apart in
  synthesis and sliced into the lane's fourth-stage columns. Run T's worst path (-0.401 ns) ran from
  lane 0's energy select down to the one shared copy, which the placer had put in lane 1's rows, and
  back: about 1,400 µm of wire in one cycle, with an ``sg13g2_nor3_2`` driving 0.15 pF.
- The tree stage splits a clock net that the builder leaves with more than eight loads, and stops if
  one remains after the balance (run T: ``clkbuf_0_fabric_clk`` drove 11).
- The last repair gives a later clock to a register that still misses setup on the routed repair's
  extraction, where the register's outgoing paths and the hold of its data input (paths from other
  registers) keep 0.05 ns beyond the added delay.

The clone moved on while the run went: to 0059176 before the tree stage (the fanout split; the first
form, shared balance chains, left the root at 11 loads on run T's placement in a scratch trial), and
to 02f9ac0 before the routed repair and to f008329 for the last repair, the views and the sign-off
run. Two attempts put the useful skew into the
routed repair instead and stopped there: routed globally in the middle of the stage, the new nets
left an unrelated net without a complete route (RSZ-0074), and inserted after the global-route
estimate, ``insert_buffer`` stopped the session in the legalizer (SIGFPE). A first attempt of the last
repair was stopped by hand after its skew step, because ``tap_re[6]`` had been left unskewed on the
hold of its own enable loop, which moves with its clock. A second (d6437e5) ran to its end at
-0.053 ns: four buffers counted as 0.40 ns had added 0.44 ns on ``tap_im[13]`` and left its outgoing
path short. The last repair was then run again from the same routed repair with each buffer counted
at 0.12 ns against the room of the outgoing paths and the hold. While the clone moved to f008329, a
run of the routed repair was started and stopped within seconds, and the routed repair's stamp was
written again with the content of the inputs that its database was built from (the settings file
had changed and changed back). make compares the content of each
stage's inputs, so every earlier stage stood. Every figure is at the slow corner on sign-off's
capacitance scale, in func mode, unless a line says otherwise.

Stages
------

Synthesis gave 91,665 cells (86,481 logic cells, 5,176 buffers and ties), 422 more than run T for
the second copy of the point energies, and 3,067 sliced registers (run T 2,746). Global placement
put the farthest SRAM tie cell 39.36 µm from its pin (limit 40). After detailed placement 173 nets
crossed input B (run T 185) and 340 the survivor column (run T 360).

.. list-table:: Run V by stage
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
     - 52% utilization; worst path lane 1's first to second stage
   * - clock tree, balance and repair
     - -0.24
     - -2.63
     - 0.10
     - no net split; ``core_clk`` registers 1.970 to 2.146 ns, ``fabric_clk`` 0.478 to 0.553 ns
       (placement parasitics), no balance buffer on ``fabric_clk``
   * - global route, before repair
     - -0.67
     - -124.34
     - 0.01
     - 70.3% mean use of the global-route cells
   * - global route, repair and diodes
     - -0.57
     - -41.21
     - 0.09
     - the repair stalled at -0.509 ns on lane 1's ``stage2_combined_im`` after 2,710 moves
   * - detailed route, extracted
     - -0.47
     - -17.86
     - 0.03
     - antenna round of 88 nets
   * - routed repair, extracted
     - -0.337
     - 
     - 0.082 (fast)
     - 492 nets routed again, antenna round of 12 nets; shift hold 0.045 ns at fast
   * - last repair, first run (d6437e5), extracted
     - -0.053
     - 
     - 0.045 (shift, fast)
     - 52 registers skewed; ``tap_im[13]``'s outgoing path short
   * - last repair (f008329), extracted
     - -0.084
     - 
     - 0.045 (shift, fast)
     - 52 registers skewed, 149 nets routed again, no antenna violation

From its logs, the stages took 27 minutes from the start to detailed placement, 29 for the tree, 15
for the global route, 61 for the detailed route with its antenna round, 38 for the routed repair and
19 for the last repair.

Useful skew
-----------

On the routed repair's extraction the lanes' second stage still missed by up to 0.337 ns
(``stage2_combined_im`` of lane 1), with 1.7 to 3.5 ns to spare on its paths into the third stage and
more than 1 ns of hold at its data inputs. The last repair gave 52 registers one to four
``sg13g2_buf_2`` on their clock pins: 44 of the lanes' second stage and eight of the tap bank. Each
buffer added 0.10 to 0.11 ns at slow. From its log::

    electrical: skew: u_trellis.gen_lane[1].u_lane.stage2_combined_im[71]$_DFF_PN0_ misses by 0.337 ns, outgoing 1.745 ns, hold 1.121 ns, 4 buffers on its clock
    electrical: skew: u_trellis.gen_lane[0].u_lane.tap_im[13]$_DFFE_PN0P_ misses by 0.272 ns, outgoing 0.435 ns, hold 0.443 ns, 3 buffers on its clock
    electrical: skew: 52 registers take a later clock

The worst slack on the extraction went from -0.337 to -0.084 ns. The endpoint left is
``tap_re[6]``, whose path from ``trellis_start`` runs through the tap bank's load enable tree and an
``sg13g2_buf_1`` that drives 0.19 pF at 1.17 ns slew. Its clock took two buffers where it needed
three, because its data input's hold from other registers (0.386 ns) allowed no more. The first run
of the last repair gave it four buffers on a weaker hold rule and closed it, but then left
``tap_im[13]``'s outgoing path 0.053 ns short, so the step now counts each buffer at 0.12 ns against
the room and at 0.10 ns toward the miss.

The skewed registers count in the spread of ``core_clk`` that the specification's clock section
bounds, so that target is missed by design while the skew stands.

Sign-off
--------

The release run (``signoff run --release`` at f008329, started by hand once the GDS stood, with
``HOME`` set to an empty folder) and the record run (``--record`` on size, bench, placement, slack,
power, constrained, exceptions and routing) ran side by side. They were started while the make built the views, whose check then stopped on the committed pin
table, which showed run T's pins; the table was regenerated from run V's abstract (``make
pin-table``) and ``make views`` then passed its check. The routed checks ran by ``make -k routed-checks``: floorplan (54.3%), slices
(3,067 registers at 0.00 µm), scan (8 chains of 882 to 883 flops), the shift simulation, the
exception reach and the four-state check pass, and the clock report fails (below).

The release run gave SIGNOFF FAIL with 26 groups passing, among them routing, DRC, LVS, antennas,
IR drop (VSS 0.58%, VDD 0.29%), clocks, equivalence, the comparison with the RTL, the gate-level
bench, power (88.00 mW) and ``record``, and four failing: slack (setup at slow), electrical
(``u_front_end.length[6]`` at 300.5 fF against 300 fF), crossings (the first stage of
``u_status_link.u_receiver.u_request_sync`` feeds the scan lockup latch) and mutants (control 13 of
20, the same seven survivors).

The five worst endpoints of the release run at slow, func::

    u_trellis.gen_lane[0].u_lane.tap_re[6]$_DFFE_PN0P_             -0.0845
    u_trellis.gen_lane[0].u_lane.tap_re[3]$_DFFE_PN0P_             -0.0566
    u_trellis.gen_lane[0].u_lane.stage2_combined_re[79]$_DFF_PN0_  -0.0042
    u_trellis.gen_lane[0].u_lane.tap_im[3]$_DFFE_PN0P_             -0.0038
    u_trellis.gen_lane[1].u_lane.stage2_combined_im[64]$_DFF_PN0_   0.0015

The worst path, without its clock trees::

    trellis_start$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)               0.36    2.63 v
    place50779/X (sg13g2_buf_4)                    0.16 pF     0.29    2.92 v
    _083204_/Y (sg13g2_inv_1)                      0.10 pF     0.62    3.55 ^
    fanout55834/X (sg13g2_buf_1)                   0.11 pF     0.79    5.27 ^
    place50598/X (sg13g2_buf_1)                    0.09 pF     0.70    6.69 ^
    place44623/X (sg13g2_buf_1)                    0.19 pF     0.95    9.07 ^
    u_trellis.gen_lane[0].u_lane.tap_re[6]$_DFFE_PN0P_/D                9.38
    slack                                                             -0.08

The path runs through the buffer tree that spreads ``trellis_start`` to the tap bank's load
enables, whose ``sg13g2_buf_1`` and ``sg13g2_buf_2`` cells slew at 0.5 to 1.2 ns. Stronger buffers in
that tree, before routing, are the next thing to try; no repair after routing changed them.

The worst hold paths of the release run, without their clock trees (shift and func, fast)::

    shift: scan_in[7] -> input50983 (sg13g2_buf_4) -> u_ahb_config.error_first$_DFF_PN0_/SCD
        arrival 0.2722, required 0.2276 (hold 0.0845, uncertainty 0.05)     slack 0.0446
    func:  u_input_buffer.buffer_a_read_data[6]$_DFF_PN0_/Q -> _149685_ (a21oi_1)
           -> _149686_ (a22oi_1) -> u_front_end.sample_part[42]$_DFFE_PN0P_/D
        arrival 1.1577, required 1.0761                                    slack 0.0816

Clocks
------

From the project's clock report on the last repair's extraction (``make clock-report``)::

    clock       sinks       count    min ns   mean ns    max ns   skew ns
    core_clk    registers    6972     2.185     2.352     2.848     0.663
    fabric_clk  registers      89     0.487     0.504     0.555     0.068

    FAIL core_clk: 16 tree pins over 210 ps
    FAIL core_clk registers spread over 0.663 ns, target 0.300 ns

Sign-off's clock check passes, and ``fabric_clk`` has no net over the fanout limit.
