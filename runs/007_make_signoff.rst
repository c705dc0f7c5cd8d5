Run 007: make signoff from a clean checkout
===========================================

``make signoff`` was started on a clean clone of commit 2171036, with an
empty build folder and ``NUM_CORES`` = 8. Synthesis gave a netlist byte for
byte equal to that of run 005, and floorplan, placement, clock trees,
global route and detailed route (82 minutes, 36.6 GB) repeated run 005:
the global-route metrics were equal in every field.

ECO stage
---------

The ECO of this commit adds a clock step (``flow/eco_clock.tcl``) ahead of
data repair, and wider margins. On the extracted parasitics at SS the
clock step found the earliest flop at 252.3 ps against a mean of 317.8 ps,
gave 33 flops whose clock edge was over 50 ps a buffer beside them, and 17
flops more than 35 ps early a stage of their own (two rounds). The earliest
flop then read 284.8 ps (new nets not yet extracted). The latest flop,
359.1 ps, was left alone, because the next size up of its branch buffers
moved it by less than 1 ps in a trial on the run 005 database.

The first attempt repaired hold with 15 ps of margin, which took 3,983
hold buffers, and the incremental route stopped after 45 minutes with
DRT-1231 (no access point at ``u_bin_unit.u_field.q[97]/SI``), so
``make signoff`` ended there. Commit 516c79f lowered the hold margin to
10 ps (1,375 hold buffers) and made the script destroy the wires of such a
pin's net and route again. ``git pull`` and ``make signoff`` in the same
clone ran the ECO again on the unchanged routed database, and the route
stopped on the same pin. The retry found no pin name, because the log file
lagged the router. Legalization had moved cells by up to 26.6 um, untouched
ones among them, which leaves their routed wires where the cells were.
Commit f049377 locks the untouched cells around legalization, so that only
new and resized cells move, and reads the router's messages from a copy
captured in the session. The third ``make signoff`` in the clone ran from
there.

Netlist against the RTL
-----------------------

The sign-off comparison of the final netlist with the RTL had reported
1,636 of 11,798 registers unmatched in runs 005 and 006, with 153 RTL
registers and 59 netlist registers without a partner. Synthesis packs the
CORDIC tag pipeline (``tag``, 17 stages of 3 bits) into one 51-bit word
and names its flops ``tag[0][0]`` to ``tag[0][50]``, where the RTL reads
``tag[stage][bit]``. The other orphans were registers that synthesis
merged with an equal one (sign-extension bits, repeated select bits),
8 constant bits it removed, and 28 bits of vectors the comparison took for
recoded state registers. Probes with ``signoff run --only rtl`` in a
scratch folder:

=============================================================  ==============================
Netlist                                                        rtl check
=============================================================  ==============================
flow synthesis as it is                                        1,636 registers unmatched
every flop kept (no merging), 195 more flops                   pass
``tag`` mapped to flops before memory sharing                  pass
run 006 final database, 48 tag flops renamed                   pass (equiv passes too)
=============================================================  ==============================

The flow now renames the 48 packed flops to ``tag[k/3][k%3]`` on the routed
database (``flow/register_names.tcl``, stage ``5_names.done``), which
changes nothing but instance names. Mapping ``tag`` before memory sharing
in synthesis would give the same names at the source, and is left for the
next synthesis, since it changes the netlist.

Result
------

The third ``make signoff`` routed the ECO with 0 violations (router
iterations from 5,626 violations down to 0), and went on through the
register names stage (48 tag flops renamed), the final stage, the GDS, the
views (LEF abstract and one Liberty model a corner), ``signoff run`` and
the project's own checks. Legalization moved new cells by up to 36.3 um
with 92,803 untouched cells locked.

=================================  ==============  ==============  =========
Figure                             Run 006         Run 007         Limit
=================================  ==============  ==============  =========
Setup WNS at SS, func              +1.6 ps         +6.4 ps         0
Hold WNS at FF / TT / SS           -4.5 / -0.1     -13.9 / -8.3    0
                                   / +4.1 ps       / -0.3 ps
Hold endpoints missed at FF        1               10              0
Data pins over their slew limit    3 (320.4 ps)    5 (385.7 ps)    0
Flop clock pins over 60 ps at TT   22 (82.0 ps)    0               0
Port register skew at SS           61.5 ps         within 50 ps    50 ps
Netlist against the RTL            fail (1,636)    pass            --
Insertion at SS, own check         359.9 ps        374.7 ps        350 ps
Skew at SS / FF, own check         101.7 / 79.9    83.5 / 60.3     80 ps
clk_half to clk_core hold at FF    +12.7 ps        +12.8 ps        0
Hold buffers, share of cell area   2.42%           3.42%           10%
SLVT share of cells                8.31%           8.23%           28%
=================================  ==============  ==============  =========

The clock step did what it was for: no flop clock pin is over the slew
limit, the port registers are within the port skew, and the skew fell by
18 ps at SS and 20 ps at FF. It also cost what the trial could not show.
The buffers beside far flops carry the long wire that the leaf buffer
drove before (``eco_clock_4`` takes 40.8 ps at FF), so those flops came
out later than the repair saw, with the new nets not yet extracted. The
latest flop moved from 359.1 to 374.7 ps at SS, and the ten hold misses
are all paths into flops behind these buffers, which the hold repair timed
with unrouted clock nets. Placing such a buffer near the leaf buffer
instead, and extracting the new clock nets before data repair, are the
next steps. The scan-enable slews at FF were not repaired although the
repair ran twice with 20% margin, and ``u_cmul.u_result.q[57]/D`` is a new
one behind a repeater of the ECO.

The sign-off run of the ``make signoff`` chain said SIGNOFF FAIL only
because the clocks check now passes and its pending row was still there.
With the pending list brought up to date, ``signoff run`` was run again
whole on the same database.

The own checks of the chain: the scan shift simulation passed 16 of 16
chains (11,861 flops), the four-state simulation passed, the cell check
passed (hold buffers 3.42%, SLVT 8.23%), the floorplan check passed, and
the clock check failed on insertion and skew as in the table. Report
excerpts are in ``runs/007/``: the worst setup and hold path of each mode
and corner from the second ``signoff run`` (``worst_paths.txt``) and its
verdict lines (``signoff_summary.txt``).

The macro table of run 007 differed from that of run 006 by more than the
tolerance on two rows (setup of ``u_average_mem_0`` at SS, hold of
``u_average_mem_4`` at SS), so the check failed in the chain, as it must on
a new layout. ``doc/macro_clocks.rst`` is now the table of run 007: 12 of
19 macros lead their registers by 40 to 60 ps at FF, the other seven by
36.4 to 81.9 ps.

The second ``signoff run`` on the same database, with the pending list of
this commit, ended SIGNOFF OPEN: 25 checks pass, and slack, electrical and
record are open on their pending rows. The lock check had nothing to
compare in the clone, which lies outside the project's home. The whole
chain has not yet been run in one go from a clean checkout of the commit
that holds the final ECO.
