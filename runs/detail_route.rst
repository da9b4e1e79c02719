Detailed route
==============

``flow/scripts/detail_route.tcl`` places fill cells (sg13g2_fill_1 to sg13g2_fill_8, no decap)
on run H2's database and routes it with 12 threads, clocks on Metal4 and Metal5 and signals on
Metal2 to TopMetal1.

Run I1 left the router's iteration limit at 64. The count of violations fell fast while they were
on Metal2, and then stalled on the upper layers:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 5
     - 8
     - 9
     - 10
     - 11
   * - Violations
     - 24,276
     - 7,023
     - 6,849
     - 922
     - 705
     - 648
     - 550
     - 464
     - 460

After iteration 11 they were::

    Viol/Layer      Metal4   Via4 Metal5 To..a1 To..l1
    Cut Spacing          0     21      0      0      0
    Metal Spacing       53      0     57      0     29
    NS Metal             0      0      0      0      2
    Short              170      0    102      2     24

Each late iteration took 5 to 8 minutes, so the 64 allowed would have run for hours, and the router
writes nothing until it ends. I1 was stopped at iteration 12. Run I2 (``make route THREADS=12``,
commit b32cd1e) stops after iteration 14 and writes the database (``5_2_route_first.odb``) before
antenna repair. Its last iterations ran on one thread for most of their time (iteration 14 took
46 minutes), and it ended with 386 violations::

    Viol/Layer      Metal4   Via4 Metal5 To..a1 To..l1
    Cut Spacing          0     19      0      0      0
    Metal Spacing       21      0     50      0     21
    NS Metal             0      0      0      0      2
    Short              161      0     86      2     24

Every one of them lies over or beside the input buffer's SRAM B and in the input channel (x from 100
to 300 um, y from 700 to 900 um), and most are shorts between VSS or VDD and derotator nets
(``u_input_buffer.u_derotator.limited[24]``, ``turned_im[15]`` and buffers on them). The SRAM grid
there (Metal5 stripes on the macro's Metal4 supply pins) and the derotator's wiring out of the
channel meet, and the router cannot resolve it. This is open: the derotator's routes need room at
that edge of the channel, or the macro grid a gap there.

The antenna check then found 48 nets, repair added 78 diodes, and the router started again from
the whole database. That second pass was stopped, and the GDS and the whole sign-off run of this
pass are made from ``5_2_route_first.odb`` (``make gds FINAL_INPUT=build/flow/5_2_route_first.odb``),
which still has those 48 antenna violations.

Run K (``make global-route`` and ``make route THREADS=12``, commit 46345e1) closed Metal4 over every
SRAM to signals before global route, to keep the router out of the gaps between the SRAMs' supply
pins. Global route gave the same figures as run H2 (-1.41 ns, TNS -278.48 ns, no overflow), and the
detailed route fell to 237 violations after iteration 13, against 386 in run I2, still all over SRAM
B::

    Viol/Layer      Metal4   Via4 Metal5 To..a1 To..l1
    Cut Spacing          0      3      0      0      0
    Metal Spacing        2      0     17      0     57
    Short               60      0     61      3     34

Iterations 10 to 13 took 12 to 16 minutes each on one thread, so run K was stopped there and wrote
no database. The cause lies in the placement: 206 nets join cells south of SRAM B with cells in the
input channel, most of them near x = 120 to 290 um, and all of them must climb to TopMetal1 at both
edges of the SRAM, beside its supply pins and the grid's vias.

The routed repair (run L, ``runs/eco.rst``) then started from run I2's first pass. Its incremental
route, which routes again every net on a cell that the repair changed, ended with no violation,
those left at SRAM B included, so the flow now takes that path: the route stage stops after its first pass, and
antenna repair and the last clean-up are left to the repair. Closing Metal4 over the SRAMs was taken
out again, so that the committed flow rebuilds the database that the sign-off run judged.
