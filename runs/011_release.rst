Run 011: make signoff of commit bbedfc8, release 1.0
=====================================================

Run 011 is one ``make signoff NUM_CORES=8`` in a fresh clone of commit
bbedfc8, in a folder whose parent holds the locked copy of the limits, so
the lock was compared. Nothing in the clone was edited during the run. It
is the first full run of the scripted clock trunk (run 010), the
region-split clock gates, the asynchronous-assert reset synchronizers and
the fixed outline, and it is the release run of version 1.0.

The run took 5 h 34 min at 8 threads, with 38.1 GB at most. Synthesis took 3
minutes, floorplan and placement 8, the clock tree 10, global route 11, the
detailed route 1 h 38 min (0 violations), ECO round 1 69 minutes and round 2
63, the final database and GDS 5, and the views with their checks about 30.
The sign-off run took 15 minutes, and the own checks and the hand-off check
22 minutes, while the record run described below shared the machine.

Clock insertion
---------------

The trunk meets the specification's cap on the final database with margin,
and the routed tree reads well under both in-session estimates:

=====================================  ===============  ===============  ==========
Parasitics (clk_core at SS)            Run 009's tree   Run 011          Limit
=====================================  ===============  ===============  ==========
Tree stage, placement, clock on M5     372.5 ps         342.5 ps         --
Global route                           395.5 ps         358.5 ps         --
Routed, before the ECO                 359.9 ps         319.6 ps         --
Final database, own check              359.3 ps         320.0 ps         350 ps
=====================================  ===============  ===============  ==========

The tree stage and global-route figures are late arrivals at the flop
clock pins as in-session estimates read them; the last two rows are
extracted. Both estimates read the new tree 23 to 39 ps late, so the
global-route figure over 350 ps did not mean a miss.

``scripts/check_clocks.tcl`` on the final database:

=========  ======================  ======================  ==========
Corner     ``clk_core``            ``clk_half``            Skew, both
=========  ======================  ======================  ==========
SS         221.8 to 320.0 ps       249.8 to 304.7 ps       55.4 ps
FF         158.7 to 233.0 ps       172.7 to 215.4 ps       43.9 ps
=========  ======================  ======================  ==========

By segment at SS the worst figures are 148.4 ps from the pin to a branch
point (budget 120), 76.7 ps from a branch point to a gate (budget 40, at
``u_bin_unit.u_queue.u_tail.u_gate.u_icg``) and 125.7 ps for a gate and
its tree (budget 170). On ``clk_half`` the trunk reads 126.9 ps and the
register tree 177.8 ps. The trunk and branch segments stay over their
shares, as in run 010, and the gate segment's 44 ps to spare pays for
them. clk_half to clk_core hold at FF is +18.8 ps. The ECO's clock step
gave two flops a buffer of their own and moved no group: the routed tree
read 258.8 to 319.6 ps before it and after it.

The trunk is slower than in T13. At global route the mid-height stage saw
89.5 ps of input slew, against 55.0 ps in T13, and the branch points were
reached at 169 to 177 ps, against 140 ps. The root net is the same wire in
both, so the global-route estimate did count the double width of T13's
trunk nets, and the statement in the run 010 record that it did not is
wrong. The trunk rule is now double spacing only. The mid-height stage
also drives four macro stages, where T13 had two.

Macro clock lead
----------------

13 of the 19 macros lead their registers by 40 to 60 ps at FF on the final
database. The five running-average banks lead by 23.0 to 32.6 ps and
``u_coef_mem_1`` by 38.0 ps. The banks read 19.3 to 28.4 ps when the ECO
read the routed database, against 39.6 to 47.7 ps at the tree stage.
Their registers came
in about 40 ps earlier once routed, and the banks' taps, which hang on the
east macro stages of the trunk over 120 to 200 um of wire, came in about
20 ps earlier. The ECO's lead step can only put a short branch in SLVT,
which gained 2 ps each. ``u_coef_mem_1`` read 36.0 ps and was not
touched, although the step's threshold is 38 ps. We have not found out why.
Every macro path still meets setup and hold at SS and FF: the least margins
are 154.0 ps of setup at SS (``u_average_mem_0``) and 11.6 ps of hold at FF
(``u_average_mem_2``), where the hold buffers of the ECO, not the lead,
give the margin. The lead miss stays in ``signoff/pending``.

Run 013 later read run 011's databases again and found the cause to be
otherwise. The tree-stage database itself put the banks at 5.8 to 21.9 ps,
because the builder's figures above were read before the later taps loaded
the same macro stage. ``u_coef_mem_1`` was left alone because it hung on its
tap directly and the tap was SLVT already, so the step had nothing to swap.

Sign-off
--------

``signoff run signoff/minyar_ce.toml``, within ``make signoff``, gave
**SIGNOFF OPEN**: 28 checks passed, five did not apply (frozen, antenna,
rebuilt, levels, faults), and the record check was open, as the pending
list said it would be. The record still held run 009's figures, and two of
them moved by more than 2%:

::

    OPEN  record       15 of 17 items passed, 0 s
            fail excepted_endpoints: 12, recorded as 8 (within 0.02)
            fail exceptions: 7, recorded as 6 (within 0.02)

The one new exception is the case analysis that holds the reset pins high
in shift mode (commit 7b931e3). The lock was compared and passed. The
verdict lines are in ``runs/011/signoff_summary.txt`` and the worst path of
each mode, corner and check in ``runs/011/worst_paths.txt``.

=================================  ==============  ==============  =========
Figure                             Run 009         Run 011         Limit
=================================  ==============  ==============  =========
Sign-off verdict                   PASS            OPEN (record)   --
Setup WNS at SS, func              +7.0 ps         +11.9 ps        0
Hold WNS at FF / TT / SS           +5.6 / +13.7    +9.7 / +14.6    0
                                   / +17.5 ps      / +25.2 ps
Flop clock slew at TT (sign-off)   51.9 ps         53.8 ps         60 ps
Clock skew, port register skew     70.2, 33.1 ps   55.4, 27.4 ps   80, 50 ps
Insertion at SS / FF, own check    359.3 / 260.4   320.0 / 233.0   350 ps
clk_half to clk_core hold at FF    +13.0 ps        +18.8 ps        0
Macros leading by 40 to 60 ps, FF  16 of 19        13 of 19        19
Macro clock slew at TT             55.6 ps         33.2 ps         60 ps
Hold buffers, share of cell area   3.50%           2.48%           10%
SLVT share of cells                8.22%           9.02%           28%
Static IR drop at SS               1.54%           1.54%           3%
Workload power                     145.6 mW        146.4 mW        --
Standard-cell area                 13,774.5 um2    13,748.8 um2    --
=================================  ==============  ==============  =========

The worst setup path at SS runs from
``u_bin_unit.gen_unit[0].u_cmul.u_product.q[25]`` to
``u_bin_unit.gen_unit[0].u_cmul.u_low.q[92]`` (+11.9 ps). The worst hold
path at FF runs from ``u_bin_unit.u_reciprocal.gen_stage[0].u_stage.q[91]``
to ``u_bin_unit.u_rz.q[38]`` (+9.7 ps), and at SS and TT from
``u_bin_unit.gen_matrix[0].u_matrix.q[25]`` to the scan input of
``u_bin_unit.u_field.q[40]``. In shift mode the setup paths have over 6 ns
to spare and the hold paths are those of func.

The record was then renewed on the same database with
``signoff run signoff/minyar_ce.toml --record``, from a second checkout of
bbedfc8 whose pending list no longer held the record and macro-table rows.
It ran every check again on the run's files, wrote the 15 figures and gave
SIGNOFF PASS (28 passed, the record written and not compared). That is a
second sign-off run on the same database, not one ``make signoff``, so the
design is not signed off by it. A repeat ``make signoff`` of the commit
that holds the renewed record and macro table is the next run.

Own checks
----------

The own checks of ``make signoff`` on the final database:

- The floorplan check passed (14 of 14), with the die at 43,083.8 um2
  against the locked goal of 43,100 um2.
- The clock check passed: 320.0 ps of insertion at SS and 233.0 ps at FF,
  skew 55.4 and 43.9 ps, every clock-tree pin under the constraints' slew
  limit in both modes at every corner (the largest, 142.8 ps at SS, at the
  input of ``macro_clock_tap_9``). The excerpt is in
  ``runs/011/final_check_clocks.txt``.
- The cell check passed: hold buffers are 2.48% of 13,748.8 um2 of
  standard cells (4,186 cells), and 8,398 cells (9.02%) are SLVT.
- The scan shift simulation passed 16 of 16 chains (11,856 flops, 1,580
  shift cycles at 100 MHz on the final netlist).
- The four-state simulation passed: 910 flops and 144 clock gates behind
  the resets, 0 X after reset at the minimum reset lengths.
- The reset tests from random register values passed on all ten seeds
  (40 runs).
- The macro table differed from ``doc/macro_clocks.rst``, which held run
  009's table, on every macro, so its comparison failed, as the pending
  list said it would. The table of this run is now the committed
  ``doc/macro_clocks.rst``, and a second run of
  ``scripts/macro_table.tcl`` on the final database found every row equal
  to it (exit 0).
- ``make handoff-check`` passed on the views of this run: 541 port bits
  agree across RTL, netlist, LEF and the three models, the block sits
  legally at R0 with 54 top cells, the top's route has 0 violations with 4
  of 4 buses straight over the block on reserved M7 tracks, Liberty against
  flat timing differs by at most +5.3 ps at SS setup and -1.6 ps at FF hold
  on 31 pins, and the GDS merge has 243 cells with 6 empty SRAM cells.

``make signoff`` therefore ended with an error, from the macro table
comparison alone.
