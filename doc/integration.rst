=================================
Silverbell-EQ integration notes
=================================

Silverbell-EQ is a flat hard block of 2,309.76 x 1,776.60 µm on IHP SG13G2, with its sample stream
on the west edge, its decisions on the east edge and its configuration, clocks, resets and scan on
the south edge. It runs on two asynchronous clocks and is powered through TopMetal1 straps that are
also its supply pins. The outline was fixed at RTL freeze, and the views of the first full pass
still have that pass's die of 2,270.40 x 1,746.36 µm.


Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Serves
   * - ``core_clk``
     - 7.5 ns (133.3 MHz)
     - 40 ns
     - Both streams, the datapath and the SRAMs
   * - ``fabric_clk``
     - 15 ns (66.7 MHz)
     - 40 ns
     - The AHB-Lite slave

The two clocks are asynchronous in func, and the block synchronizes every crossing inside. The top
level needs no relation between them in func. In shift both are driven by the tester at 25 MHz and
in phase, because chain 7 runs from the fabric domain into the core domain through a lockup latch.


Resets
======

``core_rst_n`` may be asserted and released at any time. The block synchronizes both of its edges
into ``core_clk``, so it has no timing relation to the clock at the pin. It must stay low for at
least 8 ``core_clk`` cycles and 4 ``fabric_clk`` cycles, with both clocks running.

``fabric_rst_n`` is asserted asynchronously and must be released synchronously to ``fabric_clk``
by the chip's reset controller, because it resets the AHB-Lite slave directly and the first access
after it is taken. It must stay low for at least 4 ``fabric_clk`` cycles and 4 ``core_clk`` cycles, with both clocks
running.

The two resets need no sequence. Either can be pulsed alone, and the block restores consistent
settings across the crossing by itself. At power-up, hold both until the clocks run. After a core
reset the block keeps ``s_axis_tready`` low until it has reloaded its settings, and it discards the
remainder of any burst that was cut by the reset. The full rules are in *Silverbell-EQ interface*,
section *Resets*.


Port timing
===========

The budgets are the delays outside the block, counted from the mean clock arrival at the block's
port registers. The top level must deliver its data within them and balance its clock tree to that
arrival, which the Liberty models give.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 16 16 24

   * - Ports
     - Clock
     - Mode
     - Input delay (min, max)
     - Output delay (min, max)
     - Driver and load
   * - ``s_axis_*``
     - ``core_clk``
     - func
     - 0, 3.0 ns
     - 0, 3.0 ns
     - sg13g2_buf_4, 10 fF
   * - ``m_axis_*``
     - ``core_clk``
     - func
     - 0, 3.75 ns
     - 0, 3.75 ns
     - sg13g2_buf_4, 20 fF
   * - ``ahb_*``
     - ``fabric_clk``
     - func
     - 0, 6.75 ns
     - 0, 6.75 ns
     - sg13g2_buf_4, 10 fF
   * - ``fabric_rst_n``
     - ``fabric_clk``
     - func
     - 0, 6.75 ns
     -
     - sg13g2_buf_4, 10 fF
   * - ``scan_*``
     - both
     - shift
     - 0, 16 ns
     - 0, 16 ns
     - sg13g2_buf_4, 10 fF
   * - Other inputs
     -
     -
     -
     -
     - sg13g2_buf_8, 10 fF

The sample stream comes from the adjacent down-converter, hence its short budget. The decisions go
to the channel decoder across the die and get the longer one. ``scan_mode`` and ``scan_en`` are
static in func.


Physical interface
==================

.. list-table:: Pin edges
   :header-rows: 1

   * - Ports
     - Edge
   * - ``s_axis_*``
     - West, centred on the input buffers' channel
   * - ``m_axis_*``
     - East, on the channel of the middle survivor SRAM pair
   * - ``ahb_*``
     - South, west half
   * - ``core_clk``, ``core_rst_n``, ``fabric_clk``, ``fabric_rst_n``
     - South, centre
   * - ``scan_*``
     - South

A 180 µm square at the north-east corner of the die is kept free for the chip's process monitor
and thermal sensor. The block has no cell, pin, strap or routing there on Metal1 to TopMetal1.

Signals are routed on Metal2 to TopMetal1, and the clock trees on Metal4 and Metal5. Nothing of the
block is on TopMetal2. The supply pins VDD and VSS are the vertical TopMetal1 straps. The top level
joins them from its own TopMetal2 grid with vias where its straps cross them, and owns TopMetal2
over the whole block, including the kit's spacing rule for wide TopMetal2 lines (TM2.bR). The
block's static drop, at most 3% of the supply on each rail, is measured from its TopMetal1 pins, and
the top level's drop to those pins comes on top of it.


Scan
====

``scan_mode`` = 1 selects test mode, in which the core reset synchronizer passes ``core_rst_n``
straight through, so the tester controls the flops' resets. ``scan_en`` = 1 shifts and also opens
the block's clock gates. The eight chains run from ``scan_in[i]`` to ``scan_out[i]`` and are
balanced to within 2%. Chains 0 to 6 hold core-domain flops, and chain 7 starts with the
fabric-domain flops and ends in the core domain.


Hand-off views
==============

``make views`` writes the block's views for the top level from the finished database into
``final/views/`` of the build folder, and then checks them. The layout itself is written by
``make gds``.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Content
   * - ``final/silverbell_eq.gds``
     - Routed layout, with the kit's cell and SRAM layouts
   * - ``final/views/silverbell_eq.lef``
     - Abstract with the block's outline, the signal pins on its edges, the TopMetal1 straps as the
       supply pins ``VDD`` and ``VSS``, and obstructions on Metal1 to TopMetal1
   * - ``final/views/silverbell_eq_slow.lib``
     - Timing model at the slow corner (1.08 V, 125 C)
   * - ``final/views/silverbell_eq_typical.lib``
     - Timing model at the typical corner (1.20 V, 25 C)
   * - ``final/views/silverbell_eq_fast.lib``
     - Timing model at the fast corner (1.32 V, -40 C, with the SRAMs at -55 C)
   * - ``final/views/silverbell_eq.v``
     - Verilog netlist of the routed block, without supply connections
   * - ``final/views/silverbell_eq.spef``
     - Parasitics extracted from the routed block with the kit's nominal rules, read at every corner
   * - ``final/views/silverbell_eq_func.sdc``, ``final/views/silverbell_eq_shift.sdc``
     - The block's own constraints of the func and shift modes
   * - ``flow/scripts/slices.tcl``, ``flow/scripts/check_slices.tcl``
     - The bit-slice placement script, and the check that no sliced register has moved more than two
       rows

The netlist and the parasitics in ``final/views/`` are hard links to the files of the finished
database. The kit characterizes its SRAMs at -55 C for the fast corner, and the fast model uses that
view. Both constraint files source ``/opt/signoff/sdc.tcl`` of the sign-off installation, which
gives the port delays against the mean clock arrival at the block's port registers.

The abstract's obstructions cover the whole block on Metal1 to TopMetal1 except the keep-out, which
has no obstruction and no pin on any layer. The top level routes over the rest of the block only on
TopMetal2. The abstract has no antenna figures, so the top level's antenna check does not see the
gates behind the block's inputs. The top level places a diode (sg13g2_antennanp) beside each of the
block's inputs and beside each gate that the block drives, before global routing.

Each model is written in an openroad session of its own, from the routed parasitics and the func
constraints, because with several corners in one session the fast model would take the slow
corner's clock-to-output. A model gives the clock latency of ``core_clk`` and ``fabric_clk`` as
minimum and maximum clock tree paths, setup and hold checks on each input against its clock, and
clock-to-output delay and slew on each output against its load. Every arc starts at the pin. The
driving cells that the block's constraints put on its clock ports are left out while the models are
written, because the top level times its own clock drivers. The models carry no on-chip variation
derate, and the top level applies its own.

``core_rst_n`` and ``scan_in`` have setup checks only, because func bounds them with a maximum delay
and has no hold requirement on them. ``scan_en`` and ``scan_mode`` have no arcs, since func holds
them at 0, and neither have the inputs that the netlist leaves unread or the outputs that it ties to
a constant. ``VDD`` and ``VSS`` appear in the models as pins without arcs.

The check of ``make views`` reads every model and the abstract back with OpenROAD. It fails unless
each model has every port of the netlist with its direction, the latency of both clocks, and arcs
against the port's clock wherever a path reaches a port (setup and hold checks on an input, with the
two exceptions above, and clock-to-output on an output). The fast model's clock-to-output at the
lightest load must be below the slow model's at every output. The check also fails unless the
abstract has the outline of the die, every port of the netlist as a pin that reaches the block's
edge, ``VDD`` and ``VSS`` on TopMetal1 alone, obstructions on Metal1 to TopMetal1 and none above,
and no shape in the keep-out.
