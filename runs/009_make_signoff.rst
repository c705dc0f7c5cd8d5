Run 009: make signoff from a clean checkout, first SIGNOFF PASS
================================================================

Run 009 is one ``make signoff NUM_CORES=8`` in a fresh clone, from
synthesis to the own checks. The clone was made at commit a5f5126 (the
far-flop clock buffers back beside their flops). While the detailed route
ran, the clone was moved forward to commit 24f39b5, which changes only
``flow/eco_clock.tcl`` and ``tb/README.rst``. The ECO is the first stage
that reads ``flow/eco_clock.tcl``, and it started after the move, so the
run is that of a clean checkout of 24f39b5. Before the sign-off step, the
``minyar_ce:clocks`` row was taken out of ``signoff/pending`` in the clone.
That change is committed with this record.

Everything up to the route repeats run 007. The clock balance printed the
same lines, and the detailed route again ended with 0 violations after 82
minutes (37.2 GB). The ECO then read the routed database exactly as it had
read run 007's: setup -34.8 ps, hold -6.5 ps, and flop clocks at 252.3 to
359.1 ps at SS.

The ECO clock step
------------------

The step now has three parts. Each was first tried in an ECO session of
our own on the run 007 route, which is the one this run made again.

- Far flops, whose clock slew at SS is over 50 ps, get a buffer beside
  them, as in run 007. Run 008 put it halfway along the wire instead, which
  left 71.3 ps of clock slew at TT on three flops.
- A far group that is still more than 20 ps after the mean is fed from the
  net above its leaf buffer. That was five groups (27 flops): three groups
  of ``u_cmul.u_operand`` went from 345.9 to 351.1 ps to 299.3 to 303.3 ps,
  and two groups of ``u_normalize.u_out`` went from 370.8 and 372.9 ps to
  317.5 and 315.6 ps. These figures are at SS, as the session read them,
  without the parent net's new wire. The session read all flops at 285.9
  to 359.1 ps after the step, where the step of run 007 gave 285.9 to
  372.9 ps.
- Macro clock leads are read at FF against their neighbouring registers.
  A macro that leads by more than 60 ps gets a ``BUFx12f`` stage before
  its clock pins: one for ``u_fft_bank_a_1`` (60.2 to 45.8 ps) and two for
  ``u_fft_bank_a_3`` (78.2 to 52.2 ps). A macro that leads by less than
  40 ps gets its branch buffer in SLVT: ``u_average_mem_4`` went from 34.3
  to 38.0 ps and ``u_capture_mem_0`` from 34.6 to 37.4 ps. The session has
  both corners loaded, so only its early arrival is the fast corner's. It
  scales the early lead by the derates to the midway lead that
  ``doc/macro_clocks.rst`` tabulates.

Then came the repairs. Round 1 repaired 58 slew violations (71 buffers,
9 resizes), 83 setup endpoints (45 resizes) and 1,406 hold endpoints (394
hold buffers), and its incremental route ended with 0 violations in 48
minutes (38.2 GB). The extraction of that route read setup -17.0 ps and
hold -14.6 ps. Round 2 repaired 5 slew violations (6 buffers), 13 setup
endpoints (7 resizes) and 145 hold endpoints (93 hold buffers), and routed
clean in 41 minutes (38.6 GB).

Sign-off
--------

``signoff run signoff/minyar_ce.toml``, within ``make signoff``, gave
**SIGNOFF PASS** with 28 checks passed. Lock, frozen, antenna, rebuilt,
levels and faults did not apply. The lock was not compared because the
clone has no locked copy beside it. The verdict lines are in
``runs/009/signoff_summary.txt``, and the worst path of each mode, corner
and check is in ``runs/009/worst_paths.txt``.

=================================  ==============  ==============  =========
Figure                             Run 008         Run 009         Limit
=================================  ==============  ==============  =========
Sign-off verdict                   OPEN (clocks)   PASS            --
Setup WNS at SS, func              +9.4 ps         +7.0 ps         0
Hold WNS at FF / TT / SS           +5.6 / +13.5    +5.6 / +13.7    0
                                   / +17.2 ps      / +17.5 ps
Flop clock slew at TT (sign-off)   71.3 ps         51.9 ps         60 ps
Clock skew (sign-off), port skew   --              70.2, 33.1 ps   80, 50 ps
Insertion at SS / FF, own check    375.1 / 260.4   359.3 / 260.4   350 ps
Skew at SS / FF, own check         84.3 / 60.4     70.2 / 60.8     80 ps
clk_half to clk_core hold at FF    +13.1 ps        +13.0 ps        0
Macros leading by 40 to 60 ps, FF  12 of 19        16 of 19        19
Macro clock slew at TT             33.3 ps         55.6 ps         60 ps
Hold buffers, share of cell area   3.46%           3.50%           10%
SLVT share of cells                8.23%           8.22%           28%
Static IR drop at SS               1.54%           1.54%           3%
Workload power                     145.5 mW        145.6 mW        --
=================================  ==============  ==============  =========

``signoff run signoff/minyar_ce.toml --record`` was then run on the same
database. It passed 27 checks and wrote ``runs/signoff.csv`` with this
run's figures. ``signoff run signoff/minyar_ce.toml --only lock``, run in
the working copy where the locked copy is present, passed.

The worst setup path at SS runs from ``u_bin_unit.u_control.issue_kind[7]``
to ``u_bin_unit.gen_unit[1].u_cmul.u_operand.q[59]``. Those flops were
lifted by the clock step to about 300 ps, so they capture earlier. The
worst hold path at FF runs from ``u_fft.u_butterfly.y_q[62]`` to
``u_fft.bank_write_data[214]``.

Own checks
----------

The own checks of ``make signoff`` on the final database:

- The floorplan check passed (14 of 14). The cell check passed: hold
  buffers are 3.50% of 13,774.5 um2 of standard cells, and 7,763 cells
  (8.22%) are SLVT.
- The clock check failed on insertion only: 359.3 ps at SS on clk_core,
  against 350. The latest flop is ``u_bin_unit.u_control.seq_wdata[31]``,
  behind no buffer of the ECO. Skew is 70.2 ps at SS and 60.8 ps at FF.
  Every clock-tree pin is under the constraints' slew limit in both modes
  at every corner.
- The macro table differs from ``doc/macro_clocks.rst`` (run 007) by more
  than its 5 ps tolerance on the four macros that the ECO moved, so its
  comparison failed, as expected. The table of this run is now the
  committed ``doc/macro_clocks.rst``, and a second run of
  ``scripts/macro_table.tcl`` on the final database found every row equal
  to it. Three macros lead by more than 60
  ps: ``u_coef_mem_0`` (62.6 ps), ``u_fft_bank_b_2`` (61.0 ps) and
  ``u_fft_bank_a_2`` (60.2 ps). In the ECO session they read 59.8, 58.3
  and 53.1 ps, so the session reads 3 to 7 ps short of the route, and a
  threshold of 57 ps would have taken the first two. Every macro path
  meets setup and hold at SS and FF.
- The scan shift simulation passed 16 of 16 chains (11,861 flops, 1,582
  shift cycles at 100 MHz on the final netlist), and the four-state
  simulation passed: 977 flops and 58 clock gates behind the resets, 0 X
  after reset.

Insertion
---------

The latest flops are set by the clock tree, not by the ECO. Before the
ECO the latest flop was ``u_control.seq_wdata[31]`` at 359.9 ps at SS. We
read its path on the route of run 007:

- The clock pin leads to ``clk_core_root`` (30.7 ps), then to a chain of
  six delay buffers that the tree builder put down the middle of the block
  (191.7 ps).
- Four levels of the register tree follow (``clk_core_regs``, the 760
  ungated flops), ending in a 130 um wire to ``clkbuf_leaf_43``. That leaf
  buffer sees 143 ps of slew at SS and drives the flop at 352.1 ps.

The tree builder puts the 58 clock gates on one H-tree and the ungated
flops on a second tree, padded to match. Each H-tree stops at 15 sinks a
region, so a level-two buffer drives up to a dozen leaf buffers across a
quarter of the block.

Trial, not taken: the delay buffers trimmed toward the mean
------------------------------------------------------------

A CTS-only trial in a separate clone started from the placed database of
run 008. ``flow/clock_balance.tcl`` took delay buffers out wherever the
flops below them averaged more than half a buffer over the mean of the
unpadded flops (314.1 ps). It removed 22 buffers where the flow removes 3,
and it read the flops at 263.3 to 352.3 ps, mean 315.2 ps. The flow reads
256.9 to 349.0 ps, mean 317.8 ps.

After the rest of the tree step (macro branch, repair, placement), it was
no better. We read the placed tree at SS with clock wires on M5:

- The register tree ended at 371.6 ps, against 372.5 ps.
- The ``u_cordic`` and ``u_capture`` sample gates moved 15 to 20 ps
  later.
- The clock check at the tree stage read 453.2 ps of insertion and 127.1
  ps of skew, against 445.7 ps and 127.5 ps. That check estimates clock
  wires with the platform's values and reads far above the route.

At the balance step the gated branches are already near the mean. The
spread comes from long leaf wires and from the steps after the balance. A
trunk placed by script with branch points east and west, as the plan has
it, or shorter leaf wires on the register tree, is the next step for
insertion. The trial is not in the flow.

Run times
---------

The whole ``make signoff`` took 4 hours 38 minutes at 8 threads, with
39.6 GB at most. It exited with an error because two own checks failed
(clock insertion, macro table), as designed. Synthesis took 3 minutes, the
clock tree 18, the detailed route 82, ECO round 1 about 60 and round 2
about 50. The sign-off run took 15.
