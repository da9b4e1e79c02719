# Silverbell-EQ

Silverbell-EQ is the EGPRS2-A uplink equalizer of a GSM/EDGE base-station baseband ASIC: a
two-branch 16QAM/32QAM burst equalizer with channel and spatial-noise estimation and a 16-state
reduced-state sequence estimator, hardened as one flat block on IHP SG13G2 with a 133 MHz core
clock, eight 256-word SRAMs and an AHB-Lite configuration port. Decisions are bit-exact with the
Python reference model in `model/`.

![Routed block](runs/route.png)

The picture is the routed design of run AA (`runs/closure_AA.rst`), release 1.2, after its last
ECO, on the frozen outline: the input pair on the west edge with its 240 um channel and the blocked
corner north of it, the survivor SRAM column on the east edge under the north-east keep-out, lanes,
state bank, estimator and front end between them, and TopMetal1 supply straps across the whole
block.

**Release 1.2 is commit 396a2b9 (run AA), and it is not signed off.** Commit 6610e5e mends the
settings link after a core reset: the core loads only a settings word that the fabric took from its
registers after the release, so a write made during the reset, or racing its assertion, is never
missed (the configuration unit bench's `core_reset_write_test`; `doc/design_review.rst`, R4). Run
AA laid that RTL out from an empty build folder in a clean clone with an empty HOME, `make signoff
THREADS=12 SIGNOFF_FLAGS=--release`, going on after three flow fixes (7eadd03, 25680f2, 396a2b9) from
the stage that each changed, and finished from the last ECO (`FINAL_INPUT=build/flow/5_5_upsize.odb`)
because the clock routing stage cost 0.175 ns of setup (-0.168 ns). Its release run gave SIGNOFF
FAIL with 27 groups passing and two failing: the control-logic mutants (13 of 20 against 14) and the
record, whose excepted endpoints (14,361) differ by two from run W's record in `runs/signoff.csv`.
The project's clock report fails at every corner on tree pin slew (304.8 ps at slow against 210 ps)
and on the spread (0.527 ns against 0.30 ns). Every other sign-off group and project check passes.
Release 1.1 (89d1648, run Z3) has the core reset fault and is superseded; release 1.0 (bd8f1c7, run
Q) stays buildable. Neither is signed off.

**The flow on main is newer than every finished layout.** Since run AA it has a repair after clock
routing (`make clock-repair`) and a closing ECO (`make closing-eco`), which gives the finished layout,
and from a450564 to b376a11 antenna diodes beside the SRAMs' pins: the layout of 6b7318e broke the
kit's antenna rule on two SRAM address nets (`A_ADDR[5]` of survivor point bank 0 and margin bank 1,
ratio 262 on Metal5 against 200), measured on its GDS with the SRAMs' own metal and gates by a copy
of the kit's deck in which a diode or driver protects a gate only from the layer that joins it.
Every SRAM input and every gate that an SRAM output drives now has a diode beside it, and `make
signoff` runs that copy of the deck (`routed-antenna`). Run AD, a rebuild at 60f6001 and b376a11 from an
empty build folder, had not reached its finished layout when this README was written
(`runs/closure_AD.rst`), so no finished layout of the current flow has been signed off or checked with the
stricter deck, and the figures below are run AA's unless marked.

## Targets against results

Figures marked run AA come from run AA's stages, its routed checks and its sign-off release run at
396a2b9 (`runs/closure_AA.rst`); run Z3's figures, of the RTL before 6610e5e, are in
`runs/closure_Z.rst`. The flow reads every corner as sign-off does (capacitance 1.12 times nominal
at slow and 0.88 at fast), so its stage figures are on sign-off's scale; figures on placement and
global-route parasitics are estimates.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 7.5 ns, setup met | met, 0.006997 ns. Stages: -0.07 ns placed, -0.06 ns after the tree, -0.27 ns after repair on the global routes, -0.55 ns routed, -0.499 ns after the routed repair, 0.007 ns after the last repair and after the last ECO; the clock routing stage gave -0.168 ns and was not used. Run Z3 0.00574 ns | run AA, release run at 396a2b9 |
| Core clock, typical corner | setup met | met, 1.571 ns | run AA |
| Recovery, slow corner | met | met, 1.316 ns | run AA |
| Hold, every corner, both modes | met | met; worst 0.10016 ns (func, fast; run Z3 0.0362 ns) | run AA |
| Clock trees | slew at every tree pin at most 150 ps at typical (210 ps at slow, 115 ps at fast); spread of `core_clk` at its registers at most 0.30 ns at slow (0.19 ns at typical, 0.13 ns at fast) | sign-off's clock check passes (44.2 ps at the registers' clock pins at typical). The project's clock report fails at every corner: tree pins over their limit 5, 6 and 8, worst 304.8, 255.2 and 221.9 ps at `clock_balance_12354179/A`; `core_clk` registers over 0.527, 0.410 and 0.329 ns. Run Z3, with the clock routing stage, had every tree pin within its limit and a spread of 0.396, 0.249 and 0.174 ns | run AA, clock report on the last ECO's extraction |
| Sustained burst interval | at most 3,205 core cycles | 2,517 (`FIGURE burst_cycles`) | run AA's release run |
| Cycles per trellis step, `LANES` = 2 | at most 16 | 16 (`FIGURE symbol_cycles`) | same |
| Estimator latency | within 650 cycles | 396 cycles (unit bench) | e33e02a |
| Cells | about 32,000 (estimate) | 86,805 logic cells and 5,196 buffers and ties after synthesis (92,009 in all; sign-off's own synthesis 92,001); `LANES` = 2 is the nearest | run AA (6610e5e) |
| Outline 1.3:1 at 53% | frozen at RTL freeze | die 2,309.76 x 1,776.60 um; 54.4% of the core filled by routed cells and macros | run AA, `check_floorplan.py` |
| Keep-out, pin edges, macro orientation, layers | as planned | floorplan check passes on the routed database | run AA |
| Scan | eight chains, balanced within 2% | 8 chains of 882 to 883 flops, one through a lockup latch; the shift simulation passes every chain on the routed netlist | run AA |
| Bit slices | no sliced register more than two rows from its site | 3,067 registers, largest distance 0.00 um, on each ECO stage's own database and the finished one | run AA |
| Tie cells of SRAM pins | beside their pins | 1,648, the farthest 38.06 um from its pin (check fails beyond the halo and 20 um) | run AD, placement (60f6001) |
| Antenna diodes beside the SRAMs | a diode beside each SRAM input and each gate that an SRAM output drives | 2,128 SRAM inputs (1,648 served by their tie cells), the farthest 38.06 um from its diode against 40 um; 384 gates, the farthest 9.06 um against 15 um (check fails beyond) | run AD, placement and global route (60f6001) |
| Bench on RTL | all runs pass | 15 of 15 items | run AA's release run |
| Coverage | 90% lines and branches | 99.35% lines, 99.30% branches | run AA's release run |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30 pass (one other proved equivalent); control 13 of 20 (`runs/mutants.rst`). Survivor 17 of the all-modules draw, `flushed_1` stuck at 1, fails the configuration unit bench 173 times | run AA's release run |
| No control output unknown after reset | four-state simulation | passes (`make xcheck`) | run AA |
| Structure, crossings, equivalence, gate-level bench, power grid, macros | pass | all pass | run AA's release run |
| Detailed route | no violation | none after each routing stage and antenna round; sign-off's routing check passes | run AA |
| Antennas | clean | sign-off's antenna group passes on run AA. The stricter copy of the kit's deck (`make routed-antenna`) was not run on run AA; on the layout of 6b7318e it flagged two SRAM address nets at 262 against 200, and no finished layout with the SRAM diodes has been through it (`runs/closure_AD.rst`) | run AA; 6b7318e |
| Electrical | Liberty and SDC limits | no slew, capacitance or fanout miss (sign-off's electrical group, 19 of 19) | run AA |
| Static IR drop | 3% per rail | VSS 0.512% (6.15 mV), VDD 0.382% (4.59 mV) | run AA |
| LVS | clean | clean (the kit's SRAMs as black boxes) | run AA |
| DRC | clean | clean (the kit's SRAMs as black boxes; density and the kit's extra rules not run) | run AA |
| Power, typical, bench workload | reported | 89.54 mW | run AA |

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
`doc/integration.rst`, whose tables give release 1.1's figures, not run AA's). Run AA's views check
passes (insertion delay of `core_clk` 2.486 to 2.996 ns at slow). Closed in run AA's release run:
setup at slow and every other timing group, electrical, crossings, routing, DRC, LVS, antennas,
sign-off's clock group, IR drop, equivalence, the comparison with the RTL and the gate-level bench.
Run AA routes at 54.4% of the core with no overflow and no router violation. The endpoints that
each timing exception reaches are listed in the integration notes and checked by `make signoff`
(`flow/scripts/report_exceptions.tcl`, passing on run AA).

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

- Antennas at the SRAMs: the SRAM diodes are in the flow and their placement and global-route checks
  pass on run AD, but run AD has no finished layout, so sign-off and the strict deck have judged no
  finished layout with them (`runs/closure_AD.rst`). On run AD's detailed route after its antenna
  round (60f6001) the strict deck flags five gates, none at an SRAM pin or at a gate that an SRAM
  drives: four register and gate inputs on placement-buffer nets at ratios of 245.7 to 682.7 and one
  at 200.6, from Metal4 up.
- Routing with the SRAM diodes: run AD's first detailed route (60f6001) ended with 84 router
  violations and its routed repair with 388 and -1.208 ns, where run AA's ended with none; they lie
  on Metal4, Metal5 and TopMetal1 over and beside survivor margin bank 1, where the diodes and tie
  cells fill the rows beside the SRAM pins. From b376a11 a diode takes a site free of every cell
  first. Run AD's fifth attempt, on b376a11, routed its first detailed route with no violation (six
  iterations; setup -0.28 ns, TNS -15.97 ns on the global routes against run AA's -0.27 and -23.01),
  and its antenna round's route was at one violation when this README was written; its routed
  repairs, finished layout, strict deck and sign-off have not run.
- About 320 of the SRAM gates' diodes stand beside read registers that a placement repair has since
  put behind a buffer: the buffer then takes a diode of its own, and the old one stays on the
  buffer's net (run AD's placement placed 856 and then 324).
- Run AA's global placement repair left `s_axis_tvalid`'s only load 447 um from its pin, and its
  routed repair's setup step stopped on nets whose global routes the incremental route cannot
  restore (RSZ-0074), then repaired on the placement estimate, which read -0.135 ns where the
  extraction then read -0.499 ns; the last repair's useful skew closed it (`runs/closure_AA.rst`).
- The record group fails on run AA: the excepted endpoints (14,361) differ by two from run W's
  record in `runs/signoff.csv`, since the settings link's new flops changed them. A new record
  (`signoff run ... --record`) was started on run AA and had not ended when this README was written.
- Control-logic mutants: 13 of 20 against a bar of 14 after three rounds of better tests; port
  traces show none of the seven survivors at any output. The sign-off's equivalence proofs stop at a
  CPU limit of 20 s that `patience` does not raise, and by hand at 900 to 1,800 s they decided none
  of the survivors (`runs/mutants.rst`). The bench is locked for the timing release. First row of
  `signoff/pending`.
- Clock trees, the second row of `signoff/pending`: the project's clock report on run AA finds tree
  pins over their slew limit at every corner (worst 304.8 ps at slow against 210 ps, 5, 6 and 8
  pins at slow, typical and fast) and a `core_clk` spread of 0.527, 0.410 and 0.329 ns against
  0.30, 0.19 and 0.13 ns. Run AA is finished from its last ECO because the clock routing stage,
  which mends such pins, moved the arrivals and cost 0.175 ns of setup with no repair after it. On
  run Z3 that stage left every pin within its limit and a spread of 0.396 ns at slow, set by 42
  registers delayed on purpose (21 in run AA). Sign-off's own clock check passes.
- Setup at slow passes by 7 ps in run AA: the margin rests on the useful skew of 21 registers and the
  last repair's resizing, and the routed repair alone leaves -0.499 ns.
- Antennas beyond sign-off: a stricter copy of the kit's antenna deck, which credits no diode that
  only a higher metal joins, flags six gates at cumulative ratios of 200.7 to 240.2 against 200 on
  runs W, Y and Z3 alike (the same 38 reported pieces at the same places), five of them inside the
  survivor SRAMs' own layout (`runs/closure_Y.rst`, `runs/closure_Z.rst`). Sign-off's antenna group passes, and no net was changed for this deck.
- Floorplan (design review cases F1 and F3): 173 nets cross input B and 340 the survivor column in
  run W's placement (as in run V, and runs Y and Z3 share it), and the farthest SRAM tie cell stands
  39.36 um from its pin against 40 um. Sharing a tie among neighbouring pins is the fix to try.
- Release 1.2 (396a2b9, run AA), release 1.1 (89d1648, run Z3) and release 1.0 (bd8f1c7, run Q)
  are declared and none is signed off. Release 1.2's sign-off release run fails on the control
  mutants and the record.
- Release 1.2 was not built by one `make signoff` at one commit: run AA's clean clone was brought
  from 6610e5e to 7eadd03, 25680f2 and 396a2b9 as flow faults were fixed, and make went on from the
  stage that each fix changed (`runs/closure_AA.rst`).
- The architecture asks that every input be read. `ahb_hwdata[31:8]` and `ahb_htrans[0]` are not,
  because no register has a field above bit 7 and a zero-wait-state slave treats SEQ like NONSEQ;
  they are listed with that reason for the structure check.
- CI met the aim of 20 minutes once (1,115 s at e486634, on three cores) and missed it in the two
  trials before (1,284 s at a05cf7e, 1,279 s at a597a41).
- The Liberty models carry no derate; the top level applies its own (`doc/integration.rst`).
- The block is 2.9 times the cell estimate, 2.7 in logic cells (`runs/synthesis_size.rst`; run AA's
  synthesis).

## Use

Tools: the machine's `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD,
Verilator, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs:

    make ci

It runs the model's tests, checks the generated cases and tables, the unit benches (the lane
comparison and the saturation check among them), the four-state reset check, the clock gating rule,
`signoff` on the lock, design and bench, mutants and coverage, the flow through chain stitching
with the floorplan and scan checks, and `signoff --early` on the stitched database. The checks run
side by side, each with its log in `build/checks/`. A trial of `.ci/run` on a clean clone of e486634
with an empty HOME, pinned to three cores while a layout run held the other twelve, passed all
twelve checks in 1,115 s (18 min 35 s); the mutants are most of it. The commits after e486634 change
the flow's routed stages (which CI does not run) and documents.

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
`make closing-eco` (the closing ECO, which gives the finished layout), `make check-diodes STAGE=...`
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
