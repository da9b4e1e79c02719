Worst paths of run T
====================

From the sign-off release run of release 1.1 (6cc3f72, ``timing/func/slow_1p08V_125C/setup.rpt``,
``timing/shift/fast_1p32V_m40C/hold.rpt`` and ``timing/func/fast_1p32V_m40C/hold.rpt``). The launch
clock tree is left out above the launching pin, and of the capture tree only its clock gate and the
capturing pin stand. Capacitance is in fF, times in ns.

Setup, func, slow
-----------------

Ten endpoints miss, the worst by 0.401 ns. The ``sg13g2_nor3_2`` in the lane's fourth stage drives
152 fF at 1.50 ns slew to a buffer placed far from it (1.21 ns of the path), a single-drive gate on a
long wire that neither the routed repair nor a sizing pass on the extraction could mend
(``runs/closure_T.rst``)::

    Startpoint: u_trellis.gen_lane[0].u_lane.gen_metric[3].u_metric.energy_select[0]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_trellis.gen_lane[0].u_lane.stage5_saturated[3]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
                        0.0309    0.0010    2.1897 ^ u_trellis.gen_lane[0].u_lane.gen_metric[3].u_metric.energy_select[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
         2   30.4714    0.1220    0.4319    2.6216 v u_trellis.gen_lane[0].u_lane.gen_metric[3].u_metric.energy_select[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
         6  277.2997    0.0830    0.1874    2.8090 v place49415/X (sg13g2_buf_16)
         5   52.4733    0.0502    0.3644    3.1734 v place49411/X (sg13g2_buf_16)
         1    4.3005    0.0613    0.0812    3.2546 ^ _158303_/Y (sg13g2_nand2_1)
         1    8.3216    0.1086    0.1198    3.3745 v _158304_/Y (sg13g2_o21ai_1)
         1  152.3603    1.4957    1.2110    4.5855 ^ _158305_/Y (sg13g2_nor3_2)
         2  129.5379    0.1682    0.5740    5.1595 ^ place45249/X (sg13g2_buf_8)
         2    9.0048    0.1827    0.2539    5.4134 ^ _158309_/Y (sg13g2_xnor2_1)
         2    8.3586    0.1780    0.2202    5.6336 ^ _158310_/Y (sg13g2_xnor2_1)
         1    4.3252    0.1208    0.1982    5.8318 ^ _158330_/Y (sg13g2_xnor2_1)
         2   19.9737    0.0802    0.1930    6.0248 ^ rebuffer55447/X (sg13g2_buf_2)
         2    7.5338    0.1579    0.1750    6.1998 ^ _158402_/Y (sg13g2_xnor2_1)
         2    9.5623    0.0784    0.1928    6.3925 ^ _158425_/X (sg13g2_or2_1)
         2    7.9138    0.0653    0.0927    6.4853 v _158427_/Y (sg13g2_nand2_2)
         2    6.5055    0.0592    0.1874    6.6727 v _158428_/X (sg13g2_or2_1)
         2    9.5187    0.0440    0.1369    6.8095 v place39260/X (sg13g2_buf_2)
         1    5.6993    0.0565    0.0506    6.8601 ^ _158471_/Y (sg13g2_nand2_2)
         1   18.0676    0.2237    0.2148    7.0749 v _158472_/X (sg13g2_xor2_1)
         3   12.5827    0.0397    0.2038    7.2787 v place38348/X (sg13g2_buf_8)
         2    9.9550    0.0972    0.1814    7.4601 v _158511_/Y (sg13g2_nand2b_2)
         2   14.7366    0.1221    0.1625    7.6226 ^ _158931_/Y (sg13g2_nor2_2)
         2   11.9943    0.0896    0.1255    7.7480 v _158934_/Y (sg13g2_nand2_2)
         1    6.4936    0.0764    0.1027    7.8508 ^ _158937_/Y (sg13g2_nor2_2)
         1    5.9859    0.0572    0.0842    7.9350 v _158938_/Y (sg13g2_nand2_2)
         1   10.7077    0.0568    0.0760    8.0110 ^ _158939_/Y (sg13g2_nand2_2)
         2   25.1933    0.0407    0.1263    8.1372 ^ place34863/X (sg13g2_buf_8)
         2   12.1829    0.0803    0.0954    8.2327 v _158970_/Y (sg13g2_nand2_2)
         1    3.4664    0.0351    0.1255    8.3581 v place34682/X (sg13g2_buf_1)
         1    5.6553    0.0867    0.0671    8.4252 ^ _158992_/Y (sg13g2_nand3_1)
         1   10.7772    0.1831    0.2267    8.6519 v _158994_/Y (sg13g2_nand3_1)
         1    9.2846    0.0406    0.1909    8.8428 v place34354/X (sg13g2_buf_4)
         1   12.4958    0.1717    0.1679    9.0107 ^ _158995_/Y (sg13g2_nor3_2)
         1    8.9994    0.1670    0.2354    9.2461 v _159052_/Y (sg13g2_nand3_1)
         1   71.1907    0.0709    0.2118    9.4578 v place34153/X (sg13g2_buf_8)
                        0.0742    0.0126    9.4704 v u_trellis.gen_lane[0].u_lane.stage5_saturated[3]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                            9.4704   data arrival time
                                  7.5000    7.5000   clock core_clk (rise edge)
         1   17.3037    0.1254    0.2335    8.4187 ^ u_gate_trellis.u_cell/GCLK (sg13g2_slgcp_1)
                        0.0351    0.0017    9.4863 ^ u_trellis.gen_lane[0].u_lane.stage5_saturated[3]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2250    9.2613   clock uncertainty
                                  0.1638    9.4251   clock reconvergence pessimism
                                 -0.3553    9.0698   library setup time
                                            9.0698   data required time
                                            9.0698   data required time
                                           -0.4006   slack (VIOLATED)

Hold, shift, fast (worst of the run)
------------------------------------

::

    Startpoint: scan_in[7] (input port clocked by fabric_clk)
    Endpoint: u_ahb_config.error_first$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by fabric_clk)
    Path Group: fabric_clk
    Path Type: min
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock fabric_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   43.1350    0.0206    0.0157    0.0157 ^ fabric_clk (in)
                        0.0152    0.0016    0.1888 ^ bursts_truncated[4]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0000    0.1888 v input external delay
         1    7.7747    0.0134    0.0038    0.1926 v scan_in[7] (in)
         1   24.9665    0.0221    0.0496    0.2421 v input51851/X (sg13g2_buf_4)
                        0.0225    0.0020    0.2442 v u_ahb_config.error_first$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
                                            0.2442   data arrival time
                        0.0192    0.0006    0.2145 ^ u_ahb_config.error_first$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    0.2645   clock uncertainty
                                  0.0000    0.2645   clock reconvergence pessimism
                                 -0.0936    0.1709   library hold time
                                            0.1709   data required time
                                            0.1709   data required time
                                            0.0732   slack (MET)

Hold, func, fast
----------------

::

    Startpoint: sv_pred[21]$_DFFE_PN0P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_survivor_store.u_pred_bank1.u_macro
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
                        0.0192    0.0031    0.9057 ^ sv_pred[21]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         3   16.5164    0.0553    0.1451    1.0508 ^ sv_pred[21]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         1    6.6235    0.0309    0.2556    1.3064 ^ hold54308/X (sg13g2_dlygate4sd3_1)
         1   20.2810    0.0582    0.0718    1.3783 ^ place50184/X (sg13g2_buf_1)
         2   37.7340    0.0367    0.0837    1.4620 ^ wire55950/X (sg13g2_buf_4)
                        0.0499    0.0038    1.4658 ^ u_survivor_store.u_pred_bank1.u_macro/A_DIN[21] (RM_IHPSG13_1P_256x64_c2_bm_bist)
                                            1.4658   data arrival time
                                  0.0000    0.0000   clock core_clk (rise edge)
                        0.0173    0.0015    0.9844 ^ u_survivor_store.u_pred_bank1.u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
                                  0.0500    1.0344   clock uncertainty
                                 -0.0232    1.0113   clock reconvergence pessimism
                                  0.3753    1.3866   library hold time
                                            1.3866   data required time
                                            1.3866   data required time
                                            0.0793   slack (MET)
