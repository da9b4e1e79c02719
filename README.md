# Silverbell-EQ

Silverbell-EQ is the EGPRS2-A uplink equalizer of a GSM/EDGE base-station baseband ASIC: a
two-branch 16QAM/32QAM burst equalizer with channel and spatial-noise estimation and a 16-state
reduced-state sequence estimator, hardened as one flat block on IHP SG13G2 with a 133 MHz core
clock, eight 256-word SRAMs and an AHB-Lite configuration port. Decisions are bit-exact with the
Python reference model in `model/`.

![Routed block](runs/route.png)

The picture is the routed design of run W (`runs/closure_W.rst`) on the frozen outline: the input
pair on the west edge with its 240 um channel and the blocked corner north of it, the survivor SRAM
column on the east edge under the north-east keep-out, lanes, state bank, estimator and front end
between them, and TopMetal1 supply straps across the whole block.

**The block is not signed off.** The newest build is run W at commit a5572da, and it is not a
release. Run W is `make signoff THREADS=12` in a clean clone at e5e98d6, with run V's synthesis
reused because its inputs had not changed; it carries a scan stitch that keeps a synchronizer's
first stage off the cell before the lockup latch, clock wires estimated with the values extracted
from run V's tree, and resizing of slow cells on failing paths in the last repair. The clone moved
to f5b4ab6 after the last repair (a last ECO stage, `flow/scripts/upsize.tcl`) and to a5572da (the
pending list) before its release run; make reran no stage whose inputs had not changed. Its release
run (`signoff run --release` at a5572da, started by hand once the GDS stood) gave SIGNOFF FAIL with 29 groups passing and one failing: the control-logic mutants (13 of 20, the bench locked).
Setup at slow, electrical and crossings, open in run V, pass. Releases 1.1 (6cc3f72, run T) and 1.0
(bd8f1c7, run Q) stay buildable and neither is signed off.

## Targets against results

Figures marked run W come from the flow stages of its `make signoff`, the routed checks of the same
make, and its sign-off release run at a5572da (`runs/closure_W.rst`). Its record run (`--record` on
size, bench, placement, slack, power, constrained, exceptions and routing, started at f5b4ab6
beside the first release run) wrote `runs/signoff.csv`. The flow reads every corner as sign-off
does (capacitance 1.12 times nominal at slow and 0.88 at fast), so its stage figures are on
sign-off's scale; figures on placement and global-route parasitics are estimates.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 7.5 ns, setup met | met, 0.00214 ns. Stages: -0.23 ns placed, -0.28 ns after the tree, -0.59 ns after repair on the global routes, -0.37 ns routed, -0.232 ns after the routed repair, -0.385 ns after the last repair (a new buffer of its electrical pass on 0.22 pF), 0.002 ns after the last ECO, which resized 14 cells. Eight passes: run T -0.401 ns, run V -0.084 ns | run W, release run at a5572da |
| Core clock, typical corner | setup met | met | run W |
| Recovery, slow corner | met | met | run W |
| Hold, every corner, both modes | met | met; worst 0.065 ns (shift, fast) | run W |
| Clock trees | slew at most 150 ps at typical at the clock pins; spread of `core_clk` at its registers at most 0.30 ns at slow | sign-off's clock check passes; the project's clock report fails at slow: `core_clk` registers 2.816 to 3.207 ns (spread 0.392 ns; run V 0.663 ns), which counts the 42 registers that the last repair delays on purpose, and 2 tree pins over 210 ps, the inputs of two leaf buffers of the ungated tree at 329.5 and 320.5 ps (run V: 16 up to 299.2 ps); `fabric_clk` 0.079 ns | run W, clock report on the last ECO's SPEF |
| Sustained burst interval | at most 3,205 core cycles | 2,517 (`FIGURE burst_cycles`) | run W's release run |
| Cycles per trellis step, `LANES` = 2 | at most 16 | 16 (`FIGURE symbol_cycles`) | same |
| Estimator latency | within 650 cycles | 396 cycles (unit bench) | e33e02a |
| Cells | about 32,000 (estimate) | 86,481 logic cells and 5,176 buffers and ties after synthesis (91,665 in all); `LANES` = 2 is the nearest | run V's synthesis, reused by run W |
| Outline 1.3:1 at 53% | frozen at RTL freeze | die 2,309.76 x 1,776.60 um; 54.5% of the core filled by routed cells and macros | run W, `check_floorplan.py` |
| Keep-out, pin edges, macro orientation, layers | as planned | floorplan check passes on the routed database | run W |
| Scan | eight chains, balanced within 2% | 8 chains of 882 to 883 flops, one through a lockup latch, no synchronizer first stage before the latch or at a chain's end; the shift simulation passes every chain on the routed netlist | run W |
| Bit slices | no sliced register more than two rows from its site | 3,067 registers, largest distance 0.00 um | run W, last ECO |
| Tie cells of SRAM pins | beside their pins | 1,648, the farthest 39.36 um from its pin (check fails beyond the halo and 20 um) | run W, placement |
| Bench on RTL | all runs pass | 15 of 15 items | run W's release run |
| Coverage | 90% lines and branches | the release run's coverage group passes (99.34% lines, 99.30% branches with `make mutants` on the same RTL) | run W |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 pass; control 13 of 20, the same seven survivors after three rounds of better tests (`runs/mutants.rst`); `make gates` catches one more outside the sign-off count | run W's release run |
| No control output unknown after reset | four-state simulation | passes (`make xcheck`) | run W |
| Structure, crossings, equivalence, gate-level bench, power grid, macros | pass | all pass | run W's release run |
| Detailed route | no violation | none after the first pass, after its antenna round and after each repair; sign-off's routing check passes | run W |
| Antennas | clean | clean | run W |
| Electrical | Liberty and SDC limits | no slew, capacitance or fanout miss (sign-off's electrical group, 19 of 19) | run W |
| Static IR drop | 3% per rail | VSS 0.53% (6.35 mV), VDD 0.42% (5.07 mV) | run W |
| LVS | clean | clean (the kit's SRAMs as black boxes) | run W |
| DRC | clean | clean (the kit's SRAMs as black boxes; density and the kit's extra rules not run) | run W |
| Power, typical, bench workload | reported | 89.52 mW | run W |

Run W's stages ran in its `make signoff`, stopped once after the last repair and started again at
f5b4ab6. The sign-off runs were started by hand in the same clone once the GDS stood, while that make
built the views (their check passes) and ran the routed checks; the make's own sign-off run was
stopped before it began, as the release run covers it (`runs/closure_W.rst`, with the worst
endpoints). Run V's figures are in `runs/closure_V.rst`, release 1.1's (run T, 6cc3f72) in
`runs/closure_T.rst` and `runs/paths_T.rst`, release 1.0's (run Q, bd8f1c7) in
`runs/closure_Q.rst` and `runs/paths_Q.rst`; older figures name their own run and commit.

## Closed and open

Closed: the specification (`doc/`, with the clock-tree plan, its skew target and the clock gating
rule), the reference model and its tests, the RTL at full size, the top-level bench (bit-exact on
all eleven runs), the unit benches, the lane comparison against the released lane and the
exhaustive saturation check (`make unit-lane`), the four-state reset check, the clock gating check,
constraints for `func` and `shift`, the crossings listed for sign-off, the flow from synthesis to
GDS on the frozen outline with its floorplan, scan, slice, tie-cell, power-grid and clock checks, a
flow whose corners read as sign-off's do, and the hand-off views (`make views`,
`doc/integration.rst`). Run W's views were built from its last ECO and their check passes
(insertion delay of `core_clk` 2.591 to 3.058 ns at slow); the integration notes' other tables
still give run T's figures. Closed in run W's release run: setup at slow and every other timing
group, electrical, crossings, routing, DRC, LVS, antennas, clocks, IR drop, equivalence, the
comparison with the RTL and the gate-level bench. Run W routes at 54.5% of the core with no
overflow and no router violation. The endpoints that each timing exception reaches are listed in
the integration notes and checked by `make signoff` (`flow/scripts/report_exceptions.tcl`, passing
on run W).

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
- Clock tree: the project's clock report on run W gives a `core_clk` spread of 0.392 ns at slow
  against the specification's 0.30 ns, which counts the later clock that the last repair gives 42
  registers on purpose (0.154 ns on the tree stage's estimate before it), and two leaf-buffer inputs
  of the ungated tree at 329.5 and 320.5 ps against 210 ps once routed (run V: 0.663 ns and 16 pins).
  Sign-off's own clock check passes.
- Setup at slow passes by 2 ps in run W: the margin rests on the useful skew of 42 registers and
  the last ECO's resizing, and the routed repair alone leaves lane 1's second stage at -0.232 ns.
- Floorplan (design review cases F1 and F3): 173 nets cross input B and 340 the survivor column in
  run W's placement (as in run V), and the farthest SRAM tie cell stands 39.36 um from its pin
  against 40 um. Sharing a tie among neighbouring pins is the fix to try.
- Releases 1.0 (bd8f1c7, run Q) and 1.1 (6cc3f72, run T) are declared and neither is signed off.
  Run W is not declared a release: its `--release` verdict fails on the control mutants alone.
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
side by side, each with its log in `build/checks/`. A trial on a clean clone of a597a41 with an
empty HOME passed all twelve checks in 1,279 s (21 min 19 s) on an otherwise idle machine (e5e98d6:
1,659 s while run W's last repair shared the machine at 12 threads); global placement, with its
tie-cell check, is most of it.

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
