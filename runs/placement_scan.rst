Placed timing with scan and bit slices
======================================

Scan replacement adds a mux in front of every D pin, and the slice script fixes 2,618 registers on
scripted sites before global placement. The first run with both (run C, the scan stages run by hand
on commit cb30ef8's scripts) read -1.27 ns at the slow corner. Its worst path ran through 21 chained
``rebuffer`` cells that setup repair had strung on one side path::

    _097079_/Y (sg13g2_nand2_1)            4.90
    rebuffer49175/X (sg13g2_buf_1)         5.05
    ...  (19 more sg13g2_buf_1)
    rebuffer49147/X (sg13g2_buf_1)         7.13
    stage1_residual_im[21]/D               8.12   slack -1.27

``detail_place.tcl`` now removes every chain of rebuffer cells after setup repair and repairs again
by sizing alone. Run D (make place, commit cb30ef8) removed 61 such cells and read -1.105 ns. Its
worst five paths all ended at the residual overflow flags of lane stage 1, which the slice script had
put in the stage 1 column, a long wire away from the logic that forms them::

    _114257_/Y (sg13g2_nand3_1)  cap 0.10 pF  slew 1.35 ns  delay 1.11 ns
    place31121/X (sg13g2_buf_8)                              delay 0.54 ns
    u_trellis.gen_lane[1].u_lane.stage1_overflow_im[2]/D     slack -1.10

nand3_1 is the kit's only three-input nand, so sizing cannot help. Two repair variants on run D's
stitched database (a second repair with buffering, and repair_design before the sizing pass) both
ended at -1.10 ns, which put the cause in placement. Each overflow flag depends on every bit of its
residual, so it has no place in a bit-ordered column: run E leaves the eight flags a lane to the
placer.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup slow (ns)
     - TNS slow (ns)
     - Hold slow / fast (ns)
   * - C
     - scan and slices
     - -1.27
     - not recorded
     - 0.223 / 0.095
   * - D
     - rebuffer chains stripped
     - -1.105
     - not recorded
     - 0.223 / 0.095
   * - E
     - overflow flags not sliced
     - -0.353
     - -3.76
     - 0.224 / 0.096
   * - F
     - scan_en and scan_mode buffered
     - -0.342
     - -3.75
     - 0.224 / 0.096

Run E (commit 48c4ed0, ``make place THREADS=12``) is within the 5% of the period (-0.375 ns)
allowed after placement. Its worst paths are still lane stage 1 into the overflow flags (-0.35 ns)
and the flags into stage 2's matched combine (-0.28 ns), so the lanes' first two stages are the
first candidates for RTL work before the clock tree. Shift mode has 18.95 ns of setup slack and
0.091 ns of hold at the fast corner. All 2,602 sliced registers sit on their sites (0.00 um), the
eight chains hold 844 or 845 flops (0.12% apart) and the floorplan check passes.

Not checked at this stage: propagated clocks, parasitics from routing, and hold on the direct scan
links in shift mode, which the flow's SDC holds off during repair.

Run E's electrical reports held 6,768 slew misses in both modes, every one on the scan enable: the
SDC holds ``scan_en`` and ``scan_mode`` constant by case analysis, and repair leaves a constant net
unbuffered, so one port buffer drove 6,763 SCE pins (108 ns of slew). ``detail_place.tcl`` now lifts
the case analysis while ``repair_design`` runs. Run F (commit 53b380e,
``make place THREADS=8``) inserted 1,242 buffers in 31 nets; its electrical reports are empty at
both corners in both modes, setup at the slow corner is -0.342 ns (TNS -3.75 ns), and the slice,
scan, floorplan checks and the shift simulation pass.
