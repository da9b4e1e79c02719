# Silverbell-EQ

Silverbell-EQ is the EGPRS2-A uplink equalizer of a GSM/EDGE base-station baseband ASIC: a
two-branch 16QAM/32QAM burst equalizer with channel and spatial-noise estimation and a 16-state
reduced-state sequence estimator, hardened as one flat block on IHP SG13G2 with a 133 MHz core
clock, eight 256-word SRAMs and an AHB-Lite configuration port. Decisions are bit-exact with the
Python reference model in `model/`.

![Routed block](runs/route.png)

The picture is the routed design of run T (`runs/closure_T.rst`), release 1.1, on the frozen
outline: the input pair on the west edge with its 240 um channel and the blocked corner north of it,
the survivor SRAM column on the east edge under the north-east keep-out, lanes, state bank,
estimator and front end between them, and TopMetal1 supply straps across the whole block.

**The block is not signed off. Release 1.1 is run T at commit 6cc3f72, and it is not signed off.**
Run T is `make signoff THREADS=12` in a clean clone with an empty build folder, started at c69bc99;
the clone moved to 4816a58 before the routed repair (the only change to the flow between them), and
to 35bda91 after the views check had stopped on the old pin table, and make reran only the stages
whose inputs had changed. Its release run (`signoff run --release` at 6cc3f72) gave SIGNOFF FAIL
on setup at slow (-0.401 ns on 10 endpoints), one clock buffer over the fanout limit
(`clkbuf_0_fabric_clk`, 11 loads against 8) and the control-logic mutants (13 of 20), with 27
groups passing. Routing, DRC, LVS, antennas, hold, IR drop, the clocks, typical setup, recovery and
`record` pass, and release 1.0's slew miss is gone. The project's clock report fails: `core_clk` spreads over 0.397 ns at slow against
0.30 ns (run Q 0.835 ns). Each open item stands in `signoff/pending` with its figure and cause.
Release 1.0 (bd8f1c7, run Q) stays buildable and is not signed off either.

## Targets against results

Figures marked run T come from release 1.1: the flow stages and routed checks of its `make signoff`
and the sign-off run with `--release` at 6cc3f72 (`runs/closure_T.rst`). Its record run
(`--record` on size, bench, placement, slack, power, constrained, exceptions and routing, at
35bda91) wrote `runs/signoff.csv`. The flow reads every corner as sign-off does (capacitance 1.12
times nominal at slow and 0.88 at fast), so its stage figures are on sign-off's scale; figures on
placement and global-route parasitics are estimates.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 7.5 ns, setup met | -0.401 ns, 10 endpoints, -0.559 ns in all, from a lane's fourth stage into `stage5_saturated` through an `sg13g2_nor3_2` on a long wire. Stages: -0.09 ns placed, +0.14 ns after the tree, -0.26 ns after repair on the global routes, -0.48 ns routed, -0.685 ns after the routed repair, -0.401 ns after the last electrical repair. Best of six passes: -0.335 ns on 6 endpoints (run P, on nominal repairs) | run T, release run at 6cc3f72 |
| Core clock, typical corner | setup met | met, 1.601 ns | run T |
| Recovery, slow corner | met | met, 0.934 ns | run T |
| Hold, every corner, both modes | met | met; worst 0.073 ns (shift, fast) | run T |
| Clock trees | slew at most 150 ps at typical at the clock pins; spread of `core_clk` at its registers at most 0.30 ns at slow | sign-off's clock check passes (worst clock-pin slew 40.4 ps at typical); the project's clock report fails: `core_clk` registers 2.133 to 2.529 ns at slow (spread 0.397 ns, run Q 0.835 ns), 36 tree pins over 210 ps at the traceback and trellis leaf buffers (worst 400.9 ps), and three antenna diodes on a `core_clk` leaf net; `fabric_clk` 0.033 ns | run T, clock report on the last electrical repair's SPEF |
| Sustained burst interval | at most 3,205 core cycles | 2,517 (`FIGURE burst_cycles`) | run T's release run |
| Cycles per trellis step, `LANES` = 2 | at most 16 | 16 (`FIGURE symbol_cycles`) | same |
| Estimator latency | within 650 cycles | 396 cycles (unit bench) | e33e02a |
| Cells | about 32,000 (estimate) | 86,043 logic cells and 5,192 buffers and ties after synthesis; `LANES` = 2 is the nearest | run T |
| Outline 1.3:1 at 53% | frozen at RTL freeze | die 2,309.76 x 1,776.60 um; 54.0% of the core filled by routed cells and macros | run T, `check_floorplan.py` |
| Keep-out, pin edges, macro orientation, layers | as planned | floorplan check passes on the routed database | run T |
| Scan | eight chains, balanced within 2% | 8 chains of 860 to 861 flops (0.12%), chain 7 through a lockup latch; the shift simulation passes every chain on the routed netlist | run T |
| Bit slices | no sliced register more than two rows from its site | 2,746 registers, largest distance 0.00 um | run T, last electrical repair |
| Tie cells of SRAM pins | beside their pins | 1,648, the farthest 35.70 um from its pin (check fails beyond the halo and 20 um) | run T, placement |
| Bench on RTL | all runs pass | 15 of 15 items | run T's release run |
| Coverage | 90% lines and branches | 99.34% lines, 99.30% branches | run T's release run |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, control 13 of 20 after three rounds of better tests (`runs/mutants.rst`); `make gates` catches one more outside the sign-off count | run T's release run |
| No control output unknown after reset | four-state simulation | passes (`make xcheck`) | run T |
| Structure, crossings, equivalence, gate-level bench, power grid, macros | pass | pass | run T's release run |
| Detailed route | no violation | none after the first pass, after each antenna round and after each routed repair; sign-off's routing check passes | run T |
| Antennas | clean | clean | run T |
| Electrical | Liberty and SDC limits | 1 clock buffer over the fanout limit of 8: `clkbuf_0_fabric_clk` drives 11, in every mode and corner; no slew or capacitance miss (run Q: `A_REN` at 0.617 ns) | run T |
| Static IR drop | 3% per rail | VSS 1.21% (14.5 mV), VDD 0.26% (3.07 mV) | run T |
| LVS | clean | clean (the kit's SRAMs as black boxes) | run T |
| DRC | clean | clean (the kit's SRAMs as black boxes; density and the kit's extra rules not run) | run T |
| Power, typical, bench workload | reported | 86.85 mW (clock 36.20 mW) | run T |

Run T is `make signoff THREADS=12` in a clean clone with an empty build folder; its stages, the
views and their check, and the routed checks ran in that make, and the sign-off runs were started by
hand in the same clone (`runs/closure_T.rst`). The worst setup and hold paths of run T's release run are in `runs/paths_T.rst`. Release 1.0's figures (run Q, bd8f1c7) are in
`runs/closure_Q.rst` and its worst paths in `runs/paths_Q.rst`; older figures name their own run and
commit.

## Closed and open

Closed: the specification (`doc/`, with the clock-tree plan, its skew target and the clock gating
rule), the reference model and its tests, the RTL at full size, the top-level bench (bit-exact on
all eleven runs), the unit benches, the lane comparison against the released lane and the
exhaustive saturation check (`make unit-lane`), the four-state reset check, the clock gating check,
constraints for `func` and `shift`, the crossings listed for sign-off, the flow from synthesis to
GDS on the frozen outline with its floorplan, scan, slice, tie-cell, power-grid and clock checks, a
flow whose corners read as sign-off's do, and the hand-off views (`make views`,
`doc/integration.rst`), built from run T's last electrical repair, whose check passes. Closed in
run T's release run: routing, DRC, LVS, hold in both modes, antennas, clock-pin slew, typical setup,
recovery, IR drop, and every slew and capacitance limit (release 1.0 missed one). With only the
corner north of the input pair blocked, run T routes at 54.0% of the core with no overflow and no
router violation. The endpoints that each timing exception reaches are listed in the integration
notes and checked by `make signoff` (`flow/scripts/report_exceptions.tcl`).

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

- Setup at slow: -0.401 ns on 10 endpoints in run T, release 1.1 (best: run P, -0.335 ns on 6
  endpoints). Six passes missed it: run M (-9.362 ns, placement), run N (-1.352 ns, unretimed
  lanes), run P (-0.335 ns), run Q (-0.744 ns), run S (-3.322 ns on its first detailed route) and
  run T (-0.401 ns). Run T's worst path is a single-drive gate (`sg13g2_nor3_2`, 0.15 pF at 1.50 ns
  slew) between a lane's fourth and fifth stages; sizing on the extraction gained 6 ps. Its global
  route repair stalled at -0.38 ns on the lanes' second stage. A move of part of the combine into the
  third stage (run U, scratch, not on main) took the second stage out of the worst placed paths but
  left the worst slack at -0.10 ns, cut the third stage's margin from about 1.1 to 0.14 ns, and
  failed the tie-cell check at global placement, so the next pass works on the routed wires
  instead: bounding single-drive nets before routing and slicing the second stage's rows by bit
  (`runs/closure_T.rst`).
- Electrical: `clkbuf_0_fabric_clk` drives 11 loads against the fanout limit of 8 in run T. The tree
  builder left nine registers on the `fabric_clk` root net, the arrival balance padded each, and the
  last electrical repair counts slew and capacitance only. The fix belongs in the clock tree stage.
- Clock tree: run T's `core_clk` spread is 0.397 ns at slow against the 0.30 ns target (run Q 0.835
  ns, 0.159 ns on run T's placement parasitics). The late registers hang on traceback and trellis
  leaf buffers whose input nets span 570 to 730 um under one `sg13g2_buf_16` and slew at up to 401
  ps once routed; the detailed route's antenna repair also put three diodes on a `core_clk` leaf net,
  which the project's clock report does not admit. `fabric_clk` spreads over 0.033 ns.
- Floorplan (design review cases F1 and F3): 185 nets cross input B and 360 the survivor column in run
  T's placement, and the farthest SRAM tie cell stands 35.70 um from its pin against 40 um; run U's
  netlist placed one at 41.49 um. Sharing a tie among neighbouring pins is the fix to try.
- Control-logic mutants: 13 of 20 against a bar of 14 after three rounds of better tests; port
  traces show none of the seven survivors at any output. The sign-off's equivalence proofs stop at a
  CPU limit of 20 s that `patience` does not raise, and by hand at 900 to 1,800 s they decided none
  of the survivors (`runs/mutants.rst`). The bench is locked for the timing release.
- Releases 1.0 (bd8f1c7, run Q) and 1.1 (6cc3f72, run T) are declared and neither is signed off:
  release 1.1's `--release` verdict is SIGNOFF FAIL on setup, electrical and mutants, with
  `record` passing.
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
side by side, each with its log in `build/checks/`. A trial on a clean clone of 12418a9 with an
empty HOME passed all twelve checks in 1,011 s (16 min 51 s) while other runs shared the machine
(2436693, eleven checks: 822 s); global placement, with its tie-cell check, is most of it.

Other targets: `make place` (through detailed placement with reports, picture and checks),
`make cts`, `make global-route`, `make route` (the router's first pass), `make eco` (timing,
electrical and antenna repair on the routed database, with its incremental route; `ECO_INPUT` names
another routed database of the build folder), `make electrical` (the last electrical repair, on the
routed repair's extraction), `make gds`, `make views` (LEF abstract, Liberty per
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
