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

The picture is the final database of run 008, drawn from its DEF (cells and
fill in green, macros in cyan). Samples enter on the west edge and
coefficients leave on the east edge.

## Status

The design is **not signed off**. Run 008 is the latest: the routed
database of run 007 (itself built by `make signoff` from a clean checkout)
with the ECO run again in two rounds, at commits 96e9c10, 7046441 and
97866f6 in the same clone, then the final stage, GDS, views, `signoff run`
and the own checks. Sign-off in both modes at SS, TT and FF meets setup
(+9.4 ps at SS) and hold (+5.6 ps at FF) and passes every slew,
capacitance, layout, deck, power, IR drop, structure, crossing,
equivalence, netlist-to-RTL and gate-level check. It misses the flop clock
slew at TT on 3 clock pins (71.3 ps against 60), behind far-flop buffers of
the ECO. The own clock check misses insertion (375.1 ps at SS) and skew
(84.3 ps at SS), and 12 of 19 macros lead their registers by 40 to 60 ps
at FF. Every miss is listed in `signoff/pending` with its figure, and
`runs/008_eco_rounds.rst` is the record. `NUM_CMUL` is 2: the reason is in
`runs/001_sizing.rst`.

**RTL freeze** is declared at commit d0a0316 (the RTL of run 005). A later
change to `rtl/` needs a reason from a report, a review or a failing test.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Pair period, sustained workload (`bench_pair_cycles`) | 2,400 cycles | 2,046 | sign-off bench, run 005 |
| Latency, final repeat to last coefficient and fit (`bench_max_latency_cycles`) | 6,500 cycles | 6,172 | sign-off bench, run 005 |
| RTL coverage, lines and branches | 90% | 99.7%, 98.7% | sign-off coverage, run 005 |
| Mutants caught, all and control | 85%, 70% | 93.3%, 95.0% (3 survivors, `tb/README.rst`) | sign-off mutants, run 005 |
| Synthesized cells (`NUM_CMUL` = 2) | 100,000 | 87,704 | `make synth`, run 005 |
| Starting utilization | 52% | 52.00% (core 178.3 x 231.7 um) | `make floorplan`, run 005 |
| Outline aspect, north-south over east-west | 1.3 | 1.300 | `make floorplan`, run 005 |
| Setup at SS, placed, ideal clocks | WNS >= -50 ps at placement | -30.4 ps, 6 endpoints | `make place`, run 005 |
| Setup at SS / hold at FF, routed, sign-off | 0 | +9.4 ps / +5.6 ps | `signoff run`, run 008 |
| Data pins over the slew limit | 0 | 0 | `signoff run`, run 008 |
| Flop clock slew at TT, port register skew | 60 ps, 50 ps | 71.3 ps on 3 pins (missed), met | `signoff run`, run 008 |
| Router violations, DRC, LVS | 0 | 0, 0, pass | `signoff run`, run 008 |
| Static IR drop at SS, workload power | 3% | 1.54% at 145.5 mW | `signoff run`, run 008 |
| Clock insertion at SS, skew across both clocks | 350 ps, 80 ps | 375.1 ps, 84.3 ps (missed); 260.4 ps, 60.4 ps at FF | `scripts/check_clocks.tcl`, run 008 |
| clk_half to clk_core hold at FF | 0 | +13.1 ps | `scripts/check_clocks.tcl`, run 008 |
| Macro clock lead at FF, macro clock slew at TT | 40 to 60 ps, 60 ps | 12 of 19 in the window (missed), 33.3 ps | `scripts/macro_table.tcl`, `check_clocks.tcl`, run 008 |
| Hold buffers, share of cell area | 10% | 3.46% | `scripts/check_cells.tcl`, run 008 |
| SLVT share of cells | 28% | 8.23% | `scripts/check_cells.tcl`, run 008 |
| Scan chains | 16, one domain each | 16 of 16 shifted (11,861 flops) | `scripts/scan_shift_sim.tcl`, run 008 |

## Building

The project needs these installed tools: `signoff` (the sign-off command),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout (for the layout
picture) and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make ci` | The test command of continuous integration: model checks, `signoff run signoff/minyar_ce.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its rules and the floorplan check, and `signoff run --early` on the placed database |
| `make signoff` | The design rebuilt to GDS and views, `signoff run signoff/minyar_ce.toml`, and the project's own checks on the final database (clocks, cells, floorplan, scan shift, four-state reset simulation, macro clock table against `doc/macro_clocks.rst`); fails when any of them fails |
| `make synth`, `make floorplan`, `make place` | The flow through detailed placement, each stage from the saved database of the one before |
| `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds`, `make views` | Clock trees, global and detailed routing, the ECO on the routed database, the final database and GDS, and the hand-off views |
| `make model-check` | Regenerates the bench vectors and compares them, and checks the model against floating point |
| `python3 model/gen_cases.py` | Writes the bench vectors in `tests/cases/` |

## Documents

- `doc/plan.rst`: the specification (function, number formats, schedule,
  memories, clocking and floorplan).
- `doc/interface.rst`: ports, registers and what happens where requests meet.
- `doc/units.rst`: the signals between the units.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `runs/`: the table of runs and a record of each run that decided something.
