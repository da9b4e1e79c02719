Placed timing: ripple adders and the outline
============================================

The first placed run of the full RTL (commit 76c6620, 1,820 x 1,400 um core, no scan) reached 73%
utilization after repair and missed setup at the slow corner by 0.80 ns::

    func slow: setup -0.80 ns
    u_input_buffer.rotate_word[1] -> u_input_buffer.u_derotator.turned_im[24]   -0.80
    u_trellis.gen_lane[1].u_lane...symbol_re[1] -> ...stage1_residual_im[17]    -0.49
    u_estimator.g0_index[1] -> u_estimator.operand_b[3]                           -0.44

The derotator's worst path is a 13-bit negation: yosys maps the carry as a ripple, fourteen nor and
inverter pairs at 0.35 to 0.45 ns each at the slow corner. Synthesis now maps every carry chain to a
Sklansky prefix adder (``techmap`` with the ``sklansky`` choice) and the outline is sized from
synthesis at 53% (die 2,270.40 x 1,746.36 um at 1.3:1).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Core
     - Utilization
     - Setup slow (ns)
     - Hold slow / fast (ns)
   * - ripple adders, planned core
     - 76c6620
     - 1,820 x 1,400
     - 73%
     - -0.80
     - met
   * - prefix adders, sized outline, no scan
     - 791ca29
     - 2,250 x 1,724
     - 48%
     - -0.201
     - 0.199 / 0.099

Without scan the design was within 5% of the period (-0.375 ns) after placement.
