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

**The block is not signed off, and release 1.0 has not been made.** Run N rebuilt the frozen RTL
from synthesis on the frozen outline and was routed to a GDS, on which a whole `signoff run
--record` was made (started on commit a0ee59a, figures in `runs/signoff.csv`), whose verdict was FAIL: 21 groups
passed, and routing, DRC, LVS, slack and clocks failed on items that the pending list it read did
not yet hold (they are listed now). Setup at the slow
corner misses by 1.35 ns in the lanes' first stage, which only an RTL change can shorten, and the
routed repair that clears the last hold, electrical, clock-slew and antenna misses did not complete
on run N (see "Open"). Every miss stands in `signoff/pending` with its figure and cause.

## Targets against results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 7.5 ns, setup met | -1.352 ns, 199 endpoints, -56.37 ns in all, every one in the lanes' first stage (run M: -9.362 ns, 659 endpoints). Stage by stage: -0.56 ns placed, -0.60 ns after the tree, -1.30 ns after repair on the global routes | run N, whole sign-off run, a0ee59a; stages in `runs/closure_N.rst` |
| Core clock, typical corner | setup met | met (run M: -1.923 ns) | run N |
| Recovery, slow corner | met | met (run M: -3.156 ns) | run N |
| Hold, every corner, both modes | met | func met; shift misses by 5 to 53 ps on `scan_in[3]`, whose hold is repaired only in the routed repair | run N |
| Clock trees | slew at most 150 ps at typical; spread of `core_clk` at its registers at most 0.30 ns at slow | 2 of 6,760 pins over 150 ps at typical (223.1 ps, survivor read registers on a trunk net); spread 0.555 ns at slow, mean insertion 2.916 ns (`make clock-report` on the extracted SPEF) | run N |
| Sustained burst interval | at most 3,205 core cycles | 2,517 (`FIGURE burst_cycles`) | `make bench`, run N's sign-off run |
| Cycles per trellis step, `LANES` = 2 | at most 16 | 16 (`FIGURE symbol_cycles`) | same |
| Estimator latency | within 650 cycles | 396 cycles (unit bench) | e33e02a |
| Cells | about 32,000 (estimate) | 82,343 logic cells and 5,247 buffers and ties after synthesis; `LANES` = 2 is the nearest | 791ca29, unchanged in run N |
| Outline 1.3:1 at 53% | frozen at RTL freeze | die 2,309.76 x 1,776.60 um, 53.6% of the core filled by routed cells and macros | run N, `check_floorplan.py` |
| Keep-out, pin edges, macro orientation, layers | as planned | floorplan check passes on the routed database | run N |
| Scan | eight chains, balanced within 2% | 8 chains of 844 to 845 flops (0.12%), chain 7 through a lockup latch; the shift simulation passes every chain on the routed netlist | run N |
| Bit slices | no sliced register more than two rows from its site | 2,602 registers, largest distance 0.00 um | run N, routed |
| Bench on RTL | all runs pass | 11 of 11 | run N's sign-off run |
| Coverage | 90% lines and branches | 99.3% lines, 99.3% branches | run N's sign-off run |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, control 13 of 20 (`runs/mutants.rst`); `make gates` catches one more outside the sign-off count | 7bc4902 |
| No control output unknown after reset | four-state simulation | passes (`make xcheck`) | run N |
| Structure, crossings, equivalence, gate-level bench, power | pass | pass | run N's sign-off run |
| Detailed route | no violation | 15 TopMetal1 shorts over survivor SRAM margin bank 1 after the antenna round; 8 after the first pass (run I2: 386) | run N |
| Antennas | clean | 3 nets over the ratio (run M: 68) | run N |
| Electrical | Liberty and SDC limits | 7 slew and 2 capacitance misses at slow (run M: 106 and 36) | run N |
| Static IR drop | 3% per rail | VDD 0.27%, VSS 0.51% (run M: VDD 0.33%, VSS 2.57%, from a rail fed from one end) | run N |
| LVS | clean | 6 shorts, the TopMetal1 shorts of the route (the kit's SRAMs as black boxes) | run N |
| DRC | clean | 1 TM1.b spacing violation among the same TopMetal1 shorts (the kit's SRAMs as black boxes; density not checked by the run) | run N |
| Power, typical, bench workload | reported | 87.68 mW | run N |

Run N is `make place`, `make global-route` and `make route` in one build folder on commits
5403d47 (placement and clock tree) and 87dfdb5 (global and detailed route), then `make gds
FINAL_INPUT=build/flow-n/5_route.odb`, `make routed-checks` and the whole sign-off run. The flow
scripts did not change between 87dfdb5 and a0ee59a. Figures on placement and global-route
parasitics are estimates. The record of the pass, with the causes found and the figures before and
after each fix, is `runs/closure_N.rst`; the worst paths of each mode and corner are in
`runs/paths_N.rst`.

## Closed and open

Closed: the specification (`doc/`, with the clock-tree plan, its skew target and the clock gating
rule), the reference model and its tests, the RTL at full size, the top-level bench (bit-exact on
all eleven runs), the unit benches, the four-state reset check, the clock gating check, constraints
for `func` and `shift`, the crossings listed for sign-off, the flow from synthesis to GDS on the
frozen outline with its floorplan, scan, slice, power-grid and clock checks, and the hand-off views
(`make views`, `doc/integration.rst`), tried on run M.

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
-0.38 ns), with every placement check passing; it has not been routed. Run N's figures above are
from the RTL before this change.

### Open

- Setup at slow, -1.352 ns in the lanes' first stage on run N. The retimed lanes (7576f55) read
  -0.13 ns after the tree in run O and still need a routed pass.
- The trellis unit bench compares survivor words only, so a one-LSB error in a saturated residual
  can pass it (one of five planted faults did); the lane comparison and the exhaustive saturation
  check that found it are not committed.
- The routed repair (`make eco`) stopped on run N's routed database in its setup step (RSZ-0074,
  a net whose global route reaches one of its two pins), as a second round on run M had. With that
  step allowed to stop, it ran to its end: a partial sign-off run on its GDS found hold, antennas
  and clock slew met, 2 slew and 1 capacitance misses left, and setup at -1.505 ns
  (`runs/closure_N.rst`). Routing, DRC and LVS were not run on it, and its router left 18
  violations, so the whole sign-off run above stays the record.
- Routing and LVS: 6 TopMetal1 shorts across survivor SRAM margin bank 1, each with a tie-high net
  to one of the SRAM's bit-mask pins from a tie cell that the placer put on the far side of the
  SRAM. Tie cells must be placed beside their SRAM pins.
- Clock tree: the spread of `core_clk` (0.555 ns at slow) misses the 0.30 ns target. The tree
  builder of this OpenROAD ignores level balance (CTS-0132) and balances the gated trees against
  the ungated one with delay buffers only coarsely; the estimator tree's leaf buffers see up to
  289 ps of slew at slow.
- Nets across the input pair: 336 after placement, mostly front-end and estimator logic that the
  placer put on both sides of the pair, where none is planned. The placer's fences could not hold
  the logic (GPL-0305, `runs/closure_N.rst`).
- Control-logic mutants: 13 of 20 against a bar of 14 (`runs/mutants.rst`).
- Release 1.0 needs a clean-checkout `make signoff` at one commit and `signoff run --release` on it;
  neither has been run.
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
7c9e0ec with an empty HOME passed in 15 min 15 s (39 min when the checks ran one after another);
global placement is most of it.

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
