Run 010: the scripted clock trunk, tried on run 009's placement
===============================================================

Run 009 missed the insertion cap (359.3 ps at SS against 350) because the
trunk of the plan was never built. The tree builder hung 58 clock gates on
the clock pin, balanced the 760 ungated flops to the slowest gated group
with six delay buffers (191.7 ps), and reached the latest flop over a
130 um leaf wire. Run 009's trim of those delay buffers gained nothing,
because the gated groups, whose gates served flops across the whole die,
set the target. Run 010 builds the trunk of the plan and changes the clock
gates to serve one region each. Every trial starts from run 009's placed
database (``3_place.odb``), so the trees are compared on the same cells.

Figures in this record are late arrivals at the flop clock pins at SS
with the functional constraints, as ``scripts/check_clocks.tcl`` reads
them, unless said otherwise. "Tree stage" is placement parasitics with
clock wires on M5, as the tree builder estimates them; "global route" is
the parasitics of the global route's guides.

What was tried
--------------

=====  ===============================================  ====================  =================
Trial  Tree                                             Tree stage (ps)       Global route (ps)
=====  ===============================================  ====================  =================
009    run 009's tree, for comparison                   259.8 to 372.5        271.1 to 395.5
E1     trunk stages on each row, tree builder from the  513.4 to 572.3        not run
       pin
E2     same trunk, tree builder on the branch and       180.2 to 404.7        not run
       gated nets only
E3     balanced trunk (mid-height stage, one stage a    218.2 to 366.6        222.2 to 381.8
       half), gates split by region
E4     E3, delay cells at early groups (60 ps window)   306.3 to 365.7        not run
E5     gates at the branch point on one branch net      276.3 to 335.3        277.6 to 348.3
E6     E5 with BUFx24 branch buffers                    latest 341.0          not run
E7     gate buffers of ten gates on the half stage      275.4 to 335.4        not run
E8     branch buffer, gate buffers and region root      281.5 to 341.0        not run
E9     E8 with groups over 300 flops halved             277.8 to 337.5        not run
T13    E9 with the trunk rule, macro taps, repair       283.6 to 343.0        226.4 to 328.0
=====  ===============================================  ====================  =================

E1 placed the trunk stages and let the tree builder start from the pin.
It took each trunk net for a clock net of its own and buffered it again
with two levels, then balanced with 185 delay buffers. Given only the nets
below the branch points (``-clk_nets``), the builder leaves the trunk
alone (E2) but no longer balances one gated net against another, so the
spread grew to 224 ps. A trunk with equal paths to every branch point (E3)
and delay cells at the roots of early groups (E4,
``flow/clock_balance.tcl``) brought the spread within 60 ps.

The latest flops then sat behind gates that the builder reached over three
levels of its own tree, zig-zagging from the branch buffer to gates at the
far corners of their flops. Putting the gates at the branch point (E5) took
30 ps off, but one branch buffer then drove up to 41 gates, with 135 ps of
slew at the farthest. Gate buffers of at most ten gates each (E7 on the
half stage, E8 behind a branch buffer) fixed the slew; a gate over 1,231
FFT flops then needed four levels below it, and halving groups over 300
flops (E9) took the latest to 337.5 ps.

T13 is E9 with the trunk nets at twice the width and spacing (since
reduced to twice the spacing, see below), the macro branch fed from macro
stages of the trunk (below), and the flow's own timing repair after the
tree and at global route, which E1 to E9 skipped.

Macro clock lead
----------------

Run 009's macro branch tapped tree nets near each macro, two levels above
the leaves. On the new tree those taps gave leads from 2 to 92 ps at FF,
because the nets that arrive early enough are few and far from the east
macros. Each macro group now gets a tap buffer beside its pins, fed from a
macro stage of the trunk for its half and its side of the trunk line, and
the flow picks no stage, one or two between the tap and the pins. At the
tree stage the leads read 38.6 to 56.0 ps at FF; ``u_coef_mem_1`` (38.6
ps) and ``u_repeat_mem`` (41.4 ps), the farthest from the trunk, are the
low ones. The ECO's lead step now acts below 38 ps and above 55 ps as it
reads them, because it read run 009's leads 2.1 to 4.8 ps short of the
final table (7.1 ps on ``u_fft_bank_a_2``).

Parasitics that did not correlate
---------------------------------

The first global-route check of T13 read 240.9 ps, 88 ps under the
in-session estimate. Its SPEF reader had printed 1,001 warnings of the form
``pin clk_core_trunk_middle:14 not found``: the trunk nets were named like
the buffers that drive them, so every node of such a net read as a pin of
that buffer and the net lost its parasitics. Nets of the trunk and branch
points are now named ``<cell>_net``. With T13's nets renamed, the check read
226.4 to 328.0 ps at SS and 156.8 to 230.8 ps at FF, in line with the
in-session estimate (264.6 to 329.5 ps). Run 009's own tree-stage check
read 453 ps against 359 ps routed, because it estimated clock wires at the
platform's 51 ohm/um; the checks now estimate them on M5 as the tree was
built, which read run 009's tree at 372.5 ps.

T13 at global route
-------------------

``scripts/check_clocks.tcl`` on the global route (nets renamed):

=========  ======================  ==========  ==========
Corner     Insertion, clk_core     clk_half    Skew, both
=========  ======================  ==========  ==========
SS         226.4 to 328.0 ps       286.2 ps    60.0 ps
FF         156.8 to 230.8 ps       191.9 ps    45.7 ps
=========  ======================  ==========  ==========

By segment at SS, the worst figures were 142.9 ps from the pin to a branch
point (budget 120), 80.0 ps from a branch point to a gate
(``u_cordic.u_datapath_gate`` copy ``2_east_0``, budget 40) and 127.3 ps
for a gate and its tree (budget 170). The trunk is over its share and the
gate segment under it, so the total meets the 330 ps aim. clk_half to
clk_core hold at FF was +7.3 ps. Timing at global route (func, SS) was
-78.1 ps with 115 endpoints failing, on a reciprocal path whose two gates
lie in different regions, so that the capturing flop is clocked 40 ps
before the launching one.

T13's detailed route
--------------------

The detailed route of T13 did not converge. Its first iterations followed
run 009's (7,260 and 5,173 violations after the first two, against 6,741
and 5,026), but after 23 iterations and 2 h 24 min it still held 27
violations, all rect-only, on M4 (6) and M5 (21):

::

    [INFO DRT-0199]   Number of violations = 27.
    Viol/Layer          M4     M5
    Rect Only            6     21

Every routing layer of the kit from M2 to M7 is rect-only, and the only
wires of T13 that are not of the layer's width are the trunk nets, which
had twice the width. A wide wire that meets a via or a pin of normal width
makes a shape that is not a rectangle. The route was stopped before it
wrote its database, so the nets were not read; the cause is taken from the
kind of violation. The trunk rule is now twice the spacing only, as the
tree builder's own rule on the root nets is. The global-route figures above
did not count the extra width, so they stand.

No routed figure of the new tree was measured in this run. The correlation
of tree stage, global route and route is that of run 009's tree: 372.5
and 395.5 ps at SS from in-session estimates at the tree stage and global
route, and 359.9 ps extracted from its route before the ECO. For the new
tree it comes from the next full ``make signoff``.
Report excerpts of T13 at global route are in ``runs/010/``.

