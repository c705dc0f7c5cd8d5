Run 016: make signoff of commit 0d0abaf from a clean checkout
=============================================================

Run 016 is one ``make signoff NUM_CORES=12`` in a fresh clone of commit
0d0abaf, with an empty build folder, in the same folder as the earlier
release runs, whose parent holds the locked copy of the limits, so the lock
was compared. Nothing in the clone was edited or given another time stamp
during the run. Commit 0d0abaf has the RTL of 0a6cb22, the ECO script of
cce4f6d and the register names of 941b7b8 and ce39717; it differs from
run 015's last commit (ce39717) only in documents and the pending list.

The run started at 04:53 UTC and ended at 11:58 with exit status 0,
7 h 4 min at 12 threads, with nothing else on the machine but short checks.
The router reported a peak of 40,472 MB in the second ECO route, the most
of any stage. The detailed route took 1 h 33 min, against 1 h 13 min for
the same route in run 014 at the same thread count.

Same database as run 015
------------------------

The synthesized netlist and every database up to ``4_cts.odb`` are byte for
byte those of run 014. The global and detailed routes printed run 014's
lines apart from run times: the detailed route's violations went from
33,738 through 6,346, 4,950, 254, 12, 2 and 2 to 0 as there.
``5_1_grt.odb`` is 8 bytes shorter than run 014's: at byte 821,600 a count
in the stored data reads 34 against 40, and which structure holds it was
not traced. The later databases differ from run 014's and 015's as well.

ECO rounds
----------

Round 1's clock step and repair printed run 015's lines: all 19 macro
leads 39.8 to 54.6 ps at FF after seven got one stage, 1,249 hold buffers,
1,371 new or resized cells. The boundary search of cce4f6d, which run 015's
round 1 did not have, then destroyed the wires of 56 data nets, and the
route of every data net from the guides followed::

    ECO route: 56 nets end on their own pin at a gcell line: _000680_, _001540_, _002687_, ...
    ECO route: 1371 new or resized cells, wires of every data net (89590) destroyed

The 89,590 nets and the 56 make run 015's 89,646. The route went from
34,383 violations through 5,190, 3,690, 181, 6, 2 and 2 to 0, as in run
015, in 1 h 36 min (1 h 22 min in run 015).

Round 2 repaired 1 setup endpoint and 140 hold endpoints with 138 hold
buffers, destroyed the wires of the same 60 boundary nets as run 015, and
routed its 155 changed cells incrementally from 1,870 violations through
607, 542, 5 and 5 to 0 in 48 min (47 min in run 015).

Sign-off
--------

``signoff run signoff/minyar_ce.toml``, within ``make signoff``, gave:

::

    PASS  rtl          7 of 7 items passed, 1006 s
    PASS  routing      6 of 6 items passed, 1504 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS minyar_ce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with ``runs/signoff.csv``,
written from run 015's database, and every figure matched. Of the 94
figures in the sign-off report, all but one run time equal run 015's, and
the verdict lines, notes and worst paths are run 015's apart from the order
and times of the checks. The verdict lines are in
``runs/016/signoff_summary.txt`` and the worst path of each mode, corner and
check in ``runs/016/worst_paths.txt``.

The final DEF and the final netlist are byte for byte run 015's. The SPEF
differs from it only in its date, and the GDS, read record by record, only
in the time stamps of its library record and of 238 structure records. The
final database is 440 bytes longer than run 015's; what differs in it was
not traced. The run's figures equal run 015's:

=================================  =====================  =========
Figure                             Run 016                Limit
=================================  =====================  =========
Setup WNS at SS, func              +10.2 ps               0
Hold WNS at FF, TT, SS             +7.9, +15.3, +27.1 ps  0
Flop clock slew at TT (sign-off)   45.3 ps                60 ps
Clock skew, port register skew     52.2, 19.3 ps          80, 50 ps
Insertion at SS / FF, own check    319.3 / 230.2 ps       350 ps
clk_half to clk_core hold at FF    +15.7 ps               0
Macros leading by 40 to 60 ps, FF  19 of 19 (41.1-57.4)   19
Macro clock slew at TT             39.8 ps                60 ps
Hold buffers, share of cell area   2.38%                  10%
SLVT share of cells                8.54%                  28%
Static IR drop at SS               1.54% at 146.4 mW      3%
Standard-cell area                 13,748.7 um2           --
=================================  =====================  =========

Own checks
----------

Every own check of ``make signoff`` passed on the final database, and
``make signoff`` exited with 0:

- The floorplan check passed (14 of 14).
- The clock check passed with run 015's figures, every line the same
  (``runs/016/final_check_clocks.txt``).
- The cell check passed: 3,936 hold buffers are 2.38% of the standard-cell
  area, and 8.54% of the cells (7,942) are SLVT.
- The scan shift simulation passed 16 of 16 chains (11,861 flops, 1,580
  shift cycles at 100 MHz on the final netlist).
- The four-state simulation passed.
- The macro table equalled ``doc/macro_clocks.rst`` on every row, byte for
  byte.
- The reset tests from random register values passed on all ten seeds (40
  runs, 239 s).
- ``make handoff-check`` passed: 541 port bits, 54 legal top cells, 0 route
  violations with 4 of 4 buses on reserved M7 tracks, Liberty against flat
  timing +6.7 ps at SS setup and -1.6 ps at FF hold on 31 pins, and 247 GDS
  cells with 6 listed empty SRAM cells.

So the RTL, constraints and flow of 0d0abaf are signed off by one
``make signoff`` from a clean checkout. The layout picture in the README is drawn from this
run's final DEF. The integration notes' figures for views, port timing and
supplies are still run 011's.
