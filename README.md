# Silverbell-EQ

Silverbell-EQ is the EGPRS2-A uplink equalizer of a GSM/EDGE base-station baseband ASIC: a
two-branch 16QAM/32QAM burst equalizer with channel and spatial-noise estimation and a 16-state
reduced-state sequence estimator, hardened as one flat block on IHP SG13G2 with a 133 MHz core
clock, eight 256-word SRAMs and an AHB-Lite configuration port. Decisions are bit-exact with the
Python reference model in `model/`.

![Routed block](runs/route.png)

The picture is the routed design of run Z3 (`runs/closure_Z.rst`), release 1.1, on the frozen
outline: the input pair on the west edge with its 240 um channel and the blocked corner north of it,
the survivor SRAM column on the east edge under the north-east keep-out, lanes, state bank,
estimator and front end between them, and TopMetal1 supply straps across the whole block.

**Release 1.1 is commit 89d1648 (run Z3), and it is not signed off.** Its sign-off release run gave
SIGNOFF FAIL with 29 groups passing and one failing: the control-logic mutants (13 of 20 against a
bar of 14, the same seven survivors; the bench is locked for this release). The project's clock
report fails at all three corners on the spread of `core_clk` at its registers (0.396 ns at slow
against 0.30 ns), which the registers that the last repair delays on purpose set. Every tree pin is
within its slew limit at every corner. Every other sign-off group and project check passes. Run Z3
is run W's routed database after its last ECO (run W: `make signoff THREADS=12` at e5e98d6 to
f5b4ab6) with the clock routing stage and everything after it built by `make signoff THREADS=12
SIGNOFF_FLAGS=--release` at 89d1648. Run X, a clean checkout of 8f8960b with an empty build folder,
rebuilt run W's stages to the same figures and the same routed extraction up to its routed repair.
This replaces the declaration of release 1.1 at 4ad204e (run Y), whose clock report, run at typical
and fast only afterwards, also failed on one tree pin's slew there (150.4 ps against 150 ps, 126.5
ps against 115 ps). Release 1.0 (bd8f1c7, run Q) stays buildable, and neither is signed off.

## Targets against results

Figures marked run Z3 come from the flow stages of run W and run Z3 (`runs/closure_W.rst`,
`runs/closure_Z.rst`), the routed checks of run Z3's `make signoff` and its sign-off release run at
89d1648. `runs/signoff.csv` is run W's record run (f5b4ab6); the release run's record group passes
against it, so it was not recorded again. The flow reads every corner as sign-off does (capacitance
1.12 times nominal at slow and 0.88 at fast), so its stage figures are on sign-off's scale; figures
on placement and global-route parasitics are estimates.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 7.5 ns, setup met | met, 0.00574 ns. Stages: -0.23 ns placed, -0.28 ns after the tree, -0.59 ns after repair on the global routes, -0.37 ns routed, -0.232 ns after the routed repair, -0.385 ns after the last repair, 0.002 ns after the last ECO, 0.006 ns after the clock routing stage. Earlier passes: run T -0.401 ns, run V -0.084 ns, run Y 0.00216 ns | run Z3, release run at 89d1648 |
| Core clock, typical corner | setup met | met, 1.561 ns | run Z3 |
| Recovery, slow corner | met | met | run Z3 |
| Hold, every corner, both modes | met | met; worst 0.0362 ns (func, fast; run Y 0.0288 ns, run W 0.065 ns), from an input-buffer register whose clock the clock routing stage made earlier to a scan data pin of the estimator | run Z3 |
| Clock trees | slew at every tree pin at most 150 ps at typical (210 ps at slow, 115 ps at fast); spread of `core_clk` at its registers at most 0.30 ns at slow (0.19 ns at typical, 0.13 ns at fast) | sign-off's clock check passes. The project's clock report fails on the spread at all three corners: `core_clk` registers over 0.396, 0.249 and 0.174 ns (run Y 0.391, 0.251, 0.180 ns), whose latest are the 42 registers that the last repair delays on purpose; without them 0.283, 0.166 and 0.135 ns. Every tree pin within its limit: worst 174.7, 135.0 and 114.2 ps (run Y 185.6 ps at slow but 150.4 and 126.5 ps, over the limit, at typical and fast); `fabric_clk` 0.079 ns at slow | run Z3, clock report on its own extraction |
| Sustained burst interval | at most 3,205 core cycles | 2,517 (`FIGURE burst_cycles`) | run Z3's release run |
| Cycles per trellis step, `LANES` = 2 | at most 16 | 16 (`FIGURE symbol_cycles`) | same |
| Estimator latency | within 650 cycles | 396 cycles (unit bench) | e33e02a |
| Cells | about 32,000 (estimate) | 86,481 logic cells and 5,176 buffers and ties after synthesis (91,665 in all); `LANES` = 2 is the nearest | run V's synthesis (468c3dd), reused by run W and rebuilt the same by run X (8f8960b) |
| Outline 1.3:1 at 53% | frozen at RTL freeze | die 2,309.76 x 1,776.60 um; 54.5% of the core filled by routed cells and macros | run Z3, `check_floorplan.py` |
| Keep-out, pin edges, macro orientation, layers | as planned | floorplan check passes on the routed database | run Z3 |
| Scan | eight chains, balanced within 2% | 8 chains of 882 to 883 flops, one through a lockup latch, no synchronizer first stage before the latch or at a chain's end; the shift simulation passes every chain on the routed netlist | run Z3 |
| Bit slices | no sliced register more than two rows from its site | 3,067 registers, largest distance 0.00 um | run Z3, routed database |
| Tie cells of SRAM pins | beside their pins | 1,648, the farthest 39.36 um from its pin (check fails beyond the halo and 20 um) | run W, placement (e5e98d6) |
| Bench on RTL | all runs pass | 15 of 15 items | run Z3's release run |
| Coverage | 90% lines and branches | the release run's coverage group passes (99.34% lines, 99.30% branches with `make mutants` on the same RTL) | run Z3 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 pass; control 13 of 20, the same seven survivors after three rounds of better tests (`runs/mutants.rst`); `make gates` catches one more outside the sign-off count | run Z3's release run |
| No control output unknown after reset | four-state simulation | passes (`make xcheck`) | run Z3 |
| Structure, crossings, equivalence, gate-level bench, power grid, macros | pass | all pass | run Z3's release run |
| Detailed route | no violation | none after each routing stage and antenna round; sign-off's routing check passes | run Z3 |
| Antennas | clean | sign-off's antenna group passes. A stricter copy of the kit's antenna deck, which credits no diode that only a higher metal joins, flags six gates at cumulative ratios of 200.7 to 240.2 against 200 (five inside the survivor SRAMs' own layout, one standard cell beside input B), the same on runs W, Y and Z3 | run Z3 |
| Electrical | Liberty and SDC limits | no slew, capacitance or fanout miss (sign-off's electrical group, 19 of 19) | run Z3 |
| Static IR drop | 3% per rail | VSS 0.53% (6.35 mV), VDD 0.42% (5.07 mV) | run Z3 |
| LVS | clean | clean (the kit's SRAMs as black boxes) | run Z3 |
| DRC | clean | clean (the kit's SRAMs as black boxes; density and the kit's extra rules not run) | run Z3 |
| Power, typical, bench workload | reported | 89.32 mW | run Z3 |

Run W's stages ran in its `make signoff` at e5e98d6 and f5b4ab6 (`runs/closure_W.rst`). Run Z3's
build folder was a copy of run Z2's, itself a copy of run Y's and so of run W's, and its `make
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
`doc/integration.rst`, whose tables give release 1.1's figures). Run Z3's views check passes
(insertion delay of `core_clk` 2.581 to 2.987 ns at slow). Closed in run Z3's release run: setup at
slow and every other timing group, electrical, crossings, routing, DRC, LVS, antennas, clocks, IR
drop, equivalence, the comparison with the RTL and the gate-level bench. Run Z3 routes at 54.5% of
the core with no overflow and no router violation, and every clock tree pin is within its slew
limit at slow, typical and fast. The endpoints that each timing exception reaches are listed in the
integration notes and checked by `make signoff` (`flow/scripts/report_exceptions.tcl`, passing on
run Z3 with the same endpoints as run Y).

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
  of the survivors (`runs/mutants.rst`). The bench is locked for the timing release. First row of
  `signoff/pending`.
- Clock tree spread, the second row of `signoff/pending`: the project's clock report on run Z3 gives
  a `core_clk` spread of 0.396, 0.249 and 0.174 ns at slow, typical and fast against the
  specification's 0.30, 0.19 and 0.13 ns. The latest registers are the 42 that the last repair
  delays on purpose, seven of them by three buffers (0.33 ns at slow, 0.13 ns at fast), which their
  setup needs (0.06 to 0.11 ns of slack left after the delay). Without them the tree spreads over
  0.283, 0.166 and 0.135 ns. Runs Q to Z3 brought the slow figure from 0.835 ns through 0.663 ns
  (run V) to 0.39 ns. Sign-off's own clock check passes.
- Setup at slow passes by 6 ps in run Z3: the margin rests on the useful skew of 42 registers and
  the last ECO's resizing, and the routed repair alone leaves lane 1's second stage at -0.232 ns.
- Hold passes by 0.0362 ns (func, fast) in run Z3, against 0.065 ns in run W: the clock routing
  stage made part of the ungated tree faster, and no hold repair follows it.
- The fast corner's worst clock tree pin is at 114.2 ps against its limit of 115 ps, a load of a
  net that drives eight trellis buffers over 650 um from the middle of their row.
- Antennas beyond sign-off: a stricter copy of the kit's antenna deck, which credits no diode that
  only a higher metal joins, flags six gates at cumulative ratios of 200.7 to 240.2 against 200 on
  runs W, Y and Z3 alike (the same 38 reported pieces at the same places), five of them inside the
  survivor SRAMs' own layout (`runs/closure_Y.rst`, `runs/closure_Z.rst`). Sign-off's antenna group passes, and no net was changed for this deck.
- Floorplan (design review cases F1 and F3): 173 nets cross input B and 340 the survivor column in
  run W's placement (as in run V, and runs Y and Z3 share it), and the farthest SRAM tie cell stands
  39.36 um from its pin against 40 um. Sharing a tie among neighbouring pins is the fix to try.
- Release 1.1 (89d1648, run Z3) and release 1.0 (bd8f1c7, run Q) are declared and neither is signed
  off. Release 1.1's sign-off release run fails on the control mutants alone.
- Release 1.1 was not built by one `make signoff` from a clean checkout at one commit: run Z3's
  stages up to the last ECO are run W's (e5e98d6 to f5b4ab6), reused through copied build folders
  whose stamps follow the content of each stage's inputs, and run X rebuilt them from a clean
  checkout of 8f8960b to the same extraction up to its routed repair, where it was stopped.
- The architecture asks that every input be read. `ahb_hwdata[31:8]` and `ahb_htrans[0]` are not,
  because no register has a field above bit 7 and a zero-wait-state slave treats SEQ like NONSEQ;
  they are listed with that reason for the structure check.
- CI takes about 21 minutes (1,284 s on a clean clone of a05cf7e) against the aim of 20; global
  placement and its tie-cell check are most of it.
- The Liberty models carry no derate; the top level applies its own (`doc/integration.rst`).
- The block is 2.9 times the cell estimate, 2.7 in logic cells (`runs/synthesis_size.rst`).

## Use

Tools: the machine's `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD,
Verilator, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs:

    make ci

It runs the model's tests, checks the generated cases and tables, the unit benches (the lane
comparison and the saturation check among them), the four-state reset check, the clock gating rule,
`signoff` on the lock, design and bench, mutants and coverage, the flow through chain stitching
with the floorplan and scan checks, and `signoff --early` on the stitched database. The checks run
side by side, each with its log in `build/checks/`. A trial on a clean clone of a05cf7e (the commits
after it change documents only) with an empty HOME passed all twelve checks in 1,284 s (21 min
24 s), with a single-threaded KLayout job beside it for its first seven minutes; global placement,
with its tie-cell check, is most of it, and the aim of 20 minutes is not met.

Other targets: `make place` (through detailed placement with reports, picture and checks),
`make cts`, `make global-route`, `make route` (the router's first pass), `make eco` (timing,
electrical and antenna repair on the routed database, with its incremental route; `ECO_INPUT` names
another routed database of the build folder), `make electrical` (the last repair, on the
routed repair's extraction), `make upsize` (the last ECO, on the last repair's extraction), `make clock-route` (the clock tree nets
that detour round the SRAMs or slew near the limit, routed again on Metal5 and TopMetal1), `make gds`, `make views` (LEF abstract, Liberty per
corner, SPEF, netlist and SDC for the top level, with their check), `make outline` (the routed area
and the outline that follows from it), `make signoff` (GDS, the routed floorplan, slice, scan,
shift, exception, reset and clock checks (`make clock-report` for the three corners), then the whole sign-off run; `SIGNOFF_FLAGS=--release` makes it a release run), `make bench`, `make mutants`,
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
