# Minyar-CE

Minyar-CE is the data-aided 2x2 channel estimator of an 800G coherent optical
DSP. It takes training pairs from the framer on a 256-bit stream, transforms
them with a 256-point radix-4 FFT, averages up to 16 repeats of each bin's
channel matrix after aligning their laser phase, inverts every bin, fits the
determinant phase for timing skew and residual dispersion, and streams the
coefficients to the equalizer's tap loader. It is one flat block in ASAP7 at
1.0 GHz with 19 SRAM macros, built with OpenROAD-flow-scripts and our own Tcl
hooks.

![Routed Minyar-CE, 179 x 233 um core](doc/images/routed.png)

The picture is the final database of run 009, drawn from its DEF (cells and
fill in green, macros in cyan). Samples enter on the west edge and
coefficients leave on the east edge.

## Status

The design is **not signed off**. Run 009, one `make signoff` from a clean
checkout of commit 24f39b5, gave **SIGNOFF PASS** from `signoff run` (28
checks, setup +7.0 ps at SS, hold +5.6 ps at FF), but the project's own
clock check missed the specification's insertion cap: 359.3 ps at SS
against 350 ps. Three macros also led their registers by 60.2 to 62.6 ps
at FF, outside the 40 to 60 ps window of the plan. Both misses stand in
`signoff/pending` with their figures.

Since run 009 the clock tree has been rebuilt with the scripted trunk of
the plan and clock gates that serve one region each (commit a359b16). On
run 009's placement it read 226.4 to 328.0 ps at SS at global route
(`runs/010_clock_trunk.rst`). Its trial detailed route stopped at 27
rect-only violations caused by double-width trunk wires, now double spacing
only, so no routed figure of the new tree exists yet. The reset synchronizers now assert
asynchronously (commit 7b931e3), an RTL change after freeze whose reason
is a failing test: from random register values the old synchronizer read
as released while its pin was low. Neither change has yet been through a
full `make signoff`; the next one is the release run. `NUM_CMUL` is 2: the
reason is in `runs/001_sizing.rst`.

**RTL freeze** is declared at commit d0a0316 (the RTL of run 005). A later
change to `rtl/` needs a reason from a report, a review or a failing test.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Pair period, sustained workload (`bench_pair_cycles`) | 2,400 cycles | 2,046 | sign-off bench, run 005 (d0a0316) |
| Latency, final repeat to last coefficient and fit (`bench_max_latency_cycles`) | 6,500 cycles | 6,172 | sign-off bench, run 005 (d0a0316) |
| RTL coverage, lines and branches | 90% | 99.7%, 98.7% | sign-off coverage, run 005 (d0a0316) |
| Mutants caught, all and control | 85%, 70% | 93.3%, 95.0% (3 survivors, `tb/README.rst`) | sign-off mutants, run 005 (d0a0316) |
| Synthesized cells (`NUM_CMUL` = 2) | 100,000 | 87,704 | `make synth`, run 005 (d0a0316) |
| Starting utilization, die area | 52%, 43,100 um2 | 52.00% (core 178.3 x 231.7 um), 43,083.8 um2, fixed since | `make floorplan`, run 005 (d0a0316) |
| Outline aspect, north-south over east-west | 1.3 | 1.300 | `make floorplan`, run 005 (d0a0316) |
| Setup at SS, placed, ideal clocks | WNS >= -50 ps at placement | -30.4 ps, 6 endpoints | `make place`, run 005 (d0a0316) |
| Setup at SS / hold at FF, routed, sign-off | 0 | +7.0 ps / +5.6 ps | `signoff run`, run 009 (24f39b5) |
| Data pins over the slew limit | 0 | 0 | `signoff run`, run 009 (24f39b5) |
| Flop clock slew at TT, port register skew | 60 ps, 50 ps | 51.9 ps, 33.1 ps | `signoff run`, run 009 (24f39b5) |
| Router violations, DRC, LVS | 0 | 0, 0, pass | `signoff run`, run 009 (24f39b5) |
| Static IR drop at SS, workload power | 3% | 1.54% at 145.6 mW | `signoff run`, run 009 (24f39b5) |
| Clock insertion at SS, skew across both clocks | 350 ps, 80 ps | 359.3 ps (missed), 70.2 ps; 260.4 ps, 60.8 ps at FF | `scripts/check_clocks.tcl`, run 009 (24f39b5) |
| Clock insertion at SS, skew, new trunk at global route | 350 ps, 80 ps | 328.0 ps, 60.0 ps (trial on run 009's placement) | `scripts/check_clocks.tcl`, run 010 (a359b16) |
| clk_half to clk_core hold at FF | 0 | +13.0 ps | `scripts/check_clocks.tcl`, run 009 (24f39b5) |
| Macro clock lead at FF, macro clock slew at TT | 40 to 60 ps, 60 ps | 16 of 19 in the window (missed; 60.2 to 62.6 ps), 55.6 ps | `scripts/macro_table.tcl`, `check_clocks.tcl`, run 009 (24f39b5) |
| Hold buffers, share of cell area | 10% | 3.50% | `scripts/check_cells.tcl`, run 009 (24f39b5) |
| SLVT share of cells | 28% | 8.22% | `scripts/check_cells.tcl`, run 009 (24f39b5) |
| Scan chains | 16, one domain each | 16 of 16 shifted (11,861 flops) | `scripts/scan_shift_sim.tcl`, run 009 (24f39b5) |

## Building

The project needs these installed tools: `signoff` (the sign-off command),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout's Python module
in the interpreter that `$PYTHON_EXE` names (for the layout picture and the
GDS checks of the hand-off) and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make ci` | The test command of continuous integration: model checks, `signoff run signoff/minyar_ce.toml --only lock,design,bench,coverage,mutants`, the reset tests from random register values, the flow through global placement with its rules and the floorplan check, and `signoff run --early` on the placed database |
| `make signoff` | The design rebuilt to GDS and views, `signoff run signoff/minyar_ce.toml`, and the project's own checks on the final database (clocks, cells, floorplan, scan shift, four-state reset simulation, macro clock table against `doc/macro_clocks.rst`); fails when any of them fails. From a clean checkout it took 4 h 38 min at 8 threads and up to 39.6 GB in run 009 |
| `make synth`, `make floorplan`, `make place` | The flow through detailed placement, each stage from the saved database of the one before |
| `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds`, `make views` | Clock trees, global and detailed routing, the ECO on the routed database, the final database and GDS, and the hand-off views |
| `make reset-random` | The reset tests of the bench from random register values on ten Verilator seeds (`scripts/reset_random.tcl`), in CI too |
| `make handoff-check` | A small top of our own loads the hand-off views: ports across LEF, Liberty, netlist and RTL, legal placement, a detailed route with chip buses straight over the block on the reserved M7 tracks, Liberty against flat timing within 10 ps, and a KLayout merge of the GDS (`scripts/handoff_check.tcl`) |
| `make model-check` | Regenerates the bench vectors and compares them, and checks the model against floating point |
| `python3 model/gen_cases.py` | Writes the bench vectors in `tests/cases/` |

## Documents

- `doc/plan.rst`: the specification (function, number formats, schedule,
  memories, clocking and floorplan).
- `doc/interface.rst`: ports, registers and what happens where requests meet.
- `doc/units.rst`: the signals between the units.
- `doc/integration.rst`: what the DSP's top owner does with the block and its views.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `runs/`: the table of runs and a record of each run that decided something.
