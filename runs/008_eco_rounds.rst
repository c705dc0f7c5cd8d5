Run 008: ECO parasitics, scan-enable slew and a second ECO round
=================================================================

Run 008 repeats the ECO and the stages after it on the routed database of
run 007, in the same clone, first at commit 96e9c10 (one ECO round) and
then at 7046441 (a second round on top of the first). Detailed routing is
not repeated: the router's output (``5_3_fillcell.odb``) is that of run
007, which was itself equal to run 005's.

Causes of the run 007 misses
----------------------------

Three causes were found by reading the run 007 databases in OpenROAD
sessions of our own, before and after its ECO:

- The worst hold miss (-13.9 ps at FF, ``divider_handoff`` to
  ``u_reciprocal.gen_stage[0].u_stage.q[51]/SI``) is not behind a clock
  buffer of the ECO, as the run 007 record said. Before the ECO this path
  had +17.0 ps: ``divider_handoff`` drove five loads with 110 ps of slew.
  The slew pass that ran after hold repair split that net and left the scan
  input on the fast half (33 ps from clock to output instead of 58 ps).
  The other misses were behind the new clock buffers.
- The ECO read the extracted SPEF and nothing else, so every net that the
  repair added was timed with no wire (OpenROAD's EST-0027, "no estimated
  parasitics"). The repeater ``wire18845`` (HB1xp67) was given a 20 fF
  wire after routing and reached 385.7 ps of slew.
- ``repair_design`` leaves nets under case analysis alone, and the
  functional constraints hold ``scan_enable`` at 0. The scan-enable net of
  ``u_cordic`` (85 loads, 113 fF at FF, 5.4 kOhm in all its wire segments) stayed at 320.4
  ps. With the enable left free for the slew pass, one ``repair_design``
  took it to 125 ps.

Changes
-------

``flow/eco.tcl`` now estimates every net from placement and then reads
the SPEF, so the routed nets keep their extracted parasitics and the
resizer estimates each net it adds or changes. A trial showed both halves
of that: a routed net read back exactly its SPEF capacitance (16.02 fF
against 14.16 fF estimated), and a net made by ``insert_buffer`` got an
estimate of 14.0 fF. Slew repair runs with ``scan_enable`` free, and hold
repair runs once more after the last slew pass. Timing repair keeps the
enable held, because with it free the enable's paths at 1 GHz read -102.9
ps of setup over 10,002 endpoints, which sign-off times only in shift mode
at 100 MHz. The clock step puts the buffer of a far flop group halfway
along its wire instead of beside the flops.

First round
-----------

With these changes the ECO (commit 96e9c10) read the run 007 database
before its ECO exactly as before (setup -34.8 ps, hold -6.5 ps), gave 33
far flops a buffer halfway and 14 early flops a stage, repaired 58 slew
violations (71 buffers, 9 resizes) and setup, and needed 406 hold buffers
where run 007 took 1,375. Its own session then read setup +6.9 ps, hold
+10.0 ps and no slew or capacitance violation. The incremental route took
56 minutes (38.9 GB) and ended with 0 violations, without a retry.
Legalization moved new cells by up to 27.3 um.

The final database of this round, timed by ``flow/report_timing.tcl`` on
its extracted SPEF:

=================================  ==============  ==============
Figure                             Run 007         Run 008, round 1
=================================  ==============  ==============
Setup WNS at SS                    +6.4 ps         -17.6 ps (3 endpoints)
Hold WNS at FF                     -13.9 ps (10)   -1.7 ps (2)
Hold WNS at TT / SS                -8.3 / -0.3 ps  +12.7 / +17.7 ps
Insertion at SS, own check         374.7 ps        375.4 ps
Skew at SS / FF, own check         83.5 / 60.3 ps  84.2 / 60.9 ps
Hold buffers, share of cell area   3.42%           3.38%
=================================  ==============  ==============

The three setup misses start at ``u_bin_unit.u_control.issue_kind[7]`` and
end at ``u_cmul.u_operand.q[79]``, ``q[59]`` and ``q[49]``. The path runs
through ``hold19073`` (HB4xp67), a hold buffer of this round that takes
114.6 ps at SS on its routed load, which the repair had estimated from
placement. The clock figures did not move: the halfway buffers still leave
``u_bin_unit.u_normalize.u_out`` the latest group (369 ps in the ECO's
session against a mean of 318 ps, 356.7 ps before the buffer).

Second round
------------

Commit 7046441 runs the ECO a second time on the first round's routed
database and its own extraction, without the clock step. In the clone the
first round's database (after the register names stage) was copied by hand
to ``5_route_eco1.odb``, and ``5_route.done`` and ``5_eco.done`` were
touched, so that ``make signoff`` took the route and the first round as
done. The first round's script differs from the committed one only in the
guard of the clock step and the place of ``remove_fillers``. Its first try
stopped in the first ``repair_design`` with EST-0104 (inconsistent
parasitics state). The same round ran in a trial session once the fillers
were removed ahead of the estimate, which is commit 97866f6. The second
try read setup -17.6 ps and hold -1.7 ps, exactly as the final report of
the first round, and repaired 5 slew violations (6 buffers), 11 setup
endpoints (7 resizes) and 108 hold endpoints (86 hold buffers).
The route took 50 minutes (38.7 GB) and ended with 0 violations, and
legalization moved new cells by up to 36.5 um.

Result
------

``make signoff`` went on from the second round through the register names
stage (0 flops renamed, since the first round's database already had the
names), the final stage, the GDS, the views, ``signoff run`` and the own
checks. The sign-off run reported SIGNOFF FAIL only because the slack and
electrical rows of the pending list had nothing left under them, and the
clock slew at TT had not been listed. With the list brought up to date,
``signoff run`` was run again whole on the same database. It gave SIGNOFF
OPEN with 26 checks passing and clocks and record open (verdict lines in
``runs/008/signoff_summary.txt``).

=================================  ==============  ==============  ==============  =========
Figure                             Run 007         Run 008,        Run 008,        Limit
                                                   round 1         round 2
=================================  ==============  ==============  ==============  =========
Setup WNS at SS, func              +6.4 ps         -17.6 ps        +9.4 ps         0
Hold WNS at FF / TT / SS           -13.9 / -8.3    -1.7 / +12.7    +5.6 / +13.5    0
                                   / -0.3 ps       / +17.7 ps      / +17.2 ps
Data pins over their slew limit    5 (385.7 ps)    --              0               0
Flop clock pins over 60 ps at TT   0               --              3 (71.3 ps)     0
Insertion at SS, own check         374.7 ps        375.4 ps        375.1 ps        350 ps
Skew at SS / FF, own check         83.5 / 60.3     84.2 / 60.9     84.3 / 60.4     80 ps
clk_half to clk_core hold at FF    +12.8 ps        +12.9 ps        +13.1 ps        0
Hold buffers, share of cell area   3.42%           3.38%           3.46%           10%
SLVT share of cells                8.23%           8.23%           8.23%           28%
=================================  ==============  ==============  ==============  =========

Round 1 figures are from ``flow/report_timing.tcl`` and the own checks of
the stage (the sign-off run of round 1 was stopped, since round 2 was
started on its database); round 2 figures are from ``signoff run`` and the
own checks of ``make signoff``. Every other sign-off check passes, with DRC
0, LVS clean and 1.54% of IR drop at 145.5 mW, as in run 007. The worst
path of each mode, corner and check is in ``runs/008/worst_paths.txt``.
The excerpt of run 007 took the first path of each report, which is a
reset path, where this one takes the path with the least slack.

The new clock slew miss is the price of the halfway buffers. The three
pins are flops of ``u_cmul.u_operand`` behind such a buffer, where the
buffer beside the flops in run 007 left none over 60 ps, and the halfway
place gave the latest flops nothing (375.1 ps against 374.7 ps). The ECO's
session read these edges at 17 ps with the clock wires estimated on M5,
well below what the route gave. Putting the buffers back beside the flops
is the next step.

The insertion and skew misses are set by ``u_bin_unit.u_normalize.u_out``,
a far group that the buffer makes later still. A trial on the database
before the ECO (not in the flow) fed each far group's buffer from the net
above its leaf buffer instead of the leaf net, so that it takes the leaf
buffer's place. It read the ``u_out`` groups at 320 ps instead of 369 ps
and the ``u_cmul.u_operand`` groups at 297 to 312 ps instead of 330 to
347 ps, against a mean of 318 ps. Those readings lack the parent net's new
wire, because the parent's SPEF has no node for the new pin, so they are
early by a few ps. Without the far groups the latest flop is
``u_bin_unit.u_control.seq_wdata[31]`` at 359.1 ps, so insertion would
still miss 350 ps.

The own checks of the chain: the scan shift simulation passed 16 of 16
chains (11,861 flops), the four-state simulation passed, the cell check
passed (hold buffers 3.46%, SLVT 8.23%), the floorplan check passed, and
the macro clock table equalled ``doc/macro_clocks.rst`` (run 007) within
its tolerance of 5 ps, with 12 of 19 macros in the lead window at FF. The
clock check failed on insertion and skew as in the table.

``runs/signoff.csv`` was then written by ``signoff run signoff/minyar_ce.toml
--record`` on the same database, so the record check compares later runs
with these figures. That run passed the same 26 checks, and record failed
only on its own pending row, which is now removed.
