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

The picture is the final database of run 016 (commit 0d0abaf), drawn from
its DEF (cells and fill in green, macros in cyan). Samples enter on the west
edge and coefficients leave on the east edge.

## Status

HEAD's RTL (commit 0a6cb22) lets the register domain and the core's
sequence path see the core reset only through sampling flops, so the AXI
readies fall after a `clk_half` edge and every access taken is answered
(design review D7).

Run 016, one `make signoff NUM_CORES=12` from a clean checkout of commit
0d0abaf, rebuilt the block to GDS and views and gave **SIGNOFF PASS**
(29 checks, setup +10.2 ps at SS, hold +7.9 ps at FF), and every own check
passed (`runs/016_make_signoff.rst`). Later commits change only documents,
records and the pending list. All 19 macros lead their registers by 41.1
to 57.4 ps at FF, inside the plan's 40 to 60 ps. The layout rows of the
table below are run 016's.

`NUM_CMUL` is 2: the reason is in `runs/001_sizing.rst`. **RTL freeze** is
declared at commit d0a0316 (the RTL of run 005). Later changes to `rtl/`
have a failing test as their reason; the last one is the sampled core
reset of commit 0a6cb22 (`make port-reset` and the bench's `resets` test
fail without it).

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Pair period, sustained workload (`bench_pair_cycles`) | 2,400 cycles | 2,046 | `make ci` bench on 5d93b75 |
| Latency, final repeat to last coefficient and fit (`bench_max_latency_cycles`) | 6,500 cycles | 6,172 | `make ci` bench on 5d93b75 |
| RTL coverage, lines and branches | 90% | 99.7%, 98.7% | `make ci` coverage on 5d93b75 |
| Mutants caught, all and control | 85%, 70% | 96.7%, 95.0% (survivors in `tb/README.rst`) | `make ci` mutants on 5d93b75 |
| Synthesized cells (`NUM_CMUL` = 2) | 100,000 | 87,557 | synthesis of run 016 (0d0abaf) |
| Starting utilization, die area | 52%, 43,100 um2 | 51.95% (core 178.3 x 231.7 um), 43,083.8 um2 | floorplan check, run 016 (0d0abaf) |
| Outline aspect, north-south over east-west | 1.3 | 1.300 | floorplan check, run 016 (0d0abaf) |
| Setup at SS / hold at FF, routed, sign-off | 0 | +10.2 ps / +7.9 ps | `signoff run`, run 016 (0d0abaf) |
| Data pins over the slew limit | 0 | 0 | `signoff run`, run 016 (0d0abaf) |
| Flop clock slew at TT, port register skew | 60 ps, 50 ps | 45.3 ps, 19.3 ps | `signoff run`, run 016 (0d0abaf) |
| Router violations, DRC, LVS | 0 | 0, 0, pass | `signoff run`, run 016 (0d0abaf) |
| Static IR drop at SS, workload power | 3% | 1.54% at 146.4 mW | `signoff run`, run 016 (0d0abaf) |
| Clock insertion at SS / FF, skew across both clocks | 350 ps, 80 ps | 319.3 / 230.2 ps, 52.2 ps | `scripts/check_clocks.tcl`, run 016 (0d0abaf) |
| clk_half to clk_core hold at FF | 0 | +15.7 ps | `scripts/check_clocks.tcl`, run 016 (0d0abaf) |
| Macro clock lead at FF, macro clock slew at TT | 40 to 60 ps, 60 ps | 19 of 19 in the window (41.1 to 57.4 ps), 39.8 ps | `scripts/macro_table.tcl`, `check_clocks.tcl`, run 016 (0d0abaf) |
| Hold buffers, share of cell area | 10% | 2.38% | `scripts/check_cells.tcl`, run 016 (0d0abaf) |
| SLVT share of cells | 28% | 8.54% | `scripts/check_cells.tcl`, run 016 (0d0abaf) |
| Scan chains | 16, one domain each | 16 of 16 shifted (11,861 flops) | `scripts/scan_shift_sim.tcl`, run 016 (0d0abaf) |
| Hand-off views loaded by a test top | pass | pass (541 port bits, 0 route violations, Liberty within 6.7 ps of flat) | `make handoff-check`, run 016 (0d0abaf) |

## Building

The project needs these installed tools: `signoff` (the sign-off command),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout's Python module
in the interpreter that `$PYTHON_EXE` names (for the layout picture and the
GDS checks of the hand-off) and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make ci` | The test command of continuous integration: model checks, `signoff run signoff/minyar_ce.toml --only lock,design,bench,coverage,mutants`, the reset tests from random register values, the register port test against core resets, the flow through global placement with its rules and the floorplan check, and `signoff run --early` on the placed database |
| `make signoff` | The design rebuilt to GDS and views, `signoff run signoff/minyar_ce.toml`, and the project's own checks on the final database (clocks, cells, floorplan, scan shift, four-state reset simulation, macro clock table against `doc/macro_clocks.rst`); fails when any of them fails. From a clean checkout it took 7 h 4 min at 12 threads in run 016, with up to 40.5 GB in the second ECO route |
| `make synth`, `make floorplan`, `make place` | The flow through detailed placement, each stage from the saved database of the one before |
| `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds`, `make views` | Clock trees, global and detailed routing, the ECO on the routed database, the final database and GDS, and the hand-off views |
| `make reset-random` | The reset tests of the bench from random register values on ten Verilator seeds (`scripts/reset_random.tcl`), in CI too |
| `make port-reset` | The register port against core resets that fall around its `clk_half` edges, in Icarus at `NUM_CMUL` = 4 with a master that sees the port through 0 to 1,000 ps of wiring: every access it counts must get one response, and a sequence write must answer OKAY exactly when the word changed (`scripts/port_reset_sim.tcl`), in CI too |
| `make handoff-check` | A small top of our own loads the hand-off views: ports across LEF, Liberty, netlist and RTL, legal placement, a detailed route with chip buses straight over the block on the reserved M7 tracks, Liberty against flat timing within 10 ps, and a KLayout merge of the GDS (`scripts/handoff_check.tcl`) |
| `make model-check` | Regenerates the bench vectors and compares them, and checks the model against floating point |
| `python3 model/gen_cases.py` | Writes the bench vectors in `tests/cases/` |

## Scripts outside the build

Neither `make` nor CI runs these.

- `flow/net_names.tcl` renames every net that shares an instance's name and
  writes the database, netlist and DEF again (`MINYAR_DB`, `MINYAR_VERILOG`,
  `MINYAR_DEF`). It mended the final database of run 005 (`make route` of
  commit d0a0316, script committed in 731cbc1), whose macro clock branch had
  given a buffer and its net one name. The branch has named its nets apart
  since that commit, so no later layout needs the script.
- `scripts/layout_picture.py` draws `doc/images/routed.png` from a final DEF,
  and `scripts/worst_path.awk` cuts the worst path out of a timing report
  for a run record's excerpts.

## Documents

- `doc/plan.rst`: the specification (function, number formats, schedule,
  memories, clocking and floorplan).
- `doc/interface.rst`: ports, registers and what happens where requests meet.
- `doc/units.rst`: the signals between the units.
- `doc/integration.rst`: what the DSP's top owner does with the block and its views.
- `doc/release.rst`: release 1.0, its views and the checks they passed.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `runs/`: the table of runs and a record of each run that decided something.
