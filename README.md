# Silverbell-EQ

Silverbell-EQ is the EGPRS2-A uplink equalizer of a GSM/EDGE base-station baseband ASIC: a
two-branch 16QAM/32QAM burst equalizer with channel and spatial-noise estimation and a 16-state
reduced-state sequence estimator, hardened as one flat block on IHP SG13G2 with a 133 MHz core
clock, eight 256-word SRAMs and an AHB-Lite configuration port. Decisions are bit-exact with the
Python reference model in `model/`.

![Placed block](runs/place.png)

The picture is the placed design of run F (`runs/placement_scan.rst`): input buffer pair on the west
edge, survivor SRAM column on the east edge under the north-east keep-out, lanes, state bank and
estimator between them.

**The block is not signed off.** The flow ends at detailed placement; clock tree, routing, GDS and a
whole `signoff` run are open (see "Open" below).

## Targets against results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 7.5 ns, setup met | -0.342 ns (TNS -3.75 ns) after placement, with scan and slices; within the 5% (-0.375 ns) allowed at this stage | run F |
| Hold, slow and fast corners | met | +0.224 ns slow, +0.096 ns fast (func); +0.224 / +0.091 ns (shift) after placement | run E |
| Fabric clock | 15 ns | met after placement (no fabric path among the worst) | run E |
| Sustained burst interval | at most 3,205 core cycles | 2,517 (`FIGURE burst_cycles`) | `signoff --only design,bench`, e33e02a |
| Cycles per trellis step, `LANES` = 2 | at most 16 | 16 (`FIGURE symbol_cycles`) | same |
| Estimator latency | within 650 cycles | 396 cycles (unit bench) | e33e02a |
| Cells | about 32,000 (estimate) | 82,343 logic cells and 5,247 buffers and ties after synthesis; `LANES` = 2 is the nearest | 791ca29 |
| Outline 1.3:1 at 53% | fixed at RTL freeze | die 2,270.40 x 1,746.36 um, 52% after placement (not frozen) | run E |
| Keep-out, pin edges, macro orientation, layers | as planned | floorplan check passes | run E |
| Scan | eight chains, balanced within 2% | 8 chains of 844 to 845 flops (0.12%), chain 7 through a lockup latch; the shift simulation passes every chain on the placed netlist | run E |
| Bit slices | no sliced register more than two rows from its site | 2,602 registers, largest distance 0.00 um after detailed placement | run E |
| SRAM read paths, slow corner | 5.6 ns clock to data, read register beside the pins | worst slack +1.40 ns (input buffers), +1.51 ns (survivor banks) | run E, `runs/sram_read_paths.rst` |
| Bench on RTL | all runs pass | 11 of 11 | e33e02a |
| Coverage | 90% lines and branches | 99.0% lines, 98.4% branches | `signoff --only mutants,coverage` |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, control 12 of 20 (listed in `signoff/pending`) | same |
| Static IR drop | 3% per rail | not analysed (no routed database) | |
| DRC, LVS, antennas, parasitic timing | clean | not run | |

Run E is `make place THREADS=12` on commit 48c4ed0. Run F is `make place THREADS=8` on commit 53b380e; it changed setup to -0.342 ns and
cleared every slew, capacitance and fanout miss, and left the other run E figures unchanged.

## Closed and open

Closed: the specification (`doc/`), the reference model and its tests, the RTL at full size, the
top-level bench (bit-exact on all eleven runs), the unit benches, constraints for `func` and `shift`,
and the flow from synthesis through scan replacement, bit slices, power grid, global placement,
chain stitching and detailed placement with repair at both corners, with its floorplan, scan and
slice checks.

Open:
- Setup at the slow corner after placement is -0.342 ns with ideal clocks. The worst paths are the
  lanes' stage 1 (interference and residual) and the step into stage 2; they need RTL work or margin
  before the clock tree (`runs/placement_scan.rst`).
- Clock tree, routing, fill, GDS, hand-off views and a whole `signoff` run. RTL freeze is not
  declared and the outline is not frozen.
- Two of the eight control-logic mutant survivors that the bar allows are not yet answered by tests.
- The block is 2.6 times the cell estimate (`runs/synthesis_size.rst`).
- IR drop is derived in `flow/settings.tcl`, not analysed.

## Use

Tools: the machine's `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD,
Verilator, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs:

    make ci

It runs the model's tests, checks the generated cases and tables, the unit benches, `signoff` on
the lock, design and bench, mutants and coverage, the flow through chain stitching with the
floorplan and scan checks, and `signoff --early` on the stitched database.

Other targets: `make place` (through detailed placement with reports, picture and checks),
`make bench`, `make mutants`, `make cases` (regenerates `tests/cases/`), `make unit`. `LANES`,
`THREADS` and `BUILD` can be set on the command line. `build/` may be a link to a cache folder.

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
