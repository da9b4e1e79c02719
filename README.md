# Silverbell-EQ

Silverbell-EQ is the EGPRS2-A uplink equalizer of a GSM/EDGE base-station baseband ASIC: a
two-branch 16QAM/32QAM burst equalizer with channel and spatial-noise estimation and a 16-state
reduced-state sequence estimator, hardened as one flat block on IHP SG13G2 with a 133 MHz core
clock, eight 256-word SRAMs and an AHB-Lite configuration port. Decisions are bit-exact with the
Python reference model in `model/`.

![Routed block](runs/route.png)

The picture is the routed design of run V (`runs/closure_V.rst`) on the frozen outline: the input
pair on the west edge with its 240 um channel and the blocked corner north of it, the survivor SRAM
column on the east edge under the north-east keep-out, lanes, state bank, estimator and front end
between them, and TopMetal1 supply straps across the whole block.

**The block is not signed off.** The newest build is run V at commit f008329, and it is not a
release. Run V is `make signoff THREADS=12` in a clean clone with an empty build folder, started at
468c3dd, with each lane's own copy of the point energies, a clock tree that splits any net over the
fanout limit, and useful skew in the last repair; the clone moved to 0059176 before the tree stage,
to 02f9ac0 before the routed repair and to f008329 for the last repair, and make reran only the
stages whose inputs had changed. Its release run (`signoff run --release` at f008329, started by hand once the GDS stood) gave SIGNOFF
FAIL: setup at slow -0.084 ns on 4 endpoints (run T -0.401 ns on 10), one pin 0.5 fF over its
capacitance limit (a register output), a synchronizer's first stage that feeds the scan lockup latch, and the
control-logic mutants (13 of 20), with 26 groups passing (`rtl` and `record` among them). Run T's clock fanout miss is
gone. Each open item stands in `signoff/pending` with its figure and cause. Releases 1.1 (6cc3f72,
run T) and 1.0 (bd8f1c7, run Q) stay buildable and neither is signed off.

## Targets against results

Figures marked run V come from the flow stages of its `make signoff`, the routed checks run by
`make -k routed-checks` in the same clone, and its sign-off release run at f008329
(`runs/closure_V.rst`). Its record run (`--record` on size, bench, placement, slack, power,
constrained, exceptions and routing, at f008329) wrote `runs/signoff.csv`. The flow reads every
corner as sign-off does (capacitance 1.12 times nominal at slow and 0.88 at fast), so its stage
figures are on sign-off's scale; figures on placement and global-route parasitics are estimates.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 7.5 ns, setup met | -0.084 ns, 4 endpoints, -0.149 ns in all, from `trellis_start` into the tap register `tap_re[6]` through an `sg13g2_buf_1` on 0.19 pF. Stages: -0.23 ns placed, -0.24 ns after the tree, -0.57 ns after repair on the global routes, -0.47 ns routed, -0.337 ns after the routed repair, -0.084 ns after the last repair with useful skew on 52 registers. Best of seven passes (run T -0.401 ns on 10 endpoints) | run V, release run at f008329 |
| Core clock, typical corner | setup met | met, 1.562 ns | run V |
| Recovery, slow corner | met | met, 1.143 ns | run V |
| Hold, every corner, both modes | met | met; worst 0.045 ns (shift, fast) | run V |
| Clock trees | slew at most 150 ps at typical at the clock pins; spread of `core_clk` at its registers at most 0.30 ns at slow | sign-off's clock check passes; the project's clock report fails: `core_clk` registers 2.185 to 2.848 ns at slow (spread 0.663 ns, run T 0.397 ns), which counts the 52 registers that the last repair delays on purpose, and 16 tree pins over 210 ps at leaf buffers of the ungated register tree (worst 299.2 ps); `fabric_clk` 0.068 ns | run V, clock report on the last repair's SPEF |
| Sustained burst interval | at most 3,205 core cycles | 2,517 (`FIGURE burst_cycles`) | run V's release run |
| Cycles per trellis step, `LANES` = 2 | at most 16 | 16 (`FIGURE symbol_cycles`) | same |
| Estimator latency | within 650 cycles | 396 cycles (unit bench) | e33e02a |
| Cells | about 32,000 (estimate) | 86,481 logic cells and 5,176 buffers and ties after synthesis (91,665 in all); `LANES` = 2 is the nearest | run V |
| Outline 1.3:1 at 53% | frozen at RTL freeze | die 2,309.76 x 1,776.60 um; 54.3% of the core filled by routed cells and macros | run V, `check_floorplan.py` |
| Keep-out, pin edges, macro orientation, layers | as planned | floorplan check passes on the routed database | run V |
| Scan | eight chains, balanced within 2% | 8 chains of 882 to 883 flops, one through a lockup latch; the shift simulation passes every chain on the routed netlist | run V |
| Bit slices | no sliced register more than two rows from its site | 3,067 registers (the point energies added), largest distance 0.00 um | run V, last repair |
| Tie cells of SRAM pins | beside their pins | 1,648, the farthest 39.36 um from its pin (check fails beyond the halo and 20 um) | run V, placement |
| Bench on RTL | all runs pass | 15 of 15 items | run V's release run |
| Coverage | 90% lines and branches | 99.34% lines, 99.30% branches (`make mutants` on the same RTL); the release run's coverage group passes | run V |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 (`make mutants` on the same RTL; the release run passes this item), control 13 of 20 after three rounds of better tests, the same seven survivors (`runs/mutants.rst`); `make gates` catches one more outside the sign-off count | run V's release run |
| No control output unknown after reset | four-state simulation | passes (`make xcheck`) | run V |
| Structure, crossings, equivalence, gate-level bench, power grid, macros | pass | all pass except crossings: the synchronizer `u_status_link.u_receiver.u_request_sync` has its first stage feeding the scan lockup latch | run V's release run |
| Detailed route | no violation | none after the first pass, after its antenna round and after each repair; sign-off's routing check passes | run V |
| Antennas | clean | clean | run V |
| Electrical | Liberty and SDC limits | 1 pin over its capacitance limit at slow: `u_front_end.length[6]` drives 300.5 fF against 300 fF, in func and shift; no fanout miss (run T: `clkbuf_0_fabric_clk` at 11) | run V |
| Static IR drop | 3% per rail | VSS 0.58% (6.98 mV), VDD 0.29% (3.47 mV) | run V |
| LVS | clean | clean (the kit's SRAMs as black boxes) | run V |
| DRC | clean | clean (the kit's SRAMs as black boxes; density and the kit's extra rules not run) | run V |
| Power, typical, bench workload | reported | 88.00 mW | run V |

Run V's stages ran in its `make signoff`. The two sign-off runs were started by hand in the same
clone once the GDS stood, while that make built the views; the make then stopped at the views check
on the committed pin table, which still showed run T's pins, and the views check (with the table
regenerated) and the routed checks were run by hand (`runs/closure_V.rst`, with the worst endpoints
and path). Release 1.1's figures (run T, 6cc3f72) are in `runs/closure_T.rst` and `runs/paths_T.rst`,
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
`doc/integration.rst`). Run V's views were built from its last repair and their check passes with
the pin table regenerated from its abstract; the integration notes still give run T's insertion
delays, IR drop and exception endpoints. Closed in run V's release run: routing, DRC, LVS, hold in
both modes, antennas, clock-pin slew, clock fanout, typical setup, recovery, IR drop, equivalence,
the comparison with the RTL, the gate-level bench and `record`. Run V routes at 54.3% of the core with no overflow and no router
violation. The endpoints that each timing exception reaches are listed in the integration notes and
checked by `make signoff` (`flow/scripts/report_exceptions.tcl`, passing on run V).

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

- Setup at slow: -0.084 ns on 4 endpoints in run V (run T -0.401 ns on 10, run P -0.335 ns on 6).
  Seven passes missed it: run M (-9.362 ns, placement), run N (-1.352 ns), run P, run Q (-0.744
  ns), run S (-3.322 ns on its first detailed route), run T and run V. Run T's worst path, lane 0's
  energy selection placed beside the one shared copy of the point energies in lane 1's rows, is gone
  now that each lane has its own copy (design review case T1). Run V's routed repair still left the
  lanes' second stage at -0.337 ns, and the last repair's useful skew on 52 registers took it to
  -0.084 ns. The endpoint left, `tap_re[6]`, is reached from `trellis_start` through the tap bank's
  load enable tree and an `sg13g2_buf_1` on 0.19 pF, and the hold of its data input allowed two of
  the three skew buffers that it needed (`runs/closure_V.rst`).
- Electrical: `u_front_end.length[6]` drives 300.5 fF against 300 fF at slow in run V. The last
  repair read no miss on the routed repair's extraction, and the pin rose after its incremental
  route.
- Crossings: in run V the scan chain through the lockup latch leaves the synchronizer
  `u_status_link.u_receiver.u_request_sync` at its first stage, so that stage feeds a second cell.
  The chain stitch keeps first stages off a chain's end but not off the cell before the lockup
  latch. The fix is in `flow/scripts/scan_stitch.tcl` and needs a run from chain stitching.
- Clock tree: the project's clock report on run V gives a `core_clk` spread of 0.663 ns at slow
  against the specification's 0.30 ns, most of it the later clock that the last repair gives 52
  registers on purpose (0.176 ns on run V's placement parasitics before it), and 16 leaf-buffer
  inputs of the ungated register tree at up to 299.2 ps against 210 ps once routed. `fabric_clk`
  spreads over 0.068 ns.
- Floorplan (design review cases F1 and F3): 173 nets cross input B and 340 the survivor column in
  run V's placement, and the farthest SRAM tie cell stands 39.36 um from its pin against 40 um.
  Sharing a tie among neighbouring pins is the fix to try.
- Control-logic mutants: 13 of 20 against a bar of 14 after three rounds of better tests; port
  traces show none of the seven survivors at any output. The sign-off's equivalence proofs stop at a
  CPU limit of 20 s that `patience` does not raise, and by hand at 900 to 1,800 s they decided none
  of the survivors (`runs/mutants.rst`). The bench is locked for the timing release.
- Releases 1.0 (bd8f1c7, run Q) and 1.1 (6cc3f72, run T) are declared and neither is signed off.
  Run V is not declared a release: its `--release` verdict is SIGNOFF FAIL on setup, electrical,
  crossings and mutants.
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
side by side, each with its log in `build/checks/`. A trial on a clean clone of c02b65e with an
empty HOME passed all twelve checks in 1,185 s (19 min 45 s) while run V's sign-off run shared the machine; global
placement, with its tie-cell check, is most of it.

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
