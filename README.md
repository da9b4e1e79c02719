# Silverbell-EQ

Silverbell-EQ is the EGPRS2-A uplink equalizer of a GSM/EDGE base-station baseband ASIC: a
two-branch 16QAM/32QAM burst equalizer with channel and spatial-noise estimation and a 16-state
reduced-state sequence estimator, hardened as one flat block on IHP SG13G2 with a 133 MHz core
clock, eight 256-word SRAMs and an AHB-Lite configuration port. Decisions are bit-exact with the
Python reference model in `model/`.

![Routed block](runs/route.png)

The picture is the finished layout of run AD (`runs/closure_AD.rst`), its routing clean-up at
2f9186d, on the frozen outline: the input pair on the west edge with its 240 um channel and the
blocked corner north of it, the survivor SRAM column on the east edge under the north-east keep-out,
lanes, state bank, estimator and front end between them, and TopMetal1 supply straps across the
whole block.

**Run AD is the current layout, and it is not signed off.** It lays out the RTL of release 1.2
(6610e5e) with antenna diodes beside the SRAMs' pins: the layout of 6b7318e broke the kit's antenna
rule on two SRAM address nets (`A_ADDR[5]` of survivor point bank 0 and margin bank 1, ratio 262 on
Metal5 against 200), measured on its GDS with the SRAMs' own metal and gates by a copy of the kit's
deck in which a diode or driver protects a gate only from the layer that joins it. From a450564 to
b376a11 every SRAM input and every gate that an SRAM output drives has a diode beside it, and `make
signoff` runs that copy of the deck (`routed-antenna`). Run AD was built from an empty build folder
in a clean clone with an empty HOME, `make closing-eco THREADS=12` at b376a11 (its fifth attempt;
the four before it stopped on faults of the new diode step, each mended on main), then `make
route-clean` at 2f9186d, which adds the routing clean-up, the GDS and the routed checks; the
figures below come from its record run (`signoff run ... --record`, b222266 for `runs/signoff.csv`)
and its release run (`--release`, b222266). In that layout the two nets of 6b7318e pass the strict deck, and
no SRAM pin or gate that an SRAM drives is flagged; the strict deck flags one standard-cell gate at
202.5 against 200 (Open, below). The record run gave SIGNOFF FAIL with 27 groups passing, the
control-logic mutants open (13 of 20 against 14) and the record failing only because its pending row
had nothing left to excuse (the row is removed at b222266). The release run at b222266 gave SIGNOFF
FAIL with 28 groups passing, the record among them, and the control-logic mutants failing, since a
release admits no open item. The project's clock report fails at every
corner on the spread of `core_clk` (0.415 ns at slow against 0.30 ns), and at typical and fast on
one tree pin's slew.

Release 1.2 (396a2b9, run AA) has the same RTL and no SRAM diodes, and is superseded by run AD's
layout for the antenna rule; release 1.1 (89d1648, run Z3) has the core reset fault; release 1.0
(bd8f1c7, run Q) stays buildable. None is signed off, and no release is declared from run AD.

## Targets against results

Figures marked run AD come from its stages (`runs/closure_AD.rst`), its routed checks and its
sign-off record run on the routing clean-up at 2f9186d (worst paths in `runs/paths_AD.rst`); run
AA's figures, of the same RTL without the SRAM diodes, are in `runs/closure_AA.rst`. The flow
reads every corner as sign-off does (capacitance 1.12 times nominal at slow and 0.88 at fast), so
its stage figures are on sign-off's scale; figures on placement and global-route parasitics are
estimates.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 7.5 ns, setup met | met, 0.016667 ns. Stages: -0.07 ns placed, -0.04 ns after the tree, -0.28 ns after repair on the global routes, -0.78 ns routed, -1.395 ns after the routed repair, -0.728 ns after the last repair, 0.031 ns after the last ECO, 0.041 ns after clock routing, 0.007 ns after the repair after it, 0.017 ns after the closing ECO and the routing clean-up. Run AA 0.006997 ns | run AD, record run at 2f9186d |
| Core clock, typical corner | setup met | met, 1.590 ns | run AD |
| Recovery, slow corner | met | met, 0.124 ns | run AD |
| Hold, every corner, both modes | met | met; worst 0.091409 ns (func, fast) | run AD |
| Clock trees | slew at every tree pin at most 150 ps at typical (210 ps at slow, 115 ps at fast); spread of `core_clk` at its registers at most 0.30 ns at slow (0.19 ns at typical, 0.13 ns at fast) | sign-off's clock check passes (72.1 ps at the registers' clock pins at typical). The project's clock report fails at every corner on the spread, 0.415, 0.245 and 0.157 ns, and at typical and fast on one tree pin (153.5 and 122.9 ps at `clock_balance_17353976/A`); at slow every tree pin is within its limit (205.2 ps) | run AD, clock report on the routing clean-up's extraction |
| Sustained burst interval | at most 3,205 core cycles | 2,517 (`FIGURE burst_cycles`) | run AD's record run |
| Cycles per trellis step, `LANES` = 2 | at most 16 | 16 (`FIGURE symbol_cycles`) | same |
| Estimator latency | within 650 cycles | 396 cycles (unit bench) | e33e02a |
| Cells | about 32,000 (estimate) | 86,805 logic cells after synthesis (92,009 in all with buffers and ties; sign-off's own synthesis 92,001); `LANES` = 2 is the nearest | run AD (6610e5e's RTL) |
| Outline 1.3:1 at 53% | frozen at RTL freeze | die 2,309.76 x 1,776.60 um; 54.5% of the core filled by routed cells and macros | run AD, sign-off's figures |
| Keep-out, pin edges, macro orientation, layers | as planned | floorplan check passes on the finished database | run AD |
| Scan | eight chains, balanced within 2% | 8 chains of 882 to 883 flops, one through a lockup latch; the shift simulation passes every chain on the finished netlist | run AD |
| Bit slices | no sliced register more than two rows from its site | 3,067 registers, largest distance 0.00 um, on each ECO stage's own database and the finished one | run AD |
| Tie cells of SRAM pins | beside their pins | 1,648, the farthest 38.06 um from its pin (check fails beyond the halo and 20 um) | run AD, placement (60f6001) |
| Antenna diodes beside the SRAMs | a diode beside each SRAM input and each gate that an SRAM output drives | 2,128 SRAM inputs (1,648 served by their tie cells), the farthest 39.82 um from its diode against 40 um; 384 gates, the farthest 14.68 um against 15 um (check fails beyond), on the global route, the closing ECO and the finished database | run AD (b376a11, 2f9186d) |
| Bench on RTL | all runs pass | 15 of 15 items | run AD's record run |
| Coverage | 90% lines and branches | 99.35% lines, 99.30% branches | run AD's record run |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30 (90%); control 13 of 20 (`runs/mutants.rst`) | run AD's record run |
| No control output unknown after reset | four-state simulation | passes (`make xcheck`) | run AD |
| Structure, crossings, equivalence, gate-level bench, power grid, macros | pass | all pass | run AD's record run |
| Detailed route | no violation | none after the routing clean-up (the routed repairs' own routes left 20 to 68, `runs/closure_AD.rst`); sign-off's routing check passes | run AD |
| Antennas | clean | sign-off's antenna group passes. The strict copy of the kit's deck (`make routed-antenna`) flags one gate of `_153901_` (sg13g2_a22oi_1, lane 0) at 202.5 against 200 from Metal4 up, and no SRAM pin or gate that an SRAM drives; the check fails | run AD, GDS of 2f9186d |
| Electrical | Liberty and SDC limits | no slew, capacitance or fanout miss (sign-off's electrical group, 19 of 19) | run AD |
| Static IR drop | 3% per rail | worst rail 0.510% (6.12 mV) | run AD |
| LVS | clean | clean (the kit's SRAMs as black boxes) | run AD |
| DRC | clean | clean, 862 rules of the kit's deck (the kit's SRAMs as black boxes; density not checked) | run AD |
| Power, typical, bench workload | reported | 89.43 mW | run AD |

Run AA's stages, faults and release run are in `runs/closure_AA.rst`. Run W's stages ran in its
`make signoff` at e5e98d6 and f5b4ab6 (`runs/closure_W.rst`). Run Z3's build folder was a copy of run Z2's, itself a copy of run Y's and so of run W's, and its `make
signoff THREADS=12 SIGNOFF_FLAGS=--release` built the clock routing stage, the GDS, the views, the
routed checks and the release run (`runs/closure_Z.rst`, with runs Z and Z2, run Y's clock report
at typical and fast, and the worst endpoints). Release 1.1's earlier declarations (run Y at 4ad204e,
run T at 6cc3f72) are in `runs/closure_Y.rst`, `runs/closure_T.rst` and `runs/paths_T.rst`,
release 1.0's (run Q, bd8f1c7) in `runs/closure_Q.rst` and `runs/paths_Q.rst`; older figures name
their own run and commit.

## Closed and open

Closed: the specification (`doc/`, with the clock-tree plan, its skew target and the clock gating
rule), the reference model and its tests, the RTL at full size, the top-level bench (bit-exact on
all eleven runs), the unit benches, the lane comparison against the released lane and the
exhaustive saturation check (`make unit-lane`), the four-state reset check, the clock gating check,
constraints for `func` and `shift`, the crossings listed for sign-off, the flow from synthesis to
GDS on the frozen outline with its floorplan, scan, slice, tie-cell, power-grid and clock checks, a
flow whose corners read as sign-off's do, and the hand-off views (`make views`,
`doc/integration.rst`, whose tables give release 1.1's figures, not run AA's or run AD's). The views
were not built from run AD (`make views` was not run on it); their check passed on run AA
(insertion delay of `core_clk` 2.486 to 2.996 ns at slow). Closed in run AD's record run: setup at
slow and every other timing group, electrical, crossings, routing, DRC, LVS, sign-off's antenna
group, sign-off's clock group, IR drop, equivalence, the comparison with the RTL and the gate-level
bench. Run AD routes at 54.5% of the core with no overflow on its global routes and no router
violation after its routing clean-up. The endpoints that each timing exception reaches are listed
in the integration notes and checked by `make signoff` (`flow/scripts/report_exceptions.tcl`,
passing on run AD: 86 excepted endpoints in func, 7,101 in shift).

### RTL freeze and outline

RTL freeze was declared at commit 02694ef, and the RTL did not change from e33e02a until run N.
The outline is frozen at the 1.3:1 die of 2,309.76 x 1,776.60 um (`flow/settings.tcl`, and a goal
on `die_area_um2` in the locked limits).

Run N's reports gave the reason for the first RTL change after freeze: the lanes' first stage, which
formed each residual and its overflow flags in one cycle, was the worst path after the tree (-0.60
ns) and on the global routes (-1.30 ns), and no repair shortened it. Commit 7576f55 registers the
full 19-bit residual in the first stage, moves the range check into the second, beside the Booth
recoding, and lets the third stage add the combine's three rows (`doc/specification.rst`, lane
pipeline; `flow/slices_settings.tcl` follows the new register names in 6fc5bc6). The lane keeps its
stages, so the recursion stays at nine cycles. The top-level bench passes all eleven runs with
`LANES` = 2, 3 and 4 (burst and step cycles unchanged: 2,517 and 16 at `LANES` = 2), the unit
benches pass, an old-against-new lane comparison matched over 12 million random cycles, and the
saturation logic was checked exhaustively over every 19-bit input. Mutants stay at 28 of 30 and 13
of 20. Synthesis grows by 2.5% (91,243 cells). In run O (`make place` and `make cts` on the retimed
RTL with run N's scripts), setup after the tree went from -0.60 ns (TNS -18.73 ns) to -0.13 ns (TNS
-0.38 ns), with every placement check passing. Run P routed it (figures above).

### Open

- Strict antenna deck (`make routed-antenna`, the project's own check, which fails): on run AD's
  finished GDS it flags one gate of `_153901_` (sg13g2_a22oi_1 in lane 0, at 1,190.4, 1,055.5 um)
  at 202.5 against 200, from Metal4 up to TopMetal2, whose inputs come from placement buffers and
  a lane register; which input is flagged was not traced. No SRAM pin and no gate that an SRAM
  drives is flagged, and the two SRAM nets of 6b7318e pass. The router's own antenna check passes
  the gate, since it counts a driver that a higher metal joins; sign-off's antenna group passes.
  The same gate at the same ratio was flagged on the closing ECO's GDS, before the routing clean-up.
  No ECO was made for it. Third row of `signoff/pending`.
- Routing with the SRAM diodes: the routed repairs' routes (eight iterations each) left 20 to 68
  router violations from the routed repair on, shorts and spacing on Metal4 to TopMetal1 over input
  SRAM B and beside survivor margin bank 1, where run AA's had none. The routing clean-up
  (2f9186d) routes those nets again, and run AD's finished layout has none; the cause inside the
  routed repairs is not mended. The routed repair also read -1.395 ns, through a weak buffer that
  its electrical pass had put on a long net, which the last repair's sizing mended.
- Fanout misses from antenna diodes: from the routed repair to clock routing, three nets were over
  the fanout limit of 8 only with the antenna repair's diodes counted (`wire55241`: two buffers and
  twelve diodes); the repair after clock routing split them, and the finished layout has no fanout
  miss. The flow's electrical loop counts slew and capacitance misses only.
- About 320 of the SRAM gates' diodes stand beside read registers that a placement repair has since
  put behind a buffer: the buffer then takes a diode of its own, and the old one stays on the
  buffer's net (run AD's placement placed 856 and then 324).
- Run AA's global placement repair left `s_axis_tvalid`'s only load 447 um from its pin, and its
  routed repair's setup step stopped on nets whose global routes the incremental route cannot
  restore (RSZ-0074), then repaired on the placement estimate, which read -0.135 ns where the
  extraction then read -0.499 ns; the last repair's useful skew closed it (`runs/closure_AA.rst`).
- Control-logic mutants: 13 of 20 against a bar of 14 after three rounds of better tests; port
  traces show none of the seven survivors at any output. The sign-off's equivalence proofs stop at a
  CPU limit of 20 s that `patience` does not raise, and by hand at 900 to 1,800 s they decided none
  of the survivors (`runs/mutants.rst`). The bench is locked for the timing release. First row of
  `signoff/pending`.
- Clock trees, the second row of `signoff/pending`: the project's clock report on run AD's finished
  layout finds a `core_clk` spread of 0.415, 0.245 and 0.157 ns at slow, typical and fast against
  0.30, 0.19 and 0.13 ns, and one tree pin over its slew limit at typical (153.5 ps against 150) and
  at fast (122.9 ps against 115), `clock_balance_17353976/A`; at slow every pin is within its limit
  (205.2 ps against 210). Run AD has the clock routing stage and the repair after it; on run AA,
  finished without them, 5 to 8 pins a corner missed, worst 304.8 ps, and the spread was 0.527 ns
  at slow. Sign-off's own clock check passes.
- Setup at slow passes by 17 ps in run AD: the margin rests on the last repairs' sizing and useful
  skew, and the routed repair alone left -1.395 ns.
- Antennas beyond sign-off, earlier runs: the strict deck flagged six gates at 200.7 to 240.2 on
  runs W, Y and Z3 alike, five of them inside the survivor SRAMs' own layout (`runs/closure_Y.rst`,
  `runs/closure_Z.rst`), and two SRAM address nets at 262 on the layout of 6b7318e. On run AD's
  finished GDS none of them is flagged (one other gate is, above).
- Floorplan (design review cases F1 and F3): 173 nets cross input B and 340 the survivor column in
  run W's placement (as in run V, and runs Y and Z3 share it), and the farthest SRAM tie cell stands
  39.36 um from its pin against 40 um. Sharing a tie among neighbouring pins is the fix to try.
- Release 1.2 (396a2b9, run AA), release 1.1 (89d1648, run Z3) and release 1.0 (bd8f1c7, run Q)
  are declared and none is signed off. Release 1.2's sign-off release run failed on the control
  mutants and the record. Run AD is not declared a release.
- Neither release 1.2 nor run AD was built by one `make signoff` at one commit: run AA's clean
  clone was brought from 6610e5e to 7eadd03, 25680f2 and 396a2b9 as flow faults were fixed, and run
  AD's from a450564 to b376a11 and 2f9186d, make going on each time from the stage that the change
  touched (`runs/closure_AA.rst`, `runs/closure_AD.rst`).
- The architecture asks that every input be read. `ahb_hwdata[31:8]` and `ahb_htrans[0]` are not,
  because no register has a field above bit 7 and a zero-wait-state slave treats SEQ like NONSEQ;
  they are listed with that reason for the structure check.
- CI met the aim of 20 minutes at e486634 (1,115 s, three cores), at 2716c53 (1,032 s, three cores)
  and at 6dddb04 (738 s, six cores), and missed it in two trials before (1,284 s at a05cf7e, 1,279 s
  at a597a41).
- The Liberty models carry no derate; the top level applies its own (`doc/integration.rst`).
- The block is 2.9 times the cell estimate, 2.7 in logic cells (`runs/synthesis_size.rst`; run AA's
  synthesis, which run AD's equals).

## Use

Tools: the machine's `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD,
Verilator, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs:

    make ci

It runs the model's tests, checks the generated cases and tables, the unit benches (the lane
comparison and the saturation check among them), the four-state reset check, the clock gating rule,
`signoff` on the lock, design and bench, mutants and coverage, the flow through chain stitching
with the floorplan and scan checks, and `signoff --early` on the stitched database. The checks run
side by side, each with its log in `build/checks/`. A trial of `.ci/run` on a clean clone of 6dddb04
with an empty HOME, pinned to six cores, passed all twelve checks in 738 s; the mutants are most of
it. The commit after 6dddb04 changes this README only.

Other targets: `make place` (through detailed placement with reports, picture and checks),
`make cts`, `make global-route`, `make route` (the router's first pass), `make eco` (timing,
electrical and antenna repair on the routed database, with its incremental route; `ECO_INPUT` names
another routed database of the build folder), `make electrical` (the last repair, on the
routed repair's extraction), `make upsize` (the last ECO, on the last repair's extraction), `make clock-route` (the clock tree nets
that detour round the SRAMs or slew near the limit, routed again on Metal5 and TopMetal1), `make gds`, `make views` (LEF abstract, Liberty per
corner, SPEF, netlist and SDC for the top level, with their check), `make outline` (the routed area
and the outline that follows from it), `make signoff` (GDS, the routed floorplan, slice, scan,
shift, exception, SRAM diode, strict antenna, reset and clock checks (`make clock-report` for the three corners), then the whole sign-off run; `SIGNOFF_FLAGS=--release` makes it a release run), `make bench`, `make mutants`,
`make cases` (regenerates `tests/cases/`), `make unit`, `make clock-repair` (the repair after clock routing),
`make closing-eco` (the closing ECO), `make route-clean` (the routing clean-up after it, which gives the
finished layout), `make check-diodes STAGE=...`
(the SRAM diode check on a stage's database), `make routed-antenna` (the strict antenna deck on the
GDS, about half an hour). `LANES`, `THREADS` and `BUILD` can be set on
the command line. `build/` may be a link to a cache folder.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `model/` | bit-exact Python model, burst source, tests |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level bench; `tb/unit/` unit benches |
| `tests/` | generated cases and their generator, the scan shift simulation |
| `flow/` | synthesis and OpenROAD stage scripts, settings by stage, SDC by mode |
| `signoff/` | locked limits, configuration, pending list |
| `runs/` | run table, run records, layout picture |
