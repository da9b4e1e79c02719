# Silverbell-EQ

Silverbell-EQ is the EGPRS2-A uplink equalizer of a GSM/EDGE base-station baseband ASIC: a
two-branch 16QAM/32QAM burst equalizer with channel and spatial-noise estimation and a 16-state
reduced-state sequence estimator, hardened as one flat block on IHP SG13G2 with a 133 MHz core
clock, eight 256-word SRAMs and an AHB-Lite configuration port. Decisions are bit-exact with the
Python reference model in `model/`.

![Routed block](runs/route.png)

The picture is the finished layout of run AE (`runs/closure_AE.rst`), its routing clean-up at
337549f, on the frozen outline: the input pair on the west edge with its 240 um channel and the
blocked corner north of it, the survivor SRAM column on the east edge under the north-east keep-out,
lanes, state bank, estimator and front end between them, and TopMetal1 supply straps across the
whole block.

**Run AE is the current layout, and it is not signed off.** It lays out the RTL of release 1.2
(6610e5e) with antenna diodes beside the SRAMs' pins, as run AD did, and adds the clock tree ECO
(`make clock-eco`) between the closing ECO and the routing clean-up. Run AE's build folder is a copy
of run AD's, whose stages to the closing ECO were built from an empty build folder in a clean clone
(`runs/closure_AD.rst`); at 337549f make went on from the clock tree ECO, then built the routing
clean-up, the GDS, the routed checks and a sign-off record run, in a clean clone with an empty HOME.
The figures below come from those runs at 337549f, and the commits after it change documents,
comments and `signoff/pending` only (3eaf65e takes the scripts back to 337549f's content).

On run AE's finished layout every clock tree pin is within its slew limit at slow, typical and fast
(worst 171.6, 131.8 and 109.0 ps against 210, 150 and 115 ps), setup and hold are met in both modes
at every corner (0.0035 ns at slow, 0.0922 ns at fast), and there is no router violation. The
spread of `core_clk` at its registers is 0.400, 0.249 and 0.168 ns at slow, typical and fast: it
misses the specification's 0.30, 0.19 and 0.13 ns at every corner, and at slow it is 4 ps wider
than release 1.1's 0.396 ns, so the project's clock report fails. The strict copy of the kit's
antenna deck flags the same one standard-cell gate at 202.5 against 200 as on run AD, and no SRAM
pin or gate that an SRAM drives. The record run (`signoff run ... --record`, 337549f) gave SIGNOFF OPEN: 27 groups pass, the
control-logic mutants are open (13 of 20 against 14), and `runs/signoff.csv` holds its figures.

Release 1.2 (396a2b9, run AA) has the same RTL and no SRAM diodes, and is superseded by run AE's
layout for the antenna rule and the tree pins' slew; release 1.1 (89d1648, run Z3) has the core
reset fault; release 1.0 (bd8f1c7, run Q) stays buildable. None is signed off, and no release is
declared from run AD or run AE.

## Targets against results

Figures marked run AE come from its stages (`runs/closure_AE.rst`), its routed checks and its
sign-off record run on the routing clean-up at 337549f (worst paths in `runs/paths_AE.rst`); the
stages before the clock tree ECO are run AD's (`runs/closure_AD.rst`). Run AA's figures, of the
same RTL without the SRAM diodes, are in `runs/closure_AA.rst`. The flow
reads every corner as sign-off does (capacitance 1.12 times nominal at slow and 0.88 at fast), so
its stage figures are on sign-off's scale; figures on placement and global-route parasitics are
estimates.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 7.5 ns, setup met | met, 0.003492 ns. Stages: -0.07 ns placed, -0.04 ns after the tree, -0.28 ns after repair on the global routes, -0.78 ns routed, -1.395 ns after the routed repair, -0.728 ns after the last repair, 0.031 ns after the last ECO, 0.041 ns after clock routing, 0.007 ns after the repair after it, 0.017 ns after the closing ECO (run AD), 0.003 ns after the clock tree ECO and the routing clean-up (run AE). Run AD 0.016667 ns | run AE, record run at 337549f |
| Core clock, typical corner | setup met | met, 1.602 ns | run AE |
| Recovery, slow corner | met | met, 0.151 ns | run AE |
| Hold, every corner, both modes | met | met; worst 0.09221 ns (func and shift, fast) | run AE |
| Clock trees | slew at every tree pin at most 150 ps at typical (210 ps at slow, 115 ps at fast); spread of `core_clk` at its registers at most 0.30 ns at slow (0.19 ns at typical, 0.13 ns at fast) | slew met at every tree pin at every corner: worst 171.6, 131.8 and 109.0 ps at slow, typical and fast. Spread missed: 0.400, 0.249 and 0.168 ns (release 1.1: 0.396, 0.249 and 0.174 ns; run AD: 0.415, 0.245 and 0.157 ns), so the project's clock report fails at every corner. Sign-off's clock check passes (73.2 ps at the registers' clock pins at typical) | run AE, clock report on the routing clean-up's extraction |
| Sustained burst interval | at most 3,205 core cycles | 2,517 (`FIGURE burst_cycles`) | run AE's record run |
| Cycles per trellis step, `LANES` = 2 | at most 16 | 16 (`FIGURE symbol_cycles`) | same |
| Estimator latency | within 650 cycles | 396 cycles (unit bench) | e33e02a |
| Cells | about 32,000 (estimate) | 86,805 logic cells after synthesis (92,009 in all with buffers and ties; sign-off's own synthesis 92,001); `LANES` = 2 is the nearest | run AD (6610e5e's RTL) |
| Outline 1.3:1 at 53% | frozen at RTL freeze | die 2,309.76 x 1,776.60 um; 54.5% of the core filled by routed cells and macros | run AE, sign-off's figures |
| Keep-out, pin edges, macro orientation, layers | as planned | floorplan check passes on the finished database | run AE |
| Scan | eight chains, balanced within 2% | 8 chains of 882 to 883 flops, one through a lockup latch; the shift simulation passes every chain on the finished netlist | run AE |
| Bit slices | no sliced register more than two rows from its site | 3,067 registers, largest distance 0.00 um, on each ECO stage's own database (the clock tree ECO's among them) and the finished one | runs AD and AE |
| Tie cells of SRAM pins | beside their pins | 1,648, the farthest 38.06 um from its pin (check fails beyond the halo and 20 um) | run AD, placement (60f6001) |
| Antenna diodes beside the SRAMs | a diode beside each SRAM input and each gate that an SRAM output drives | 2,128 SRAM inputs (1,648 served by their tie cells), the farthest 39.82 um from its diode against 40 um; 384 gates, the farthest 14.68 um against 15 um (check fails beyond), on the global route, the closing ECO, the clock tree ECO and the finished database | runs AD (b376a11) and AE (337549f) |
| Bench on RTL | all runs pass | 15 of 15 items | run AE's record run |
| Coverage | 90% lines and branches | 99.35% lines, 99.30% branches | run AE's record run |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30 (90%); control 13 of 20 (`runs/mutants.rst`) | run AE's record run |
| No control output unknown after reset | four-state simulation | passes (`make xcheck`) | run AE |
| Structure, crossings, equivalence, gate-level bench, power grid, macros | pass | all pass | run AE's record run |
| Detailed route | no violation | none after the routing clean-up (the clock tree ECO's route left 20, the routed repairs' 20 to 68, `runs/closure_AD.rst`); sign-off's routing check passes | run AE |
| Antennas | clean | sign-off's antenna group passes. The strict copy of the kit's deck (`make routed-antenna`) flags one gate of `_153901_` (sg13g2_a22oi_1, lane 0) at 202.5 against 200 from Metal4 up, and no SRAM pin or gate that an SRAM drives; the check fails | run AE, GDS of 337549f (run AD the same) |
| Electrical | Liberty and SDC limits | no slew, capacitance or fanout miss (sign-off's electrical group, 19 of 19) | run AE |
| Static IR drop | 3% per rail | worst rail 0.510% (6.12 mV) | run AE |
| LVS | clean | clean (the kit's SRAMs as black boxes) | run AE |
| DRC | clean | clean, 862 rules of the kit's deck (the kit's SRAMs as black boxes; density not checked) | run AE |
| Power, typical, bench workload | reported | 89.45 mW | run AE |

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
`doc/integration.rst`, whose tables give release 1.1's figures, not run AA's, run AD's or run
AE's). The views were not built from run AD or run AE (`make views` was not run on them); their
check passed on run AA (insertion delay of `core_clk` 2.486 to 2.996 ns at slow). Closed in run
AE's record run: setup at slow and every other timing group, electrical, crossings, routing, DRC,
LVS, sign-off's antenna group, sign-off's clock group, IR drop, equivalence, the comparison with the
RTL and the gate-level bench. Closed on run AE's finished layout by the project's clock report: the
slew of every clock tree pin at slow, typical and fast. Run AE routes at 54.5% of the core with no
router violation after its routing clean-up. The endpoints that each timing exception reaches are
listed in the integration notes and checked by `make signoff` (`flow/scripts/report_exceptions.tcl`,
passing on run AE: 86 excepted endpoints in func, 7,101 in shift).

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

- Strict antenna deck (`make routed-antenna`, the project's own check, which fails): on run AE's
  finished GDS, as on run AD's, it flags one gate of `_153901_` (sg13g2_a22oi_1 in lane 0, at 1,190.4, 1,055.5 um)
  at 202.5 against 200, from Metal4 up to TopMetal2, whose inputs come from placement buffers and
  a lane register; which input is flagged was not traced. No SRAM pin and no gate that an SRAM
  drives is flagged, and the two SRAM nets of 6b7318e pass. The router's own antenna check passes
  the gate, since it counts a driver that a higher metal joins; sign-off's antenna group passes.
  The same gate at the same ratio was flagged on the closing ECO's GDS, before the routing clean-up.
  No ECO was made for it. Third row of `signoff/pending`.
- Routing with the SRAM diodes: the routed repairs' routes (eight iterations each) left 20 to 68
  router violations from the routed repair on, shorts and spacing on Metal4 to TopMetal1 over input
  SRAM B and beside survivor margin bank 1, where run AA's had none. The routing clean-up
  (2f9186d) routes those nets again, and neither run AD's nor run AE's finished layout has any; the cause inside the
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
- Clock trees, the second row of `signoff/pending`: the project's clock report on run AE's finished
  layout finds a `core_clk` spread of 0.400, 0.249 and 0.168 ns at slow, typical and fast against
  0.30, 0.19 and 0.13 ns; at slow that is 4 ps wider than release 1.1's 0.396 ns, the figure that a
  repair was not to exceed, and at typical it equals release 1.1's 0.249 ns. Every tree pin is
  within its slew limit. The clock tree ECO read 0.319 ns at slow on the closing ECO's extraction
  before routing; legalization then moved its three upsized balance cells up to 123 um in the
  survivor SRAMs' channel, and their nets came out up to 1.8 times as long. A second version of the
  stage, which puts each new size at a free place within 10 um (run AF, `runs/closure_AE.rst`),
  read 0.338 ns before routing, but its incremental global route laid one resized traceback tree net
  600 um round the survivor SRAM column (646 ps of slew, hold -0.137 ns), four clean-ups laid it the
  same way, and it was taken back. How to route a resized tree net again without such a detour is
  not found. Sign-off's own clock check passes.
- The layers that the clock tree ECO and the routing clean-up name for tree nets
  (`set_routing_layers` in `flow/scripts/clock_eco.tcl` and `flow/scripts/route_clean.tcl`) are set
  after their incremental global route has started; on run AF, clean-ups that named other layers
  there laid a detoured tree net the same way to 0.1 um, so those settings may not take effect.
  Not traced further.
- Setup at slow passes by 3.5 ps in run AE (17 ps in run AD before the clock tree ECO): the margin
  rests on the last repairs' sizing and useful skew, and the routed repair alone left -1.395 ns.
- Antennas beyond sign-off, earlier runs: the strict deck flagged six gates at 200.7 to 240.2 on
  runs W, Y and Z3 alike, five of them inside the survivor SRAMs' own layout (`runs/closure_Y.rst`,
  `runs/closure_Z.rst`), and two SRAM address nets at 262 on the layout of 6b7318e. On run AD's
  finished GDS none of them is flagged (one other gate is, above), nor on run AE's.
- Floorplan (design review cases F1 and F3): 173 nets cross input B and 340 the survivor column in
  run W's placement (as in run V, and runs Y and Z3 share it), and the farthest SRAM tie cell stands
  39.36 um from its pin against 40 um. Sharing a tie among neighbouring pins is the fix to try.
- Release 1.2 (396a2b9, run AA), release 1.1 (89d1648, run Z3) and release 1.0 (bd8f1c7, run Q)
  are declared and none is signed off. Release 1.2's sign-off release run failed on the control
  mutants and the record. Neither run AD nor run AE is declared a release, and no release run was
  made of run AE.
- Neither release 1.2 nor run AD nor run AE was built by one `make signoff` at one commit (run AE
  is run AD's build folder carried on from its closing ECO at 337549f): run AA's clean
  clone was brought from 6610e5e to 7eadd03, 25680f2 and 396a2b9 as flow faults were fixed, and run
  AD's from a450564 to b376a11 and 2f9186d, make going on each time from the stage that the change
  touched (`runs/closure_AA.rst`, `runs/closure_AD.rst`).
- The architecture asks that every input be read. `ahb_hwdata[31:8]` and `ahb_htrans[0]` are not,
  because no register has a field above bit 7 and a zero-wait-state slave treats SEQ like NONSEQ;
  they are listed with that reason for the structure check.
- CI met the aim of 20 minutes at e486634 (1,115 s, three cores), at 2716c53 (1,032 s, three cores)
  at 6dddb04 (738 s, six cores) and at f7c6e23 (710 s, six cores), and missed it in two trials before (1,284 s at a05cf7e, 1,279 s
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
side by side, each with its log in `build/checks/`. A trial of `.ci/run` on a clean clone of f7c6e23 with an empty HOME, pinned to six cores, passed all twelve checks in 710 s; the mutants are most of it. The commits after f7c6e23 change documents only.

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
`make closing-eco` (the closing ECO), `make clock-eco` (the clock tree ECO after it: a repeater on
each long tree wire whose far pin slews past its bound, and tree cells resized one at a time while
the spread of `core_clk` narrows), `make route-clean` (the routing clean-up after it, which gives
the finished layout), `make check-diodes STAGE=...`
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
