First synthesis and the lane count
==================================

The first synthesis of the full RTL (flat, slow Liberty, abc mapped to 7.5 ns) gave 162,254 cells:
77,679 logic cells and 84,567 buffers and ties. The slow Liberty selects its wire load by design
area, so abc saw every net as a 500k-class wire and buffered and upsized the whole netlist. Mapping
against a run-time copy of the Liberty with zero wire load (the placer and repair size the nets
afterwards) removed almost all of them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Cells
     - Logic cells
     - Buffers and ties
     - Cell area (um2)
   * - area-selected wire load, ripple adders
     - 76c6620
     - 162,254
     - 77,679
     - 84,567
     - 1,651,389
   * - zero wire load, Sklansky adders
     - 791ca29
     - 87,598
     - 82,343
     - 5,247
     - 1,061,479

The trellis alone, synthesized on its own with the same settings (estimates, ideal wires, no
scan), is 62,227 cells with ``LANES`` = 2, 92,570 with 3 and 111,719 with 4. Two lanes therefore
come nearest the specification's estimate of 32,000 cells for the whole block, and ``LANES`` stays at
2. The block is still 2.6 times that estimate. One lane is about 28,000 cells: its eight 14 x 14
products of the matched combine and four squares of the residual energy take about 14,000, the
four branch metrics about 8,500. The kit has no full-adder cell, so every adder bit costs four to five
gates. The count stays under the locked ceiling (64,000 planned, 96,000 allowed in the synthesized
netlist, buffers and ties aside).

Not tried: folding the matched combine into per-step and per-burst constants. The state-independent
part of Sum conj(g_b) e_b (conj(g_b) z_b) can be formed once a step in the front end and the rest
(conj(g_b) G_b(l) s(k-l)) from per-burst products times the small symbol integers, which would remove
the eight products from each lane. It changes the model's arithmetic and so every unit bench and the
generated cases, and it stays open.
