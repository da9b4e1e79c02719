# Silverbell-EQ

Silverbell-EQ is the EGPRS2-A uplink equalizer of a GSM/EDGE base-station baseband ASIC: a
two-branch 16QAM/32QAM burst equalizer with channel and spatial-noise estimation and a 16-state
reduced-state sequence estimator, hardened as one flat block on IHP SG13G2 with a 133 MHz core
clock, eight 256-word SRAMs and an AHB-Lite configuration port. Decisions are bit-exact with the
Python reference model in `model/`.

![Routed block](runs/route.png)

The picture is the routed design of run P (`runs/closure_P.rst`), after its routed repair, on the frozen
outline: the input pair on the west edge with its 240 um channel, the survivor SRAM column on the
east edge under the north-east keep-out, lanes, state bank, estimator and front end between them,
and TopMetal1 supply straps across the whole block.

**The block is not signed off, and release 1.0 has not been made.** Run P rebuilt the retimed RTL
from synthesis on the frozen outline with `make signoff` in a clean clone (started on daaae11, with
the stages after global placement on 346aa9f and the routed repair on 9458dd0), and a whole
`signoff run --record` on its routed repair was started on 5abfa63 (figures in `runs/signoff.csv`):
verdict SIGNOFF OPEN: 26 groups pass, and slack, electrical and mutants are open. Setup at the slow corner misses by 0.335 ns on 6 endpoints in the lanes' first
stage, 2 SRAM address pins miss their slew limit, and the control-logic mutants stay at 13 of 20;
each stands in `signoff/pending` with its figure and cause. Everything else that sign-off judges
passes, routing, DRC and LVS among it. `signoff run --release` on the same result, started at the same time on 5abfa63: SIGNOFF FAIL, on the three open groups and on `record`, which compared its figures with the recorded ones of run N, since the run that records run P's had not ended.

## Targets against results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 7.5 ns, setup met | -0.335 ns, 6 endpoints, -1.01 ns in all, lane 0's tap registers into lane 1's first stage (run N: -1.352 ns, 199 endpoints). Stage by stage on the flow's estimates: -0.06 ns placed, -0.07 ns after the tree, -0.18 ns after repair on the global routes, -0.057 ns after the routed repair | run P, whole sign-off run on 5abfa63; stages in `runs/closure_P.rst` |
| Core clock, typical corner | setup met | met, 1.587 ns | run P |
| Recovery, slow corner | met | met, 1.180 ns | run P |
| Hold, every corner, both modes | met | met; worst 0.046 ns (shift, fast) | run P |
| Clock trees | slew at most 150 ps at typical at the clock pins; spread of `core_clk` at its registers at most 0.30 ns at slow | sign-off's clock check passes; the project's clock report fails: spread 0.732 ns at slow (0.478 typical, 0.348 fast), mean insertion 2.553 ns at slow, and 6 tree pins (buffer inputs) over 210 ps at slow, worst 261.6 ps (`runs/closure_P.rst`) | run P, clock report on the routed repair's SPEF |
| Sustained burst interval | at most 3,205 core cycles | 2,517 (`FIGURE burst_cycles`) | run P's sign-off run |
| Cycles per trellis step, `LANES` = 2 | at most 16 | 16 (`FIGURE symbol_cycles`) | same |
| Estimator latency | within 650 cycles | 396 cycles (unit bench) | e33e02a |
| Cells | about 32,000 (estimate) | 86,043 logic cells and 5,192 buffers and ties after synthesis of the retimed RTL; `LANES` = 2 is the nearest | run P |
| Outline 1.3:1 at 53% | frozen at RTL freeze | die 2,309.76 x 1,776.60 um; 54% of the core filled by routed cells and macros | run P, `check_floorplan.py` |
| Keep-out, pin edges, macro orientation, layers | as planned | floorplan check passes on the routed database | run P |
| Scan | eight chains, balanced within 2% | 8 chains of 860 to 861 flops (0.12%), chain 7 through a lockup latch; the shift simulation passes every chain on the routed netlist | run P |
| Bit slices | no sliced register more than two rows from its site | 2,746 registers, largest distance 0.00 um | run P, routed repair |
| Tie cells of SRAM pins | beside their pins | 1,648, the farthest 37.68 um from its pin (check fails beyond the halo and 20 um) | run P, detailed placement |
| Bench on RTL | all runs pass | 15 of 15 items | run P's sign-off run |
| Coverage | 90% lines and branches | 99.34% lines, 99.30% branches | run P's sign-off run |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, control 13 of 20 (`runs/mutants.rst`); `make gates` catches one more outside the sign-off count | run P's sign-off run |
| No control output unknown after reset | four-state simulation | passes (`make xcheck`) | run P |
| Structure, crossings, equivalence, gate-level bench, power grid, macros | pass | pass | run P's sign-off run |
| Detailed route | no violation | none after the first pass, after the antenna round and after the routed repair (run N: 15 TopMetal1 shorts) | run P |
| Antennas | clean | clean (run N: 3 nets) | run P |
| Electrical | Liberty and SDC limits | 2 SRAM address pins at 0.79 ns against 0.595 ns at slow (run N: 7 slew and 2 capacitance) | run P |
| Static IR drop | 3% per rail | VDD 0.33% (4.0 mV), VSS 0.36% (4.3 mV) (run N: 0.27% and 0.51%) | run P |
| LVS | clean | clean (the kit's SRAMs as black boxes) | run P |
| DRC | clean | clean, 590 KLayout rules (the kit's SRAMs as black boxes; density and the kit's extra rules not run) | run P |
| Power, typical, bench workload | reported | 88.09 mW (clock 37.96 mW) | run P |

Every figure marked run P comes from the run described here: the flow stages on 346aa9f (routed
repair 9458dd0) and the whole sign-off run started on 5abfa63; older figures name their own run and
commit. Run P is `make signoff THREADS=12` in a clean clone of main with an empty build folder. It stopped
once on the new tie check at detailed placement (daaae11) and was started again at 346aa9f, where
the stages run again only when their inputs' content changes; the routed repair's script changed on
2266f7a, d1dd289 and 9458dd0 before it ran, and it ran on 9458dd0. `make signoff` then failed in
its views check on the stale pin table, which was generated again (5abfa63). A `make pin-table`
given the release folder by another path rebuilt its stages from the floorplan to detailed
placement at four threads before it was stopped, so the routed checks and the whole sign-off run
were started by hand on run P's routed repair, which those stages did not touch
(`runs/closure_P.rst`). Figures on placement and global-route parasitics are estimates. The worst
paths of each mode and corner are in `runs/paths_P.rst`.

## Closed and open

Closed: the specification (`doc/`, with the clock-tree plan, its skew target and the clock gating
rule), the reference model and its tests, the RTL at full size, the top-level bench (bit-exact on
all eleven runs), the unit benches, the four-state reset check, the clock gating check, constraints
for `func` and `shift`, the crossings listed for sign-off, the flow from synthesis to GDS on the
frozen outline with its floorplan, scan, slice, tie-cell, power-grid and clock checks, and the
hand-off views (`make views`, `doc/integration.rst`), built from run P's routed repair, whose check
passes. Closed by run P: routing, DRC and LVS (the TopMetal1 shorts at misplaced tie cells are gone),
hold in both modes, antennas, clock-pin slew, typical setup and recovery.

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

- Setup at slow: -0.335 ns on 6 endpoints in run P, from lane 0's tap registers through weak
  drivers (an `sg13g2_inv_1` into 0.16 pF, `sg13g2_o21ai_1` and `sg13g2_xnor2_1` stages at 0.6 to
  0.95 ns each) into lane 1's first stage, launched about 0.2 ns after its capture. Three passes
  missed it with different fixes: run M (-9.362 ns, placement), run N (-1.352 ns, unretimed lanes)
  and run P (-0.335 ns, retimed lanes, routed repair without the moves that stopped it, and a 0.40
  ns margin that it could not reach). Upsizing the slow drivers on the routed database gained 30 ps
  more and was not kept. The sign-off's slow corner reads about 0.3 ns worse than the flow's
  nominal extraction, so the repairs before routing need that margin too.
- Electrical: 2 SRAM address pins (the survivor banks' shared address bit 3) at 0.79 ns against
  their 0.595 ns limit at slow: one `sg13g2_buf_1` drives both SRAMs across 370 um, and the routed
  repair's antenna round added five diodes after its electrical repair. Run N missed the same kind
  of net (bit 5).
- Clock tree: the spread of `core_clk` at slow is 0.732 ns against the 0.30 ns target, and 6 buffer
  inputs of the tree see up to 261.6 ps at slow after routing (the project's clock report; the
  sign-off's clock check, which judges the clock pins, passes). Three attempts: the stock tree (run
  M, 0.532 ns), level balance, which this tree builder ignores (run N, 0.555 ns), and a tree with
  200 um between buffers and a slew repair after it (run P), besides two leaf-balance tries that
  widened the spread (`runs/closure_P.rst`).
- Nets across the input pair: 212 after detailed placement in run P (run N 336), where none is
  planned; the placer's fences could not hold the front end and estimator on one side
  (`runs/closure_N.rst`).
- Control-logic mutants: 13 of 20 against a bar of 14 (`runs/mutants.rst`).
- Release 1.0: its bar is a clean-checkout `make signoff` at one commit recorded in `runs/`. Run P's
  `make signoff` ran from a clean clone but was restarted at later commits, and its last steps were
  started by hand (above); `signoff run --release` on run P's result gave SIGNOFF FAIL on the open
  items and on the figures recorded before run P's.
- The trellis unit bench compares survivor words only, so a one-LSB error in a saturated residual
  can pass it (one of five planted faults did); the lane comparison and the exhaustive saturation
  check that found it are not committed.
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

It runs the model's tests, checks the generated cases and tables, the unit benches, the four-state
reset check, the clock gating rule, `signoff` on the lock, design and bench, mutants and coverage, the flow through chain
stitching with the floorplan and scan checks, and `signoff --early` on the stitched database. The
checks run side by side, each with its log in `build/checks/`. A trial on a clean clone of
f0992ed with an empty HOME passed in 14 min 52 s (39 min when the checks ran one after another, at
7c9e0ec); global placement, with its tie-cell check, is most of it.

Other targets: `make place` (through detailed placement with reports, picture and checks),
`make cts`, `make global-route`, `make route` (the router's first pass), `make eco` (timing,
electrical and antenna repair on the routed database, with its incremental route; `ECO_INPUT` names
another routed database of the build folder), `make gds`, `make views` (LEF abstract, Liberty per
corner, SPEF, netlist and SDC for the top level, with their check), `make outline` (the routed area
and the outline that follows from it), `make signoff` (GDS, the routed floorplan, slice, scan,
shift, reset and clock checks, then the whole sign-off run), `make bench`, `make mutants`,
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
