# Silverbell-EQ

Silverbell-EQ is the EGPRS2-A uplink equalizer of a GSM/EDGE base-station baseband ASIC: a
two-branch 16QAM/32QAM burst equalizer with channel and spatial-noise estimation and a 16-state
reduced-state sequence estimator, hardened as one flat block on IHP SG13G2 with a 133 MHz core
clock, eight 256-word SRAMs and an AHB-Lite configuration port. Decisions are bit-exact with the
Python reference model in `model/`.

![Routed block](runs/route.png)

The picture is the routed design of run I2 (`runs/detail_route.rst`): input buffer pair on the west
edge, survivor SRAM column on the east edge under the north-east keep-out, lanes, state bank,
estimator and front end between them, TopMetal1 supply straps across the whole block and
TopMetal1 signal routes across the SRAMs. The placed design of run F is `runs/place.png`.

**The block is not signed off.** The first full pass reaches a routed, filled database: clock
trees, repair after the tree, global route, antenna repair and detailed route (runs G to I). The
detailed route still has router violations on the upper layers, setup misses the slow corner and a
whole `signoff` run on the GDS of run I2 (started on commit 3305ed3) fails on setup, shift hold,
electrical limits, one clock pin, antennas and routing, all listed in `signoff/pending` (see "Open"
below).

## Targets against results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 7.5 ns, setup met | -0.44 ns (TNS -5.49 ns) after the clock tree and repair, placement parasitics; -1.41 ns (TNS -278 ns) on global-route parasitics, before any setup repair there | runs G2, H2 (`runs/clock_tree.rst`, `runs/global_route.rst`), 4fb0e4a |
| Hold, slow and fast corners | met | +0.10 ns after the tree; +0.07 ns on global routes | runs G2, H2 |
| Fabric clock | 15 ns | no fabric path among the worst after the tree | run G2 |
| Clock trees | slew at most 150 ps at typical; insertion and skew reported | `core_clk` mean register arrival 1.84 ns at typical, spread 0.41 ns; 28 tree pins over 150 ps (worst 316 ps), on six nets; `fabric_clk` 0.28 ns, spread 0.005 ns, 55 ps | run G2, `flow/scripts/report_clocks.tcl` (placement parasitics, an estimate) |
| Sustained burst interval | at most 3,205 core cycles | 2,517 (`FIGURE burst_cycles`) | `make bench`, 6e36e9c |
| Cycles per trellis step, `LANES` = 2 | at most 16 | 16 (`FIGURE symbol_cycles`) | same |
| Estimator latency | within 650 cycles | 396 cycles (unit bench) | e33e02a |
| Cells | about 32,000 (estimate) | 82,343 logic cells and 5,247 buffers and ties after synthesis; `LANES` = 2 is the nearest | 791ca29 |
| Outline 1.3:1 at 53% | fixed at RTL freeze | die 2,270.40 x 1,746.36 um; cells and macros 54% of the core after global route (2,110,352 um2) | run H2 |
| Keep-out, pin edges, macro orientation, layers | as planned | floorplan check passes on the placed and globally routed databases | runs F, H2 |
| Scan | eight chains, balanced within 2% | 8 chains of 844 to 845 flops (0.12%), chain 7 through a lockup latch; the shift simulation passes every chain on the placed netlist | run F |
| Bit slices | no sliced register more than two rows from its site | 2,602 registers, largest distance 0.00 um after detailed placement | run F |
| SRAM read paths, slow corner | 5.6 ns clock to data, read register beside the pins | worst slack +1.40 ns (input buffers), +1.51 ns (survivor banks) with ideal clocks | run E, `runs/sram_read_paths.rst` |
| Bench on RTL | all runs pass | 11 of 11 | `make bench`, 6e36e9c |
| Coverage | 90% lines and branches | 99.35% lines, 99.30% branches | `make mutants`, 6e36e9c |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, control 12 of 20 (listed in `signoff/pending`, `runs/mutants.rst`) | same |
| No control output unknown after reset | four-state simulation | passes (`make xcheck`) | 6e36e9c |
| Structure, crossings, equivalence, gate-level bench | pass | pass on the placed netlist (`signoff --only structure,crossings`, `--only equiv`, `--only gatesim` with the placed database as `files.odb`) | b7fa31f |
| Detailed route | no violation | 386 violations after 15 iterations, all at the input SRAM B's supply grid (shorts of VDD and VSS with derotator nets on Metal4 and Metal5); 48 antenna nets left unrepaired | run I2, b32cd1e |
| Static IR drop | 3% per rail | VDD 0.32%, VSS 2.5% (30.5 mV), pass | whole sign-off run on run I2, 3305ed3 |
| Extracted timing, slow corner | setup and hold met in both modes | func setup -2.526 ns (715 endpoints, -428.6 ns in all); func hold met at every corner; shift hold -2.047 ns at slow on 13 synchronizer first stages | same |
| Electrical | Liberty and SDC limits | 79 slew and 9 capacitance misses at slow (worst 4.652 ns at a front-end operand register) | same |
| Clock slew at typical | 150 ps | one pin of 6,760 over (223 ps) | same |
| Structure, crossings, equivalence, gate-level bench, power | pass | pass on the final netlist | same |
| Antennas, routing | clean | 48 antenna nets; 375 router markers and 87 shorts at SRAM B | same |
| LVS | clean | fails only by the router shorts at SRAM B, which join VDD and VSS | same |
| DRC | clean | still running when this was written | same |

Runs E and F are `make place` (12 and 8 threads) on commits 48c4ed0 and 53b380e. Runs G2 and H2
are `make cts` and `make global-route` with 8 threads, and run I2 is `make route` with 12 threads,
on the scripts committed in 4fb0e4a and b32cd1e. Figures on placement and global-route parasitics
are estimates, and extracted timing comes from the whole sign-off run.

## Closed and open

Closed: the specification (`doc/`, with the clock-tree plan), the reference model and its tests,
the RTL at full size, the top-level bench (bit-exact on all eleven runs), the unit benches, the
four-state reset check, constraints for `func` and `shift`, the crossings listed for sign-off, and
the flow from synthesis through scan replacement, bit slices, power grid, placement, chain
stitching, clock trees, repair after the tree, global route with antenna repair and detailed route,
with its floorplan, scan, slice and clock checks.

Open:
- Setup at the slow corner. The worst paths after the tree are the lanes' stage 1 (interference
  and residual) and stage 2 (matched combine), the estimator's channel taps and the front end's
  operand registers. The front end's paths cross both input SRAMs, whose logic the placer spreads
  north and south of them; the lanes' stage 1 needs RTL work (`runs/clock_tree.rst`,
  `runs/global_route.rst`). Setup repair on the global routes made no step in ten minutes, so it
  is left to the routed database: `flow/scripts/eco.tcl` (`make eco`) is written but has not run.
- Detailed route ends with 386 violations, all where the derotator's nets leave the input channel
  over SRAM B's supply grid, and 48 antenna nets whose repair pass was stopped
  (`runs/detail_route.rst`), so the routing, antenna, DRC and LVS checks cannot pass yet.
- The whole `signoff run` on run I2's GDS: its DRC had not finished when this was written,
  and `runs/signoff.csv` is not recorded.
- Shift-mode hold on the crossings into the core (down to -2.047 ns): the flow repairs hold in func
  only, where the crossings carry no hold check.
- The clock trees: 28 tree pins over 150 ps at typical on six upper nets of the gated branches, and
  0.41 ns of spread in the register arrivals.
- RTL freeze is not declared and the outline is not frozen, because the timing above still calls
  for RTL changes. At 53% the outline from this pass would be about 2,295 x 1,770 um.
- Control-logic mutants: 12 of 20 against a bar of 14; the eight survivors change no output port
  (`runs/mutants.rst`).
- Hand-off views (LEF, Liberty, SPEF) are not written.
- The block is 2.6 times the cell estimate (`runs/synthesis_size.rst`).

## Use

Tools: the machine's `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD,
Verilator, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs:

    make ci

It runs the model's tests, checks the generated cases and tables, the unit benches, the four-state
reset check, `signoff` on the lock, design and bench, mutants and coverage, the flow through chain
stitching with the floorplan and scan checks, and `signoff --early` on the stitched database.

Other targets: `make place` (through detailed placement with reports, picture and checks),
`make cts`, `make global-route`, `make route`, `make eco` and `make gds` (the later stages; `make gds
FINAL_INPUT=build/flow/5_route.odb` skips the ECO), `make signoff` (GDS, the routed floorplan,
slice, scan, shift, reset and clock checks, then the whole sign-off run),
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
