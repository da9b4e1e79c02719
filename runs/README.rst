Runs
====

One row a run that decided something. Timing is the slow corner (1.08 V, 125 C) in func mode, hold
the worst of slow and fast. From run Q on, the flow's figures take the capacitance scale that
sign-off gives each corner, and earlier runs' flow figures are nominal. Runs A to F have ideal clocks and placement parasitics, G has the clock
tree with placement parasitics, and H has global-route parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - A
     - 76c6620
     - detailed placement, no scan, 1,820 x 1,400 core
     - -0.80
     - not recorded
     - met
     - not run
     - not run
     - 1,651,389 after synthesis (with abc buffers)
     - placement_adders, synthesis_size
   * - B
     - 791ca29
     - detailed placement, no scan, sized outline
     - -0.201
     - not recorded
     - 0.099
     - not run
     - not run
     - 1,061,479 after synthesis
     - placement_adders
   * - C
     - cb30ef8 scripts
     - detailed placement, scan and slices
     - -1.27
     - not recorded
     - 0.095
     - not run
     - not run
     - 1,304,605 after placement
     - placement_scan
   * - D
     - cb30ef8
     - detailed placement, scan and slices
     - -1.105
     - not recorded
     - 0.095
     - not run
     - not run
     - 1,304,365 after placement
     - placement_scan
   * - E
     - 48c4ed0
     - detailed placement, scan and slices
     - -0.353
     - -3.76
     - 0.096
     - not run
     - not run
     - 1,304,606 after placement
     - placement_scan, sram_read_paths

   * - G1
     - 4fb0e4a scripts, platform clock wire figures
     - clock tree and repair
     - -0.51
     - -5.78
     - 0.07
     - not run
     - not run
     - not recorded
     - clock_tree
   * - G2
     - 4fb0e4a
     - clock tree on Metal4 and Metal5, repair
     - -0.44
     - -5.49
     - 0.10
     - not run
     - not run
     - 1,407,073 after repair
     - clock_tree
   * - H1
     - 4fb0e4a scripts, signals to Metal5
     - global route, stopped in repair
     - -4.01
     - -610.49
     - not recorded
     - 80 global cells
     - not run
     - not recorded
     - global_route
   * - H2
     - 4fb0e4a scripts, signals to TopMetal1
     - global route, hold repair and antennas
     - -1.41
     - -278.48
     - 0.07
     - none
     - not run
     - 1,409,569 after repair
     - global_route

   * - I1
     - b32cd1e scripts, 64 iterations allowed
     - detailed route, stopped in iteration 12
     - not timed
     - not timed
     - not timed
     - none
     - 460 after iteration 11
     - not recorded
     - detail_route
   * - I2
     - b32cd1e
     - detailed route, 15 iterations; GDS
     - whole sign-off run
     - whole sign-off run
     - whole sign-off run
     - none
     - 386
     - as H2 (fill cells aside)
     - detail_route

   * - K
     - 46345e1
     - global route with Metal4 closed over the SRAMs, detailed route stopped after iteration 13
     - -1.41 (global route)
     - -278.48 (global route)
     - 0.07 (global route)
     - none
     - 237 after iteration 13
     - as H2
     - detail_route
   * - L
     - 2259a14 scripts, on I2's first pass
     - routed repair on the SPEF alone; stopped in the antenna round
     - -1.02 (repair's own figure)
     - -184.9 (repair's own figure)
     - 0.10 (repair's own figure)
     - none
     - 0 before the antenna round
     - not written
     - eco
   * - M
     - 02694ef scripts, on I2's first pass
     - routed repair on the global routes' estimate under the SPEF; GDS; whole sign-off run
     - whole sign-off run
     - whole sign-off run
     - whole sign-off run
     - none
     - 0 (68 antenna nets)
     - 1,414,895 routed, fill cells aside
     - eco
   * - N
     - 5403d47 to 87dfdb5, frozen outline
     - detailed placement
     - -0.56
     - -11.81
     - 0.10
     - not run
     - not run
     - 1,339,592 after placement
     - closure_N
   * - N
     - 5403d47 to 87dfdb5, frozen outline
     - clock tree and repair
     - -0.60
     - -18.73
     - 0.10
     - not run
     - not run
     - 1,442,586
     - closure_N
   * - N
     - 87dfdb5
     - global route with setup repair
     - -1.32
     - -103.38
     - 0.10
     - none
     - not run
     - 1,450,573
     - closure_N
   * - N
     - 87dfdb5, sign-off run started on a0ee59a
     - detailed route and antenna round; GDS; whole sign-off run
     - -1.352 (sign-off)
     - -56.37 (sign-off)
     - -0.053 (shift, scan_in[3])
     - none
     - 15 TopMetal1 shorts (3 antenna nets)
     - 1,451,095 routed, fill cells aside
     - closure_N, paths_N
   * - N
     - c9a96a4 scripts, on N's route stage
     - routed repair (make eco) to its end; GDS; partial sign-off run (slack, electrical, antenna, clocks)
     - -1.505 (sign-off)
     - -61.33 (sign-off)
     - met
     - none
     - 18 router violations; routing, DRC and LVS not run
     - 1,452,545
     - closure_N
   * - O
     - 6fc5bc6 (retimed lanes), run N's scripts
     - clock tree and repair
     - -0.13
     - -0.38
     - not recorded
     - not run
     - not run
     - 1,441,778
     - README, RTL freeze
   * - P
     - 346aa9f, clean clone, build folder started empty on daaae11
     - detailed placement
     - -0.06
     - -0.74
     - 0.09
     - not run
     - not run
     - 1,335,788 after placement
     - closure_P
   * - P
     - 346aa9f
     - clock tree, slew repair and repair
     - -0.07
     - -0.12
     - 0.10
     - not run
     - not run
     - 1,435,229
     - closure_P
   * - P
     - 346aa9f
     - global route with setup repair
     - -0.18
     - -1.80
     - 0.10
     - none
     - not run
     - 1,445,835
     - closure_P
   * - P
     - 346aa9f (route), 9458dd0 (routed repair)
     - detailed route and antenna round; routed repair; GDS; partial sign-off run (slack, electrical,
       antenna, clocks) started on 9458dd0
     - -0.335 (sign-off)
     - -1.01 (sign-off)
     - 0.046 (shift, fast)
     - none
     - 0 after the first pass and after the routed repair
     - 1,449,577 routed, fill cells aside
     - closure_P, paths_P
   * - P
     - 9458dd0 (routed repair), sign-off runs started on 5abfa63
     - whole sign-off run (--record) and release run on the routed repair's GDS
     - -0.335 (sign-off)
     - -1.01 (sign-off)
     - 0.046 (shift, fast)
     - none
     - 0; DRC and LVS pass
     - 1,449,577
     - closure_P, paths_P, signoff.csv
   * - Q
     - bd8f1c7, clean clone, build folder started empty
     - detailed placement, corners scaled as sign-off reads them
     - -0.52
     - -4.70
     - 0.10
     - not run
     - not run
     - 1,373,468 after placement
     - closure_Q
   * - Q
     - bd8f1c7
     - clock tree, slew repair and repair
     - -0.77
     - -7.63
     - 0.10
     - not run
     - not run
     - 1,473,059
     - closure_Q
   * - Q
     - bd8f1c7
     - global route with setup repair
     - -0.44
     - -38.88
     - 0.07
     - none
     - not run
     - 1,483,571
     - closure_Q
   * - Q
     - bd8f1c7
     - detailed route, antenna round and routed repair
     - -0.744
     - not recorded
     - 0.049 (shift, fast)
     - none
     - 0 after the first pass
     - 1,485,645 routed, fill cells aside
     - closure_Q
   * - Q
     - bd8f1c7, sign-off runs started by hand in the clone
     - release run (--release, SIGNOFF FAIL) and whole sign-off run (--record, SIGNOFF OPEN) on the routed repair's GDS
     - -0.744 (sign-off)
     - -4.71 (sign-off)
     - 0.049 (shift, fast)
     - none
     - 0; DRC and LVS pass
     - 1,485,645
     - closure_Q, paths_Q, signoff.csv
   * - R
     - c0e98b4 scripts, scratch folder, six threads
     - detailed placement, corners beyond the input pair blocked, single-drive outputs buffered
     - -0.35
     - -10.83
     - 0.10
     - not run
     - not run
     - 1,398,674 after placement
     - closure_S
   * - S
     - c0e98b4, clean clone, build folder started empty
     - detailed placement (identical to run R)
     - -0.35
     - -10.83
     - 0.10
     - not run
     - not run
     - 1,398,674 after placement
     - closure_S
   * - S
     - c0e98b4
     - clock tree (400 um trunk steps, arrival balance: registers 2.109 to 2.264 ns at slow) and repair
     - -0.40
     - -10.23
     - 0.10
     - not run
     - not run
     - 1,492,901
     - closure_S
   * - S
     - ab2a3d9 (make resumed in the same clone)
     - global route with setup repair, antenna diodes, then a fresh global route
     - -1.60
     - -69.75
     - 0.04
     - none
     - not run
     - 1,502,880
     - closure_S
   * - R2
     - 397932c with the north corner alone blocked, scratch folder, ten threads
     - detailed placement
     - -0.09
     - -1.41
     - 0.10
     - not run
     - not run
     - 1,361,860 after placement
     - closure_S
   * - R2
     - 3e0db9c scripts, stages run by hand
     - clock tree, arrival balance of both clocks, and repair
     - +0.14
     - 0.00
     - 0.10
     - not run
     - not run
     - 1,457,344
     - closure_S
   * - R2
     - 3e0db9c scripts, stages run by hand
     - global route with setup repair and antenna diodes
     - -0.26
     - -10.49
     - 0.07
     - none
     - not run
     - 1,466,922
     - closure_S
   * - T
     - c69bc99, clean clone, build folder started empty (identical to run R2 through global route)
     - detailed route with its antenna round, extracted
     - -0.48
     - -4.43
     - 0.06
     - none
     - 0 router violations
     - not recorded
     - closure_T
   * - T
     - 4816a58 (routed repair; clone moved before the stage began)
     - routed repair, extracted
     - -0.685
     - not recorded
     - 0.091
     - none
     - 0 router violations
     - 1,468,779
     - closure_T
   * - T
     - 4816a58, then 35bda91 for the views check and sign-off
     - last electrical repair, views, routed checks; sign-off record run at 35bda91
     - -0.401 (sign-off: -0.40063, 10 endpoints)
     - -0.559 in all (sign-off)
     - 0.073 (sign-off)
     - none
     - sign-off routing passes
     - 1,468,987
     - closure_T
   * - S (scratch)
     - 4816a58's routed repair on run S's routed database, three and two threads
     - routed repair: setup step with and without buffer removal
     - -1.40 routed; with removal the repair stopped at its first move (GRT-0013); without it -2.56 to -0.49 on the repair's estimate
     - -18.26 on the estimate
     - not recorded
     - none
     - antenna round stopped on congested guides (DRT-0352), database kept from before it
     - not recorded
     - closure_T
   * - T (scratch)
     - run T's routed repair, two threads, not landed
     - a setup repair after the last electrical pass: sizing alone, and sizing with buffering
     - -0.401 to -0.395 (sizing), -0.511 (with buffering), on the repair's estimate
     - -0.4 and -0.5 on the estimate
     - not recorded
     - not run
     - not run
     - not recorded
     - closure_T
   * - U
     - stage move of the lanes' combine (RTL not landed), scratch folder, three threads, tie-cell margin raised to 25 um for the pilot only
     - detailed placement
     - -0.10
     - -1.20
     - 0.10
     - not run
     - not run
     - 1,329,892 after placement
     - closure_T
   * - V
     - 468c3dd, clean clone, build folder started empty (a copy of the point energies for each lane)
     - detailed placement
     - -0.23
     - -2.64
     - 0.10
     - not run
     - not run
     - 1,369,008
     - closure_V
   * - V
     - 0059176 (tree fanout split; clone moved before the stage began)
     - clock tree, balance and repair
     - -0.24
     - -2.63
     - 0.10
     - not run
     - not run
     - 1,467,830
     - closure_V
   * - V
     - 0059176
     - global route with repair and diodes
     - -0.57
     - -41.21
     - 0.09
     - none
     - not run
     - 1,476,842
     - closure_V
   * - V
     - 0059176
     - detailed route with its antenna round, extracted
     - -0.47
     - -17.86
     - 0.03
     - none
     - 0 router violations
     - not recorded
     - closure_V
   * - V
     - 02f9ac0 (routed repair as run T's; two attempts with the skew in it stopped, RSZ-0074 and SIGFPE)
     - routed repair, extracted
     - -0.337
     - not recorded
     - 0.082 (fast)
     - none
     - 0 router violations
     - 1,480,677
     - closure_V
   * - V
     - d6437e5 (skew in the last repair, 52 registers)
     - last repair, extracted
     - -0.053
     - not recorded
     - 0.045 (shift, fast)
     - none
     - 0 router violations
     - 1,481,873
     - closure_V
   * - V
     - f008329 (last repair again from the same routed repair; views, routed checks, sign-off release and record runs)
     - last repair, extracted; sign-off release run
     - -0.084 (sign-off: -0.084472, 4 endpoints)
     - -0.149 in all (sign-off)
     - 0.045 (sign-off, shift, fast)
     - none
     - sign-off routing passes
     - 1,481,777
     - closure_V
   * - V2
     - e5e98d6 scripts on run V's routed repair, scratch folder, three threads
     - last repair with the resizing step, extracted
     - 0.002
     - 0
     - 0.045 (shift, fast)
     - none
     - 0 router violations
     - not recorded
     - closure_W
   * - W
     - e5e98d6, clean clone, synthesis of run V reused by content (stitch rule, clock wire values, slew repair at 120 ps, resizing in the last repair)
     - detailed placement
     - -0.23
     - -2.64
     - 0.10
     - not run
     - not run
     - 1,369,008
     - closure_W
   * - W
     - e5e98d6
     - clock tree, balance and repair
     - -0.28
     - -3.38
     - 0.09
     - not run
     - not run
     - 1,473,937
     - closure_W
   * - W
     - e5e98d6
     - global route with repair and diodes
     - -0.59
     - -41.77
     - 0.09
     - none
     - not run
     - 1,483,896
     - closure_W
   * - W
     - e5e98d6
     - detailed route with its antenna round, extracted
     - -0.37
     - -8.03
     - 0.04
     - none
     - 0 router violations
     - not recorded
     - closure_W
   * - W
     - e5e98d6
     - routed repair, extracted
     - -0.232
     - not recorded
     - 0.065 (shift, fast)
     - none
     - 0 router violations
     - 1,488,047
     - closure_W
   * - W
     - e5e98d6
     - last repair, extracted
     - -0.385
     - not recorded
     - 0.065 (shift, fast)
     - none
     - 0 router violations
     - 1,489,123
     - closure_W
   * - W
     - f5b4ab6 (last ECO stage; clone moved after the last repair) and a5572da (pending list) for the sign-off runs
     - last ECO, extracted; views, routed checks, sign-off release and record runs
     - 0.002 (sign-off: 0.00214)
     - 0
     - 0.065 (sign-off, shift, fast)
     - none
     - sign-off routing passes
     - 1,489,218
     - closure_W
   * - X
     - 8f8960b, clean clone, empty build folder (run W's scripts)
     - detailed route with its antenna round, extracted; stopped in the routed repair
     - -0.37 (run W's figures at every stage, same extraction)
     - -8.03
     - 0.04
     - none
     - not recorded
     - 1,369,008 after detailed placement
     - closure_Y
   * - W2
     - 88fc9dc's clock routing stage on run W's last ECO, scratch folder, three threads
     - clock routing, extracted before its antenna round
     - 0.002
     - 0
     - 0.037 (fast)
     - none
     - 0 router violations
     - not recorded
     - closure_Y
   * - Y
     - run W through its last ECO; clock routing and after at 88fc9dc, routed checks and sign-off at 4ad204e
     - clock routing, extracted; views, routed checks, sign-off release run (release 1.1 until run Z3)
     - 0.002 (sign-off: 0.00216)
     - 0
     - 0.029 (sign-off: 0.0288, func, fast)
     - none
     - sign-off routing passes
     - 1,489,218
     - closure_Y
   * - Z
     - run Y's build folder; clock routing and after at b820dba (slow nets routed again too)
     - clock routing, extracted; views and routed checks; stopped as the release run began
     - 0.007
     - 0
     - 0.031 (fast)
     - none
     - 0 router violations
     - not recorded
     - closure_Z
   * - Z2
     - run Z's build folder; clock routing and after at 3018d5f (Metal5 and TopMetal1 alone)
     - clock routing, extracted; stopped while the views were written
     - 0.007
     - 0
     - 0.027 (fast)
     - none
     - 0 router violations
     - not recorded
     - closure_Z
   * - Z3
     - run Z2's build folder; clock routing and after at 89d1648 (far loads move up a level)
     - clock routing, extracted; views, routed checks, sign-off release run (release 1.1)
     - 0.006 (sign-off: 0.005737)
     - 0
     - 0.036 (sign-off: 0.0362, func, fast)
     - none
     - sign-off routing passes
     - 1,489,218
     - closure_Z
   * - AA
     - 6610e5e (new RTL), clean clone, empty build folder; flow fixes at 7eadd03 and 25680f2; finished at 396a2b9 from the last ECO
     - last ECO, extracted; clock routing (-0.168 ns, not used); views, routed checks, sign-off release run (release 1.2)
     - 0.007 (sign-off: 0.006997)
     - 0
     - 0.100 (sign-off: 0.10016, func, fast)
     - none
     - sign-off routing passes
     - 1,484,081
     - closure_AA
   * - AB
     - scratch continuation of run AA's build folder at aed5786 to f777c20 (repair after clock routing)
     - repair after clock routing, extracted; the build folder was lost with its machine
     - -0.001 with sizing only (f777c20); -0.269 with buffering (6e15284)
     - not recorded
     - 0.103 (fast)
     - none
     - not recorded
     - not recorded
     - none
   * - AC
     - f777c20, clean clone, empty build folder; repair after clock routing and closing ECO at 6b7318e
     - repair after clock routing (estimate -0.01 ns, hold 0.10 ns); the closing ECO was running when
       the machine was lost with the build folder
     - -0.168 at clock routing, as run AA
     - not recorded
     - 0.013 (fast) at clock routing
     - none
     - 0 router violations to clock routing
     - not recorded
     - none
   * - AD
     - 60f6001 (SRAM antenna diodes), clean clone, empty build folder; four attempts from a450564;
       fifth attempt at b376a11 to the closing ECO, routing clean-up at 2f9186d
     - routing clean-up, extracted; GDS, routed checks, sign-off record run (b222266) and release run
     - 0.017 (sign-off: 0.016667); -1.208 on the fourth attempt's routed repair
     - not reported
     - 0.091 (fast; sign-off 0.091409)
     - none
     - 0 router violations after the routing clean-up (20 to 68 after each routed repair's route)
     - 1,488,661 (sign-off)
     - closure_AD
   * - AE
     - 337549f, copy of run AD's build folder to its closing ECO; clock tree ECO and routing clean-up
     - routing clean-up, extracted; GDS, routed checks, sign-off record run
     - 0.003 (sign-off: 0.003492)
     - not reported
     - 0.092 (fast; sign-off 0.09221)
     - none
     - 0 router violations after the routing clean-up (20 after the clock tree ECO's route)
     - 1,488,666 (sign-off)
     - closure_AE
   * - AF
     - e9f5ee4 (second version of the clock tree ECO), copy of run AD's build folder to its closing
       ECO; clean-ups at 4a0343d, ddbb0e4, dee5847 and 27f70bc
     - routing clean-up, extracted; taken back (3eaf65e)
     - 0.049 (clock tree ECO's extraction)
     - not reported
     - -0.137 (fast), behind a tree net routed over 1,760.5 um
     - none
     - 0 router violations after the first clean-up
     - not recorded
     - closure_AE

Run F (detailed placement, scan enable buffered) read -0.342 ns, TNS -3.75 ns, hold 0.096 ns and a
design area of 2,014,378 um2 (1,313,595 um2 of cells) (commit 53b380e).

Cell areas after placement are the design area less the 700,783 um2 of the eight SRAMs.
