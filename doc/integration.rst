=================================
Silverbell-EQ integration notes
=================================

Silverbell-EQ is a flat hard block on IHP SG13G2 with its sample stream on the west edge, its
decisions on the east edge and its configuration, clocks, resets and scan on the south edge. It runs
on two asynchronous clocks, is powered through TopMetal1 straps that are also its supply pins, and
leaves a 180 µm square at its north-east corner to the chip's process monitor and thermal sensor.
The outline was frozen at 2,309.76 x 1,776.60 µm at RTL freeze. The figures below are those of run Z3
(``runs/closure_Z.rst``), release 1.1 at commit 89d1648, whose routed result its own sign-off release
run judged. Figures that run Z3 did not produce name their own run. Release 1.1 was declared before
on run T at 6cc3f72 and on run Y at 4ad204e, and release 1.0 is run Q at bd8f1c7. The block is not
signed off (README).

Run Z3's clock trees were built with the wire values extracted from a routed tree, and its
``core_clk`` insertion delay at slow is about 0.7 ns longer than run T's. A top level that was
balanced against run T's views must take its latencies again from run Z3's. Against run Y's views,
the earliest ``core_clk`` path is 0.010 ns shorter at slow and the latest 0.021 ns shorter at fast.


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
     - Both streams, the datapath and the eight SRAMs
   * - ``fabric_clk``
     - 15 ns (66.7 MHz)
     - 40 ns
     - The AHB-Lite slave and the fabric side of the settings and status links

The two clocks are asynchronous in func, and the block synchronizes every crossing inside, so the
top level needs no relation between them. In shift both are driven by the tester at 25 MHz and in
phase, because chain 7 runs from the fabric domain into the core domain through a lockup latch.

Each clock has its own tree inside the block, rooted at its pin in the centre of the south edge. The
insertion delay from the clock pin to the registers and SRAM clock pins is given by the timing
models as a minimum and a maximum clock tree path. The sign-off run measures the mean arrival at the
registers, which is also the reference of the port budgets below.

.. list-table:: Clock insertion delay, run Z3
   :header-rows: 1

   * - Clock
     - Corner
     - Timing model, minimum to maximum (ns)
     - Sign-off, mean arrival at the registers (ns)
   * - ``core_clk``
     - slow
     - 2.581 to 2.987
     - 2.775
   * - ``core_clk``
     - typical
     - 1.660 to 1.932
     - 1.770
   * - ``core_clk``
     - fast
     - 1.141 to 1.324
     - 1.210
   * - ``fabric_clk``
     - slow
     - 0.582 to 0.672
     - 0.705
   * - ``fabric_clk``
     - typical
     - 0.375 to 0.444
     - 0.452
   * - ``fabric_clk``
     - fast
     - 0.262 to 0.310
     - 0.312

The model figures carry no derate and cover the rising and the falling edge. The sign-off figures
include its 5% derate, taken midway between early and late.


Resets
======

``core_rst_n`` may be asserted and released at any time. The block synchronizes both of its edges
into ``core_clk``, so it has no timing relation to the clock at the pin. It must stay low for at
least 8 ``core_clk`` cycles and 4 ``fabric_clk`` cycles, with both clocks running.

``fabric_rst_n`` is asserted asynchronously and must be released synchronously to ``fabric_clk``
by the chip's reset controller, because it resets the AHB-Lite slave directly and the first access
after it is taken. Its release is timed against the 6.75 ns input budget below. It must stay low for
at least 4 ``fabric_clk`` cycles and 4 ``core_clk`` cycles, with both clocks running.

The two resets need no sequence. At power-up both are held low until both clocks run and then for
at least the lengths above, and they may be released in either order. Either can later be pulsed
alone, and the block restores consistent settings across the crossing by itself. After a core reset
the block keeps ``s_axis_tready`` low until it has reloaded its settings, and it discards the
remainder of any burst that was cut by the reset, so the first burst after power-up is discarded as
well. The full rules are in *Silverbell-EQ interface*, section *Resets*.


Port timing
===========

The budgets are the delays outside the block, counted from the mean clock arrival at the block's
registers. The top level must deliver its inputs and take the outputs within them. Drivers and loads
are those that the block was closed against.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 15 15 28

   * - Ports
     - Mode
     - Clock
     - Input delay, min and max
     - Output delay, min and max
     - Driver and load
   * - ``s_axis_*``
     - func
     - ``core_clk``
     - 0, 3.0 ns
     - 0, 3.0 ns
     - sg13g2_buf_4, 10 fF
   * - ``m_axis_*``
     - func
     - ``core_clk``
     - 0, 3.75 ns
     - 0, 3.75 ns
     - sg13g2_buf_4, 20 fF
   * - ``ahb_*``
     - func
     - ``fabric_clk``
     - 0, 6.75 ns
     - 0, 6.75 ns
     - sg13g2_buf_4, 10 fF
   * - ``fabric_rst_n``
     - func
     - ``fabric_clk``
     - 0, 6.75 ns
     -
     - sg13g2_buf_4
   * - ``scan_in[6:0]``, ``scan_out[7:0]``
     - shift
     - ``core_clk``
     - 0, 16 ns
     - 0, 16 ns
     - sg13g2_buf_4, 10 fF
   * - ``scan_in[7]``
     - shift
     - ``fabric_clk``
     - 0, 16 ns
     -
     - sg13g2_buf_4
   * - ``core_clk``, ``fabric_clk``, ``core_rst_n``
     - both
     -
     -
     -
     - sg13g2_buf_8

The sample stream comes from the adjacent down-converter, hence its short budget. The decisions go
to the channel decoder across the die and get the longer one. ``scan_mode`` and ``scan_en`` are held
at 0 in func and at 1 in shift. ``core_rst_n`` is an asynchronous input, bounded to one period from
the pin to the reset synchronizer (7.5 ns in func, 40 ns in shift) with no hold requirement. The
scan ports in func and the functional ports in shift carry no data, and they are bounded the same
way. The crossings between the two clocks are bounded inside the block by one core period.

The timing models are the block's Liberty at each corner. A model gives setup and hold checks on
each input against its clock, clock-to-output delay and slew on each output against its load, the
pin capacitance of each input, and the clock insertion delay above. Every arc starts at the block's
pin, and the models were written without the driving cells of the clock ports, so the top level's
own clock drivers are counted once. The models carry no on-chip variation derate and no clock
uncertainty. The top level applies its own uncertainty and the 5% derate of the block's sign-off
(``set_timing_derate -early 0.95`` and ``-late 1.05`` on cell and net delays), which reaches the
models' delay arcs like those of any cell. A setup or hold arc lumps the block's internal data and
clock paths, which the derate does not reach. At the slow corner that leaves out up to about 0.2 ns
on a port register whose clock arrives about 3 ns after the pin (an estimate, 5% of both paths), so
the boundary paths are signed off by flat timing with the block's netlist and parasitics.

The constraint files of the views are the block's own func and shift constraints with every value
written out. Each port budget names the register whose clock arrival is nearest the mean at all
three corners (``-reference_pin``), and the files need nothing of the sign-off installation.


Timing exceptions
=================

Every asynchronous path of the block keeps a bound. Each mode bounds such a path with
``set_max_delay -ignore_clock_latency`` and removes its hold requirement with ``set_false_path
-hold``, and it holds ``scan_mode`` and ``scan_en`` by case analysis. Neither mode has a clock
group, a multicycle path or a false path for setup. The table gives the timing endpoints that each
exception reaches on run Z3's routed database (release 1.1 at 89d1648), the same as on run Y's. A
bound and the hold false path beside it name the same objects and reach the same endpoints, so they
share a row. The endpoint kinds are register data pins (``D``), scan pins (``SCD`` and ``SCE``, the
test enables of the clock gates among them), reset pins with recovery and removal checks, output
ports, and the inputs of antenna diodes and of cells that a constant blocks, at which a bounded path
ends with no check. No exception reaches an SRAM pin or a clock gate's enable.

.. list-table:: Timing exceptions and the endpoints they reach, run Z3
   :header-rows: 1
   :widths: 7 21 26 18 28

   * - Mode
     - Exception
     - Endpoints
     - Intended reach
     - Reason
   * - func
     - 7.5 ns from ``scan_in[7:0]``
     - 13: scan pins, 7 on ``core_clk`` and 1 on ``fabric_clk``, and 5 inputs with no check
     - Scan pins
     - Scan data moves only in shift, so in func a scan input needs only a start point and a bound.
   * - func
     - 7.5 ns to ``scan_out[7:0]``
     - 8: the output ports, on ``core_clk``
     - Its own ports
     - Scan data leaves the block only in shift.
   * - func
     - 7.5 ns from ``core_rst_n``
     - 2: ``D`` of ``u_reset_sync.first_stage`` and 1 input with no check
     - The reset synchronizer's first stage
     - The pin is asserted and released at any time and the synchronizer resolves it, so it has no
       timing relation to ``core_clk``.
   * - func
     - 7.5 ns from ``core_clk`` to ``fabric_clk``
     - 53: 52 ``D`` pins of the synchronizer first stages and the status captures
       (``bursts_decoded``, ``bursts_dropped``, ``bursts_truncated``, ``core_loaded``), and 1 scan pin
     - Synchronizer first stages, the status captures and chain 7's scan pins
     - The clocks are asynchronous, and each crossing either passes a two-flop synchronizer or is a
       word held until the synchronized request captures it.
   * - func
     - 7.5 ns from ``fabric_clk`` to ``core_clk``
     - 14: 13 ``D`` pins of the synchronizer first stages and the settings captures
       (``settings_enable``, ``settings_noise_floor``, ``settings_reliability_shift``), and 1 scan pin
     - Synchronizer first stages, the settings captures and chain 7's scan pins
     - The same holds in this direction.
   * - func
     - ``scan_mode`` at 0
     - 6,779 held: 6,750 reset pins, ``D`` of the 27 port registers that the port clear reaches, and
       2 inputs with no check
     - Not judged
     - In mission mode the core's resets come from the reset synchronizer.
   * - func
     - ``scan_en`` at 0
     - 7,075 held: 7,063 scan enable pins, 6,975 on ``core_clk`` and 88 on ``fabric_clk``, and 12
       inputs with no check
     - Not judged
     - In mission mode no chain shifts, and the clock gates follow their own enables.
   * - shift
     - 40 ns from the functional inputs (``s_axis_*``, ``m_axis_tready``, ``ahb_*``,
       ``fabric_rst_n``)
     - 281: ``D`` pins, 187 on ``core_clk`` and 17 on ``fabric_clk``, and 77 reset pins of the fabric
       domain
     - Anything but scan pins and scan outputs
     - The functional ports hold still while the chains shift.
   * - shift
     - 40 ns to the functional outputs
     - 51: the output ports, on ``core_clk``, since the 10 tied bits of ``ahb_hrdata`` have no path
     - Its own ports
     - The functional ports hold still while the chains shift.
   * - shift
     - 40 ns from ``core_rst_n``
     - 6,753: 6,750 reset pins on ``core_clk``, ``D`` of ``u_reset_sync.first_stage`` and 2 inputs
       with no check
     - Reset pins and the reset synchronizer's first stage
     - ``scan_mode`` passes the pin straight to the core's reset pins, and the tester does not time it
       to ``core_clk``. The pin still feeds the synchronizer's first stage, whose output the bypass
       leaves unused.
   * - shift
     - Hold only, from ``fabric_clk`` to the ``D`` pins of the synchronizer first stages and the
       settings captures
     - 13: ``D`` pins of the synchronizer first stages and the settings captures, on ``core_clk``
     - Synchronizer first stages and the settings captures
     - While ``scan_en`` is high these pins capture nothing that is used, and the fabric tree reaches
       its registers 0.7 to 1.7 ns before the core tree.
   * - shift
     - ``scan_mode`` at 1
     - 6,779 held, as in func
     - Not judged
     - The reset synchronizers are bypassed, so the tester controls the flops' resets.
   * - shift
     - ``scan_en`` at 1
     - 7,075 held, as in func
     - Not judged
     - The chains are selected and the clock gates are open.

In func each crossing bound also reaches one scan pin. In run Z3 chain 7 starts at ``SCD`` of
``u_ahb_config.error_first`` in the fabric domain, and func gives every scan input a delay against
``core_clk``, so the path from ``scan_in[7]`` counts as a crossing into ``fabric_clk``. The bound
from the scan inputs covers the same path. Chain 7 enters the core domain through
``scan_lockup_latch``, which ``fabric_clk`` clocks, at ``SCD`` of ``u_status_link.request``,
and only the crossing bound covers that path. Func never selects either scan input, and both paths
keep a bound of 7.5 ns, so the crossing rule admits scan pins. Naming the crossing endpoints in the
constraints instead would need the lockup latch, which exists only from scan stitching on, while
every stage from the floorplan reads the same constraints.

Summed over the exceptions, these are 180 endpoints in func and 14,183 in shift. The 14,363 in all
against 42,948 timed endpoints (21,476 in func and 21,472 in shift) are the sign-off's recorded
``excepted_endpoints`` and ``timed_endpoints``. The sign-off counts, for each path exception, the
distinct endpoints of its setup and hold paths at the slow corner and adds the counts over
exceptions and modes. Every endpoint of a bound and its hold false path is therefore counted twice,
and the core's 6,750 reset pins in shift alone give 13,500 of the sum. Counted once in each mode,
89 endpoints are excepted in func and 7,098 in shift. Case analysis is not part of the figure.

The report reads any database of the build folder, for example the routed one::

    MODE=func STAGE=5_6_clock_route THREADS=2 BUILD=build/flow openroad -no_init -threads 2 -exit flow/scripts/report_exceptions.tcl

It holds every path exception back while it reads the mode's constraints, puts the bounds back, and
asks the timer for the endpoints of every setup and hold path that each exception selects on its
own, as the sign-off does. Endpoints follow from the netlist and the constraints, so the clocks stay
ideal and no parasitics are read. The report is written to ``reports/STAGE_MODE_exceptions.rpt``.
It fails when an exception matches no path, reaches an endpoint outside its intended reach or has no
rule, and when a case analysis holds no endpoint. The held-word captures and the reset synchronizer
are those of the crossings in the sign-off configuration, and the synchronizer first stages are the
registers that the scan settings keep off the ends of the chains. ``SDC`` names a trial copy of the
constraints in place of the mode's own. The report was seen to fail on trial copies with the shift
hold false path widened to every ``core_clk`` endpoint (38 endpoints, 25 of them outside its reach),
with a false path that matches nothing, with ``core_rst_n`` and ``fabric_rst_n`` in one bound, and
without the func case analysis on ``scan_mode``, when the reset bound reached all 6,577 reset pins.


Physical interface
==================

The abstract has the block's rectangular outline with its origin at the south-west corner. Every
signal pin is a 0.20 x 0.72 µm rectangle that touches the edge, on Metal3 on the west and east edges
and on Metal2 on the south edge. The block's tracks on Metal1 to Metal5 run every 0.48 µm in x and
every 0.42 µm in y from its origin, and its pin centres lie on them. Placed at an origin on a
multiple of 0.48 µm in x and 0.42 µm in y, the block puts its pins on a top level with the same
tracks. The north edge has no pin. The tables below are generated from run V's abstract, and run
Z3's views check found them equal to run Z3's abstract.

.. include:: generated/pins.rst

Signals inside the block are routed on Metal2 to TopMetal1, and the clock trees on Metal4 and
Metal5, with TopMetal1 on the 17 tree nets that cross the SRAMs. Nothing of the block is on TopVia2 or TopMetal2. The abstract obstructs the whole outline
except the keep-out on every layer from Metal1 to TopMetal1, and leaves only a clearance of the
layer's minimum spacing around each pin, so the top level reaches a pin from outside the block and
routes over it on TopMetal2 alone.

The abstract carries antenna figures for every signal pin. An input gives the gate area of the cells
that its net reaches inside the block (``ANTENNAGATEAREA``), an output the diffusion area of its
driver (``ANTENNADIFFAREA``), and both give the metal of the net inside the block by layer
(``ANTENNAPARTIALMETALAREA``, each segment counted with one wire width added, so slightly above the
drawn area). The top level's antenna check and repair therefore see the gates behind the block's
inputs. The 25 unread inputs have no gate behind them.

Inside the block, every SRAM input and every gate that an SRAM output drives has a protection diode
beside it (specification, Floorplan), since the SRAMs' own abstracts do not give the whole antenna
of a net across their edge. ``make signoff`` runs the kit's antenna deck on the block's GDS, the
SRAMs' layout included, with a diode or driver protecting a gate only from the layer that joins it
(``routed-antenna``). On run AE's finished layout, as on run AD's, that deck flags no SRAM pin and
no gate that an SRAM drives, and one standard-cell gate inside the block at 202.5 against 200;
sign-off's antenna group passes (run AE's record run, 337549f).


Keep-out
========

The 180 µm square at the north-east corner of the block (x from 2,129.76 to 2,309.76 µm and y from
1,596.60 to 1,776.60 µm, 180 µm from the east and north edges in every run) belongs to the
chip's process monitor and thermal sensor. The block has no cell, pin, strap or routing there on any
layer. In the abstract the obstructions of every layer stop at its edge, and the block's outline
without the square is also given as two overlap rectangles (layer OVERLAP), from which a placer that
reads rectilinear blocks takes the L-shaped outline.

The top level places the process monitor and the thermal sensor into the square as hard macros with
a fixed or firm placement and routes to them on any layer from Metal1 up. OpenROAD's detailed
placer keeps the block's whole bounding box, so its placement check accepts a fixed macro in the
square but fails on a standard cell there (DPL-0011, naming the block). Standard cells of the
monitor or the sensor therefore go inside their macros. A check that compares the bounding boxes of macros reports the
monitor and the sensor as overlapping the block, and it must take the overlap outline or list those
two overlaps as allowed.


Power
=====

``VDD`` and ``VSS`` are vertical TopMetal1 straps 6 µm wide, 240 µm apart on each net and 120 µm
apart between the nets, and they are the block's supply pins (the supply rows of the pin table).
Inside the block the straps feed Metal1 rails along the rows through via stacks, and Metal5 stripes
that cross the SRAMs' Metal4 supply pins. The two easternmost straps stop below the keep-out.

The top level joins the straps from its own TopMetal2 grid with TopVia2 where its straps cross them,
and owns TopMetal2 over the whole block. TopMetal2 lines wider than 5 µm that run side by side for
more than 50 µm must be at least 5 µm apart (the kit's TM2.bR), in power straps and rings too. The
block checks nothing on TopMetal2, because it has nothing there.

The static drop limit is 3% of the supply on each rail, and the block's drop and the top level's
drop to the block's pins add. From ideal supplies on its TopMetal1 pins, run Z3's sign-off found
0.42% (5.07 mV) on ``VDD`` and 0.53% (6.35 mV) on ``VSS`` at the workload's power of 89.32 mW at
the typical corner. These figures rest on typical power alone and are estimates. They leave the top
level 2.58% (30.9 mV) on ``VDD`` and 2.47% (29.7 mV) on ``VSS`` at the block's pins.


Layout
======

``make gds`` streams the routed block with the kit's layouts of its standard cells and of both SRAM
macros (RM_IHPSG13_1P_256x48_c2_bm_bist twice and RM_IHPSG13_1P_256x64_c2_bm_bist six times),
copied in from the kit's GDS. The block's GDS therefore carries every kit cell that it uses, and the
top level supplies no layout. Its own copies of the same kit cells are identical, and its stream-out
keeps one of each name. Four sub-cells of the SRAMs (RM_IHPSG13_1P_BITKIT_16x2_EDGE_TB,
RM_IHPSG13_1P_BITKIT_16x2_CORNER, RM_IHPSG13_1P_BITKIT_16x2_LE_con_corner and
RM_IHPSG13_1P_BITKIT_16x2_LE_con_edge_lr) are empty in the kit's own layouts and in the block.

Pins are labelled on their own layers. The block has filler cells but no metal or active fill, so
the chip's fill covers the block too. For LVS the top level takes the kit's netlists of the standard
cells and of both SRAMs, or treats the SRAMs as black boxes as the block's own LVS does.


Scan
====

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``scan_mode``
     - 1 selects test mode, in which the core reset synchronizer passes ``core_rst_n`` straight
       through, so the tester controls the flops' resets. Held at 0 in mission mode.
   * - ``scan_en``
     - 1 shifts the chains and opens the block's clock gates. Held at 0 in mission mode.
   * - ``scan_in[7:0]``
     - Chain inputs
   * - ``scan_out[7:0]``
     - Chain outputs

.. list-table:: Scan chains, run Z3
   :header-rows: 1

   * - Chain
     - Content
     - Length
   * - 0 to 3
     - Core-domain flops
     - 883 flops each
   * - 4 to 6
     - Core-domain flops
     - 882 flops each
   * - 7
     - The 88 fabric-domain flops, the lockup latch, then 794 core-domain flops
     - 882 flops and the latch

Every flop of the block is on a chain. The chains are shifted with ``scan_mode`` and ``scan_en``
at 1 and both clocks at 40 ns, so one load or unload takes 883 cycles (35.3 µs). The shift budgets
are in the port timing table. ``scan_in[7]`` is timed against ``fabric_clk`` and every other scan
port against ``core_clk``. The block's constraints time func and shift only, and capture with
``scan_mode`` at 1 and ``scan_en`` at 0 has no constraints of its own.


Unread inputs and constant outputs
==================================

.. list-table::
   :header-rows: 1

   * - Ports
     - Kind
     - Reason
   * - ``ahb_hwdata[31:8]``
     - Unread inputs
     - No register has a field above bit 7.
   * - ``ahb_htrans[0]``
     - Unread input
     - A slave with no wait states treats SEQ like NONSEQ.
   * - ``ahb_hrdata[16]``, ``[18]``, ``[19]``, ``[20]``, ``[21]``, ``[23]``, ``[26]``, ``[27]``,
       ``[29]``, ``[31]``
     - Outputs tied to 0
     - No register is wider than 16 bits, and these bits are also 0 in the ID value.
   * - ``scan_en``, ``scan_mode``
     - Static inputs
     - Held constant in each mode.

Bit 2 of the decision word is always 0 for 16QAM bursts, but it carries a value in 32QAM bursts.


Bit slices
==========

The slice script (``flow/scripts/slices.tcl``, with ``flow/slices_settings.tcl``) places the lane
pipeline registers, the state bank registers and the SRAM read registers in bit-ordered columns
along the data flow before global placement, and stores each register's site in the database. The
check (``flow/scripts/check_slices.tcl``) reads those sites back from any later database of the
block, so it runs after detailed placement and again after every ECO::

    make check-slices BUILD=build/flow STAGE=3_place
    make check-slices BUILD=build/flow STAGE=5_3_eco

``STAGE`` names a database in the build folder without its extension, and an ECO that writes its own
database is checked under that name. Without make, the same check is
``BUILD=build/flow STAGE=5_3_eco THREADS=1 openroad -no_init -exit flow/scripts/check_slices.tcl``. It
prints one line for each group of registers with its count and largest distance, then a summary
such as::

    slices: 3067 registers, largest distance 0.00 um, limit 7.56 um (two rows)
    slice check passed

and writes every register's distance to ``reports/STAGE_slices.txt``. It fails, with a line for each
of up to 20 faults, when a sliced register lies more than two rows (7.56 µm) from its site, is not
placed, or is missing, which means that placement or an ECO moved, removed or renamed a register that
the timing of the lanes and the SRAM read paths depends on. The check passes on run W's
routed repair and last ECO and on run Z3's clock routing stage, with all 3,067 registers at their
sites. The last
repair between them was not checked on its own database.


Hand-off views
==============

``make views`` writes the block's views for the top level from the finished database into
``final/views/`` of the build folder and then checks them. The layout itself is written by
``make gds``.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Content
   * - ``final/silverbell_eq.gds``
     - Routed layout, with the kit's cell and SRAM layouts
   * - ``final/views/silverbell_eq.lef``
     - Abstract with the outline, the signal pins with their antenna figures, the TopMetal1 straps
       as ``VDD`` and ``VSS``, obstructions on Metal1 to TopMetal1 and the overlap outline
   * - ``final/views/silverbell_eq_slow.lib``
     - Timing model at the slow corner (1.08 V, 125 C, maximum RC)
   * - ``final/views/silverbell_eq_typical.lib``
     - Timing model at the typical corner (1.20 V, 25 C, nominal RC)
   * - ``final/views/silverbell_eq_fast.lib``
     - Timing model at the fast corner (1.32 V, -40 C with the SRAMs at -55 C, minimum RC)
   * - ``final/views/silverbell_eq.v``
     - Netlist of the routed block with its scan chains, without supply connections
   * - ``final/views/silverbell_eq_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Parasitics of the routed block at each corner
   * - ``final/views/silverbell_eq_func.sdc``, ``final/views/silverbell_eq_shift.sdc``
     - The block's constraints for func and shift, with their values written out
   * - ``flow/scripts/slices.tcl``, ``flow/scripts/check_slices.tcl``
     - The bit-slice script and its check

The parasitics come from one extraction with the kit's rules, with capacitance scaled by 1.12 at
the slow corner and 0.88 at the fast corner as the sign-off scales its own. Each model is written in
an openroad session of its own from its corner's parasitics, because with several corners loaded
the fast model would take the slow corner's clock-to-output. The kit characterizes its SRAMs at
-55 C for the fast corner, and the fast model uses that view. The netlist is a hard link to the
finished database's netlist. The pin table above is generated from the abstract by
``make pin-table`` (``flow/scripts/pin_table.py``), and the views check fails while it differs from
the abstract.

``core_rst_n`` and ``scan_in`` have setup checks only, because func bounds them with a maximum delay
and sets no hold requirement on them. ``scan_en`` and ``scan_mode`` have no arcs, since func holds
them at 0, and neither have the unread inputs and the tied outputs. ``VDD`` and ``VSS`` appear in
the models as pins without arcs.

.. list-table:: What was run on each view
   :header-rows: 1
   :widths: 16 48 36

   * - View
     - Run
     - Not run
   * - Abstract
     - The views check on run Z3: outline, every port as a pin on its edge and layer, ``VDD`` and
       ``VSS`` on TopMetal1 alone, antenna figures, obstructions covering every layer from Metal1 to
       TopMetal1 but the keep-out and the pins' clearance, nothing above, the overlap outline, and the
       pin table above against the abstract. A trial top level in OpenROAD with a 120 µm macro in the
       keep-out: check_placement is clean, a TopMetal2 grid joins all 19 straps (274 vias in run Z3),
       and 8 routes to pins on the west, south and east edges and to the macro end with no violation.
     - Any other vendor's reader. A standard cell in the keep-out fails OpenROAD's placement check,
       as described above.
   * - Models
     - The views check on run Z3: every port with its direction, pin capacitance, arcs against the
       port's clock, both clocks' insertion delay, fast below slow (at 59 outputs). Once, on run M's
       models, against the timer on the block at the slow corner: ``s_axis_tvalid`` setup 0.998 ns
       and hold 1.547 ns agreed to the picosecond, and ``m_axis_tvalid`` clock-to-output was 5.020 ns
       in the model and 5.030 ns in the timer; that comparison was not repeated on later runs.
     - No arc-by-arc comparison with flat timing, and no power or noise figures.
   * - Constraints
     - The views check on run Z3: every budget, driver, load, period and uncertainty compared with the
       locked limits (165 port budgets in func, 16 in shift), every budget against a reference
       register, the models' constraints equal to func less the clock drivers and derates, and a plain
       OpenSTA session that reads each file with nothing sourced and finds check_setup clean.
     - The sign-off's own constraint checks run on the project's constraint files, not on these.
   * - Netlist
     - Its ports against the models and the abstract. The sign-off's gate-level bench, equivalence
       and structure checks run on a netlist that it writes from the same database.
     - Nothing further on the copy in the views.
   * - Parasitics
     - Each corner's file is the extraction with its capacitance scale. On run M, the typical file
       was compared once with the sign-off's typical extraction and differed only in its date.
     - No extraction with the kit's own corner rules.
   * - Layout
     - Run Z3's sign-off release run: routing and antennas pass, and DRC passes on the KLayout deck
       that sign-off runs, with the SRAMs as black boxes, so these results rest on the kit's SRAM
       abstracts. LVS passes on run Z3 with the SRAMs as black boxes.
     - Density and the kit's extra rules.

Every check of ``make views`` fails its run when a view is wrong, and each was seen to fail on a
copy of run M's views with one fault planted, such as an obstruction in the keep-out, a layer left
open, a pin on the wrong layer, a missing gate area, a fast model copied from the slow one, a pin
without capacitance, a budget of 2.5 ns in place of 3.0 ns, a port delay without its reference
register, a sourced file of the sign-off installation, a clock driver left in the models'
constraints, a wrong capacitance scale, a keep-out closed to the trial's router and a supply pin on
the wrong layer. On run P's views it failed on the committed pin table, which was still run M's,
on run T's views on the table of runs P and Q, and on run V's views on run T's table, each time
until the table was generated again.
