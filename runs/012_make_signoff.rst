Run 012: make signoff of commit f7fe301, signed off
===================================================

Run 012 is one ``make signoff NUM_CORES=8`` in a fresh clone of commit
f7fe301, in the same folder as run 011, whose parent holds the locked copy of
the limits, so the lock was compared. Nothing in the clone was edited
during the run. Commit f7fe301 has the RTL, constraints and flow of
bbedfc8 (run 011) and differs from it only in documents, records, the
pending list, and the record and macro table renewed from run 011's
database. The run repeats run 011 to show that one ``make signoff`` of one
commit passes everything, which run 011 could not do with the old record
and table.

The run started at 01:49 UTC and took 6 h 58 min at 8 threads, with 37.0
GiB of resident memory at most, 84 minutes more than run 011. The detailed
route took 2 h 9 min against 1 h 34 min, while the trials of run 013 and a
run of the CI script shared the machine, and the two ECO routes 13 and 8
minutes more with the machine to themselves. The rest of the difference
was not traced.

Same database
-------------

The run rebuilt run 011's design step for step. ``3_place.odb`` and
``4_cts.odb`` are byte for byte those of run 011. The global route
(849,526 um of wire), the detailed route's violations in each iteration
(35,100, 6,709, 5,337, 257 and so on to 0), the ECO's clock step and both
ECO routes printed the same lines as in run 011. The routed database
(``5_route.odb``), the final DEF and the netlist are byte for byte those of
run 011, and the SPEF and the GDS differ from them only in their time stamps.

Sign-off
--------

``signoff run signoff/minyar_ce.toml``, within ``make signoff``, gave:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS minyar_ce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with ``runs/signoff.csv``,
written from run 011's database, and every figure matched. The verdict
lines are in ``runs/012/signoff_summary.txt`` and the worst path of each
mode, corner and check in ``runs/012/worst_paths.txt``.

=================================  =====================  =========
Figure                             Run 012                Limit
=================================  =====================  =========
Setup WNS at SS, func              +11.9 ps               0
Hold WNS at FF, TT, SS             +9.7, +14.6, +25.2 ps  0
Flop clock slew at TT (sign-off)   53.8 ps                60 ps
Clock skew, port register skew     55.4, 27.4 ps          80, 50 ps
Insertion at SS / FF, own check    320.0 / 233.0 ps       350 ps
clk_half to clk_core hold at FF    +18.8 ps               0
Macros leading by 40 to 60 ps, FF  13 of 19               19
Hold buffers, share of cell area   2.48%                  10%
SLVT share of cells                9.02%                  28%
Static IR drop at SS               1.54% at 146.4 mW      3%
Standard-cell area                 13,748.8 um2           --
=================================  =====================  =========

The figures are those of run 011, digit for digit.

Own checks
----------

Every own check of ``make signoff`` passed on the final database, and
``make signoff`` exited with 0:

- The floorplan check passed (14 of 14).
- The clock check passed with run 011's figures, every line the same
  (``runs/012/final_check_clocks.txt``).
- The cell check passed: hold buffers are 2.48% of 13,748.8 um2 of
  standard cells, and 9.02% of the cells are SLVT.
- The scan shift simulation passed 16 of 16 chains (11,856 flops, 1,580
  shift cycles at 100 MHz on the final netlist).
- The four-state simulation passed.
- The macro table equalled ``doc/macro_clocks.rst`` on every row.
- The reset tests from random register values passed on all ten seeds
  (40 runs, 150 s).
- ``make handoff-check`` passed with run 011's figures: 541 port bits, 54
  legal top cells, 0 route violations with 4 of 4 buses on reserved M7
  tracks, Liberty against flat timing +5.3 ps at SS setup and -1.6 ps at FF
  hold on 31 pins, and 243 GDS cells with 6 listed empty SRAM cells.

Not met
-------

The plan's macro clock lead is still missed on six macros, with the figures
of run 011: the five running-average banks lead their registers by 23.0 to
32.6 ps at FF and ``u_coef_mem_1`` by 38.0 ps. Every macro path meets setup
and hold. The cause and the new macro branch are in the record of run 013,
which changes the flow after this commit, so the next ``make signoff`` moves
the record and the macro table again. The trunk and branch segments of the
clock stay over their shares (148.4 and 76.7 ps at SS against 120 and 40
ps) within the 320.0 ps total.
