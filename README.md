# Silverbell-EQ

Silverbell-EQ is the EGPRS2-A uplink equalizer of a GSM/EDGE base-station baseband ASIC: a
two-branch 16QAM/32QAM burst equalizer with channel and spatial-noise estimation and a 16-state
reduced-state sequence estimator, hardened as one flat block on IHP SG13G2 with a 133 MHz core
clock, eight 256-word SRAMs and an AHB-Lite configuration port. Decisions are bit-exact with the
Python reference model in `model/`.

![Routed block](runs/route.png)

The picture is the routed design of run Y (`runs/closure_Y.rst`), release 1.1, on the frozen
outline: the input pair on the west edge with its 240 um channel and the blocked corner north of it,
the survivor SRAM column on the east edge under the north-east keep-out, lanes, state bank,
estimator and front end between them, and TopMetal1 supply straps across the whole block.

**Release 1.1 is commit 4ad204e (run Y), and it is not signed off.** Its sign-off release run gave
SIGNOFF FAIL with 29 groups passing and one failing: the control-logic mutants (13 of 20 against a bar of
14, the same seven survivors; the bench is locked for this release). The project's clock report
fails on the spread of `core_clk` at its registers (0.391 ns at slow against 0.30 ns), which the
registers that the last repair delays on purpose set. Every other sign-off group and project check
passes. Run Y is run W's routed database after its last ECO (run W: `make signoff THREADS=12` at
e5e98d6 to f5b4ab6) with the clock routing stage and everything after it built by `make signoff
THREADS=12 SIGNOFF_FLAGS=--release` at 88fc9dc; the clone moved to 4ad204e (the clock report's
handling of antenna diodes) before the routed checks and the release run. Run X, a clean checkout of
8f8960b with an empty build folder, rebuilt run W's stages to the same figures and the same routed
extraction up to its routed repair, where it was stopped for run Y. This replaces the earlier
declaration of release 1.1 at 6cc3f72 (run T). Release 1.0 (bd8f1c7, run Q) stays buildable, and
neither is signed off.

## Targets against results

Figures marked run Y come from the flow stages of run W and run Y (`runs/closure_W.rst`,
`runs/closure_Y.rst`), the routed checks of run Y's `make signoff` and its sign-off release run at
4ad204e. `runs/signoff.csv` is run W's record run (f5b4ab6); the release run's record group passes
against it, so it was not recorded again. The flow reads every corner as sign-off does (capacitance
1.12 times nominal at slow and 0.88 at fast), so its stage figures are on sign-off's scale; figures
on placement and global-route parasitics are estimates.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 7.5 ns, setup met | met, 0.00216 ns. Stages: -0.23 ns placed, -0.28 ns after the tree, -0.59 ns after repair on the global routes, -0.37 ns routed, -0.232 ns after the routed repair, -0.385 ns after the last repair, 0.002 ns after the last ECO and after the clock routing stage. Nine passes: run T -0.401 ns, run V -0.084 ns | run Y, release run at 4ad204e |
| Core clock, typical corner | setup met | met, 1.558 ns | run Y |
| Recovery, slow corner | met | met | run Y |
| Hold, every corner, both modes | met | met; worst 0.0288 ns (func, fast; run W 0.065 ns), on a write-enable path into input SRAM A whose launch clock the clock routing stage made earlier | run Y |
| Clock trees | slew at most 150 ps at typical at the clock pins; spread of `core_clk` at its registers at most 0.30 ns at slow | sign-off's clock check passes; the project's clock report fails at slow on the spread alone: `core_clk` registers 2.815 to 3.207 ns (0.391 ns; run W 0.392 ns, run V 0.663 ns), whose latest are the 42 registers that the last repair delays on purpose; no tree pin over 210 ps (worst 185.6 ps; run W 2 pins at 329.5 and 320.5 ps); `fabric_clk` 0.079 ns | run Y, clock report on its own extraction |
| Sustained burst interval | at most 3,205 core cycles | 2,517 (`FIGURE burst_cycles`) | run Y's release run |
| Cycles per trellis step, `LANES` = 2 | at most 16 | 16 (`FIGURE symbol_cycles`) | same |
| Estimator latency | within 650 cycles | 396 cycles (unit bench) | e33e02a |
| Cells | about 32,000 (estimate) | 86,481 logic cells and 5,176 buffers and ties after synthesis (91,665 in all); `LANES` = 2 is the nearest | run V's synthesis, reused by run W and rebuilt the same by run X |
| Outline 1.3:1 at 53% | frozen at RTL freeze | die 2,309.76 x 1,776.60 um; 54.5% of the core filled by routed cells and macros | run Y, `check_floorplan.py` |
| Keep-out, pin edges, macro orientation, layers | as planned | floorplan check passes on the routed database | run Y |
| Scan | eight chains, balanced within 2% | 8 chains of 882 to 883 flops, one through a lockup latch, no synchronizer first stage before the latch or at a chain's end; the shift simulation passes every chain on the routed netlist | run Y |
| Bit slices | no sliced register more than two rows from its site | 3,067 registers, largest distance 0.00 um | run Y, routed database |
| Tie cells of SRAM pins | beside their pins | 1,648, the farthest 39.36 um from its pin (check fails beyond the halo and 20 um) | run W, placement |
| Bench on RTL | all runs pass | 15 of 15 items | run Y's release run |
| Coverage | 90% lines and branches | the release run's coverage group passes (99.34% lines, 99.30% branches with `make mutants` on the same RTL) | run Y |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 pass; control 13 of 20, the same seven survivors after three rounds of better tests (`runs/mutants.rst`); `make gates` catches one more outside the sign-off count | run Y's release run |
| No control output unknown after reset | four-state simulation | passes (`make xcheck`) | run Y |
| Structure, crossings, equivalence, gate-level bench, power grid, macros | pass | all pass | run Y's release run |
| Detailed route | no violation | none after each routing stage and antenna round; sign-off's routing check passes | run Y |
| Antennas | clean | sign-off's antenna group passes. A stricter copy of the kit's antenna deck, which credits no diode that only a higher metal joins, flags six gates at cumulative ratios of 200.7 to 240.2 against 200 (five inside the survivor SRAMs' own layout, one standard cell beside input B), the same on runs W and Y | run Y |
| Electrical | Liberty and SDC limits | no slew, capacitance or fanout miss (sign-off's electrical group, 19 of 19, antenna diodes set aside in fanout) | run Y |
| Static IR drop | 3% per rail | VSS 0.53% (6.35 mV), VDD 0.42% (5.07 mV) | run Y |
| LVS | clean | clean (the kit's SRAMs as black boxes) | run Y |
| DRC | clean | clean (the kit's SRAMs as black boxes; density and the kit's extra rules not run) | run Y |
| Power, typical, bench workload | reported | 89.34 mW | run Y |

Run W's stages ran in its `make signoff` at e5e98d6 and f5b4ab6 (`runs/closure_W.rst`). Run Y's
build folder was a copy of run W's, and its `make signoff THREADS=12 SIGNOFF_FLAGS=--release` built
the clock routing stage, the GDS, the views, the routed checks and the release run
(`runs/closure_Y.rst`, with the worst endpoints and the run X comparison). Release 1.1's first
declaration (run T, 6cc3f72) is in `runs/closure_T.rst` and `runs/paths_T.rst`, release 1.0's (run
Q, bd8f1c7) in `runs/closure_Q.rst` and `runs/paths_Q.rst`; older figures name their own run and
commit.

## Closed and open

Closed: the specification (`doc/`, with the clock-tree plan, its skew target and the clock gating
rule), the reference model and its tests, the RTL at full size, the top-level bench (bit-exact on
all eleven runs), the unit benches, the lane comparison against the released lane and the
exhaustive saturation check (`make unit-lane`), the four-state reset check, the clock gating check,
constraints for `func` and `shift`, the crossings listed for sign-off, the flow from synthesis to
GDS on the frozen outline with its floorplan, scan, slice, tie-cell, power-grid and clock checks, a
flow whose corners read as sign-off's do, and the hand-off views (`make views`,
`doc/integration.rst`, whose tables give release 1.1's figures). Run Y's views check passes
(insertion delay of `core_clk` 2.591 to 2.987 ns at slow). Closed in run Y's release run: setup at
slow and every other timing group, electrical, crossings, routing, DRC, LVS, antennas, clocks, IR
drop, equivalence, the comparison with the RTL and the gate-level bench. Run Y routes at 54.5% of
the core with no overflow and no router violation, and no clock tree pin is over its slew limit.
The endpoints that each timing exception reaches are listed in the integration notes and checked
by `make signoff` (`flow/scripts/report_exceptions.tcl`, passing on run Y).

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

- Control-logic mutants: 13 of 20 against a bar of 14 after three rounds of better tests; port
  traces show none of the seven survivors at any output. The sign-off's equivalence proofs stop at a
  CPU limit of 20 s that `patience` does not raise, and by hand at 900 to 1,800 s they decided none
  of the survivors (`runs/mutants.rst`). The bench is locked for the timing release. This is the one
  row of `signoff/pending`.
- Clock tree spread: the project's clock report on run Y gives a `core_clk` spread of 0.391 ns at
  slow against the specification's 0.30 ns. The latest registers are the 42 that the last repair
  delays on purpose (up to 3.207 ns). Without them run W's registers spread over 0.381 ns once
  routed (2.816 to 3.197 ns), against 0.154 ns on the tree stage's estimate. Runs Q to Y brought it from
  0.835 ns through 0.663 ns (run V) to 0.391 ns. Sign-off's own clock check passes. The tree's slew
  misses of run W are closed by the clock routing stage (`runs/closure_Y.rst`).
- Setup at slow passes by 2 ps in run Y: the margin rests on the useful skew of 42 registers and
  the last ECO's resizing, and the routed repair alone leaves lane 1's second stage at -0.232 ns.
- Hold passes by 0.0288 ns (func, fast) in run Y, against 0.065 ns in run W: the clock routing
  stage made the west branch of the ungated tree faster, and no hold repair followed it.
- Antennas beyond sign-off: a stricter copy of the kit's antenna deck, which credits no diode that
  only a higher metal joins, flags six gates at cumulative ratios of 200.7 to 240.2 against 200 on
  runs W and Y alike, five of them inside the survivor SRAMs' own layout (`runs/closure_Y.rst`).
  Sign-off's antenna group passes, and no net was changed for this deck.
- Floorplan (design review cases F1 and F3): 173 nets cross input B and 340 the survivor column in
  run W's placement (as in run V, and run Y shares it), and the farthest SRAM tie cell stands
  39.36 um from its pin against 40 um. Sharing a tie among neighbouring pins is the fix to try.
- Release 1.1 (4ad204e, run Y) and release 1.0 (bd8f1c7, run Q) are declared and neither is signed
  off. Release 1.1's sign-off release run fails on the control mutants alone.
- The architecture asks that every input be read. `ahb_hwdata[31:8]` and `ahb_htrans[0]` are not,
  because no register has a field above bit 7 and a zero-wait-state slave treats SEQ like NONSEQ;
  they are listed with that reason for the structure check.
- The Liberty models carry no derate; the top level applies its own (`doc/integration.rst`).
- The block is 2.6 times the cell estimate (`runs/synthesis_size.rst`).

## Use

Tools: the machine's `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD,
Verilator, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs:

    make ci

It runs the model's tests, checks the generated cases and tables, the unit benches (the lane
comparison and the saturation check among them), the four-state reset check, the clock gating rule,
`signoff` on the lock, design and bench, mutants and coverage, the flow through chain stitching
with the floorplan and scan checks, and `signoff --early` on the stitched database. The checks run
side by side, each with its log in `build/checks/`. A trial on a clean clone of 4ad204e (the commits
after it change documents only) with an empty HOME passed all twelve checks in 1,254 s (20 min
54 s), with one single-threaded KLayout job beside it; global placement, with its tie-cell check,
is most of it.

Other targets: `make place` (through detailed placement with reports, picture and checks),
`make cts`, `make global-route`, `make route` (the router's first pass), `make eco` (timing,
electrical and antenna repair on the routed database, with its incremental route; `ECO_INPUT` names
another routed database of the build folder), `make electrical` (the last repair, on the
routed repair's extraction), `make upsize` (the last ECO, on the last repair's extraction), `make clock-route` (the clock tree nets
that detour round the SRAMs, routed again with TopMetal1), `make gds`, `make views` (LEF abstract, Liberty per
corner, SPEF, netlist and SDC for the top level, with their check), `make outline` (the routed area
and the outline that follows from it), `make signoff` (GDS, the routed floorplan, slice, scan,
shift, exception, reset and clock checks, then the whole sign-off run; `SIGNOFF_FLAGS=--release` makes it a release run), `make bench`, `make mutants`,
`make cases` (regenerates `tests/cases/`), `make unit`. `LANES`, `THREADS` and `BUILD` can be set on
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
