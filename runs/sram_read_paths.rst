SRAM read paths at the slow corner
==================================

Every SRAM output goes straight into its read register, which the slice script puts beside the pin.
Report ``3_place_sram_read_slow`` of runs D and E (same figures; placed, ideal clocks, 5% late derate,
225 ps uncertainty) gives for all 200 reported read paths::

    u_input_buffer.u_buffer_a.u_macro/A_CLK -> A_DOUT[11]          5.54 ns
    u_input_buffer.buffer_a_read_data[11] setup                    0.33 ns
    slack                                                           1.40 ns (MET)

.. list-table::
   :header-rows: 1

   * - Macros
     - Clock to data with derate (ns)
     - Worst slack (ns)
   * - input buffers (256x48)
     - 5.54
     - 1.40
   * - survivor banks (256x64)
     - 5.43
     - 1.51

The figures rest on the kit's SRAM Liberty and on placement parasitics, so they are estimates until
the tree and routing exist. The clock tree will shift each SRAM's clock against its read register;
the specification's 1.40 ns margin assumes they stay balanced.
