Run 015: the ECO of run 014's routed database, signed off
=========================================================

Run 015 takes run 014's routed database, the layout of the sampled core
reset (commit 0a6cb22), through both ECO rounds, the final stage, the views
and the sign-off, in the same clone with ``make signoff NUM_CORES=12``.
Commits after 0a6cb22 change no input of the stages up to the detailed
route: the bench and ``make port-reset``, documents, the crossing reason of
the sign-off configuration, and the three flow scripts below. The clone was
fast-forwarded four times:

- 5fc802d, from 21:27 UTC: the ECO routes an ECO of more than 200 changed
  cells from the guides. ECO round 1 ran with it.
- cce4f6d, from 23:33: the boundary search below runs before every ECO
  route. ECO round 2 ran with it. It changes nothing in round 1 on this
  database, whose 58 such nets are all data nets, whose wires round 1
  destroys in any case, so ``flow/eco.tcl`` was given its old time stamp in
  the clone and round 1 was kept.
- 941b7b8, from 01:55: the CORDIC register names below. The names step and
  everything after it ran again with it.
- ce39717, from 03:03: the renewed record and macro table, and the
  synthesized netlist with the same names for the sign-off. Only the
  sign-off recipe of ``make signoff`` ran again (``flow/eco.tcl``, whose
  comment it changes, was given the old time stamp again).

Why run 014's ECO routes stopped
--------------------------------

Run 014's incremental ECO routes stopped five times with DRT-1231 ("Pin ...
does not have access point") on cells that the ECO had not touched. Two
probes in scratch sessions on run 014's routed database (not committed)
found the cause:

- Pin access computed again in a fresh session changed none of the
  preferred access points of the 324,821 cell pins on routed nets, so the
  access points are not what moves between sessions.
- A search of every routed net for a wire point that lies on one of the
  net's own pin shapes, exactly on a gcell grid line, and is not that pin's
  access point found 58 nets, none a clock net. All four pins that stopped
  run 014 (``q[116]/SE``, ``q[66]/SE``, ``q[100]/SI``, ``q[30]/D``) are among
  them. On ``u_bin_unit.u_reciprocal.gen_stage[5].u_stage.q[30]/D`` the wire
  arrives on M2 at x = 156,750 nm, which is gcell line 275 (570 nm pitch),
  and goes on 3 nm to the access point at 156,753 nm.

In the router's source, a worker takes a pin into a net when a wire of that
net ends on the pin inside the worker's box, and then looks for the pin's
access points inside the same box. A box whose edge is the gcell line holds the wire's
end and not the access point, and the router stops. The two stops in a
first iteration came on gcell lines 238 and 231, multiples of 7, and the two
in a second iteration on lines 219 and 275, each 2 more than a multiple of
7, as edges of workers 7 gcells wide whose offset changes between
iterations would be; the router's worker settings were not read. Why the
main route and the ECO routes of runs 007 to 012 met no such case was not
established.

``flow/eco.tcl`` now destroys the wires of every such net before each ECO
route, so that the router routes them from their guides, and an ECO of more
than 200 changed cells routes every data net from its guides. Clock nets
keep their wires.

ECO round 1
-----------

The clock step and the repair printed run 014's lines: all 19 macro leads
39.8 to 54.6 ps at FF after seven got one stage, setup from -28.8 to +10.2
ps, 1,249 hold buffers for 1,273 endpoints inside the 10 ps hold margin,
1,371 new or resized cells. Then::

    ECO route: 1371 new or resized cells, wires of every data net (89646) destroyed

The route went from 34,383 violations through 5,190, 3,690, 181, 6, 2 and 2
to 0 in 1 h 22 min, against 33,738 to 0 in 1 h 12 min for the main route.

ECO round 2
-----------

The first round 2, with 5fc802d, cleared the 301 nets beside its 155
changed cells and had reached 15,334 violations in its first iteration when
it was stopped at 23:31 for the boundary search. Round 2 with cce4f6d
repaired 1 setup endpoint and 140 hold endpoints (138 hold buffers) and
printed::

    ECO route: 60 nets end on their own pin at a gcell line: _000680_, _001540_, _001567_, ...
    ECO route: 155 new or resized cells, incremental

The incremental route went from 1,870 violations through 607, 542, 5 and 5
to 0 in 47 min, without a stop.

Register names
--------------

The first sign-off of the final database (01:04) failed one check:

::

    FAIL  rtl          5 of 6 items passed, 880 s
            fail registers: 842 of 11887 registers' next states differ from the RTL: u_cordic_fit.u_cordic.x[3][10], ...
            note: 128 registers of the RTL have no partner: u_cordic_fit.u_cordic.z[9][14], ...
            note: 120 registers of the final netlist have no partner: u_cordic_fit.u_cordic.z[0][17], ...

Synthesis of the RTL of 0a6cb22 packs the CORDIC angle pipeline ``z`` (17
stages of 16 bits) two stages to a word, ``z[0][0]`` to ``z[7][31]`` and
``z[8][0]`` to ``z[8][15]``; the synthesis of runs 011 and 012 did not, and
their comparison passed with the tag names alone. The fan-in of the flops on
the final database gives the stage of each bit: ``z[0][16]`` takes
``z[0][0]`` alone, ``z[0][31]`` takes ``z[0][13]`` to ``z[0][15]`` with
``rotate[0]`` and ``y[0][21]``, ``z[1][5]`` takes ``rotate[1]`` and
``y[1][21]``, and ``z[8][0]`` takes ``z[7][16]``. So ``z[e][k]`` is stage
2e + k/16, bit k mod 16. ``flow/register_names.tcl`` (941b7b8) renames them
so on the routed database, through temporary names; on this run's database
it printed ``0 CORDIC tag flops and 256 z flops renamed`` (the tag flops had
been renamed by the first names step), and on a copy of round 1's output
``48 CORDIC tag flops and 256 z flops renamed``. The same sign-off run had
passed every other check and left the record open on one item:
``excepted_endpoints: 8, recorded as 12``.

With the names mended, ``signoff run signoff/minyar_ce.toml --record``
(02:42 to 03:02, after the final stage had run again) passed ``rtl`` (7 of
7) and every other check but one, and wrote ``runs/signoff.csv``:

::

    FAIL  equiv        5 of 6 items passed, 784 s
            fail registers: 713 of 11828 registers' next states differ from the synthesised netlist: u_cordic_fit.u_cordic.x[3][10], ...
    PASS  rtl          7 of 7 items passed, 905 s

The comparison of the final netlist with the synthesized one pairs
registers by name too, and the 256 z flops now had the RTL's names in the
final netlist only (the 48 renamed tag flops had passed it in runs 011 and
012). ``flow/synth_names.tcl`` (ce39717) writes ``1_2_yosys_named.v``, the
synthesized netlist with the same flop instances renamed by the same rule,
nets untouched, and the sign-off configuration reads it; its 323 tag and z
flop names equal those of the final netlist. The record run also failed the
record check only because the pending row for the record had nothing left
to excuse, and ce39717 empties the pending list.

Sign-off
--------

``make signoff`` at ce39717 ran only its sign-off recipe, from 03:03:

::

    PASS  equiv        6 of 6 items passed, 175 s
    PASS  rtl          7 of 7 items passed, 901 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS minyar_ce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the figures with ``runs/signoff.csv`` as the
record run wrote them from the same database, and every figure matched. The
verdict lines are in ``runs/015/signoff_summary.txt`` and the worst path of
each mode, corner and check in ``runs/015/worst_paths.txt``.

Figures
-------

=================================  =====================  =====================  =========
Figure                             Run 012 (f7fe301)      Run 015                Limit
=================================  =====================  =====================  =========
Setup WNS at SS, func              +11.9 ps               +10.2 ps               0
Hold WNS at FF, TT, SS             +9.7, +14.6, +25.2 ps  +7.9, +15.3, +27.1 ps  0
Flop clock slew at TT (sign-off)   53.8 ps                45.3 ps                60 ps
Clock skew, port register skew     55.4, 27.4 ps          52.2, 19.3 ps          80, 50 ps
Insertion at SS / FF, own check    320.0 / 233.0 ps       319.3 / 230.2 ps       350 ps
clk_half to clk_core hold at FF    +18.8 ps               +15.7 ps               0
Macros leading by 40 to 60 ps, FF  13 of 19               19 of 19 (41.1-57.4)   19
Macro clock slew at TT             33.2 ps                39.8 ps                60 ps
Hold buffers, share of cell area   2.48%                  2.38%                  10%
SLVT share of cells                9.02%                  8.54%                  28%
Static IR drop at SS               1.54% at 146.4 mW      1.54% at 146.4 mW      3%
Standard-cell area                 13,748.8 um2           13,748.7 um2           --
Wire                               --                     684,332 um             --
=================================  =====================  =====================  =========

The timing and power figures are those of the sign-off command on the final
database; the insertion, skew and macro figures of ``scripts/check_clocks.tcl``
and ``scripts/macro_table.tcl`` in the final stage checks; the cell shares of
``scripts/check_cells.tcl``. The least margins through a macro are 143.5 ps
of setup at SS on ``u_fft_bank_a_0`` and 10.1 ps of hold at FF on
``u_capture_mem_1`` and ``u_fft_bank_b_3``.

Own checks
----------

Every own check of ``make signoff`` passed on the final database, and
``make signoff`` exited with 0 at 03:48, 45 min after it started:

- The floorplan check passed (14 of 14).
- The clock check passed (``runs/015/final_check_clocks.txt``): insertion
  319.3 ps at SS and 230.2 ps at FF, skew 52.2 ps at SS, ``clk_half`` to
  ``clk_core`` hold +15.7 ps at FF, macro clock slew 39.8 ps at TT. The
  trunk and branch segments stay over their shares (153.9 and 73.5 ps at SS
  against 120 and 40 ps) within the 350 ps total, as in run 012.
- The cell check passed: hold buffers are 2.38% of 13,748.7 um2 of standard
  cells, and 8.54% of the cells are SLVT.
- The scan shift simulation passed 16 of 16 chains (11,861 flops, 1,580
  shift cycles at 100 MHz on the final netlist).
- The four-state simulation passed.
- The macro table equalled ``doc/macro_clocks.rst`` on every row.
- The reset tests from random register values passed on all ten seeds (40
  runs, 201 s).
- ``make handoff-check`` passed: 541 port bits, 54 legal top cells, 0 route
  violations with 4 of 4 buses on reserved M7 tracks, Liberty against flat
  timing +6.7 ps at SS setup and -1.6 ps at FF hold on 31 pins, and 247 GDS
  cells with 6 listed empty SRAM cells.

Not done
--------

The layout was not rebuilt from a clean checkout in one ``make signoff``:
it comes from run 014's routed database and four commits of the clone, two
of them with ``flow/eco.tcl`` given its old time stamp so that round 1 was
kept. A ``make signoff`` of HEAD from a clean checkout would repeat round 1
with the same script path on the same routed database. The figures of the
integration notes other than the macro clocks (views, port timing,
supplies) are still run 011's.
