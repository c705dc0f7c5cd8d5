Run 013: macro clock lead, trials at global route
=================================================

Run 011 left five running-average banks and ``u_coef_mem_1`` short of the
plan's lead of 40 to 60 ps at FF. This record gives the cause, read on run
011's own databases, and two trials of a new macro branch on run 011's
placement, taken through the tree stage and global route. Neither trial was
routed. The change of the second trial, with a new rule in the ECO's clock
step, is in the flow from this commit on, and the next ``make signoff``
is its first route.

Cause
-----

We read each macro's lead on run 011's databases with the formula of the
ECO's clock step (early arrivals at FF, scaled to midway between early and
late). The tree-stage database was read with placement parasitics and the
clock on M5, the global-route database with its global-route parasitics,
and the routed one with its extracted SPEF:

=======================  ===========  ==========  ======  ==========  ===========
Macro                    Builder's    Tree stage  Global  Routed,     Final table
                         own reading              route   before ECO
=======================  ===========  ==========  ======  ==========  ===========
``u_average_mem_0``      39.6         15.4        18.7    22.2        27.6
``u_average_mem_1``      41.6         21.9        24.8    28.4        32.6
``u_average_mem_2``      41.9         6.6         14.1    19.5        23.1
``u_average_mem_3``      42.9         5.8         12.9    19.3        23.0
``u_average_mem_4``      47.7         11.4        18.6    25.0        26.3
``u_coef_mem_0``         46.2         27.1        38.6    44.2        46.9
``u_coef_mem_1``         42.1         21.1        31.2    36.0        38.0
``u_repeat_mem``         42.4         37.9        39.2    43.6        45.9
=======================  ===========  ==========  ======  ==========  ===========

Leads in ps. Every other macro read 43.1 to 56.5 ps at the tree stage.

Two faults show. First, the branch builder read each group's lead as it
built the group, and every later tap on the same macro stage loaded that
stage and slowed the taps already on it. The builder's own figures were
therefore 20 to 37 ps better than the finished tree. Second, the east macro
stages were overloaded. The north one drove seven taps, five of them 66 to
105 um away, and on the route the far taps saw 111 to 134 ps of clock slew
at FF and came in 33 to 40 ps after the stage's output. The west stages
drove three taps each, at 28 to 49 ps of slew::

    STAGE clk_core_trunk_north_macro_east  (80.6,175.0) A 64.2 Y 82.3 slewY 13.2  loads 7
        macro_clock_tap_9   BUFx16f_ASAP7_75t_SL (159.4,200.9) in 122.6 slew 134.1 out 143.3
        macro_clock_tap_4   BUFx16f_ASAP7_75t_SL (136.2,199.5) in 121.1 slew 129.4 out 144.0

That also answers why the ECO step left ``u_coef_mem_1`` at 36.0 ps, under
its threshold of 38 ps. The step's only cure for a short lead was to swap
the branch buffers between the macro and its tap to SLVT. This macro
hung on its tap directly, and the tap was already SLVT, so there was
nothing to swap and the step printed ``kept``. The same held for
``u_average_mem_4``.

Trials
------

Both trials ran the tree stage and global route of the flow at 4 and 3
threads from run 011's ``3_place.odb``, in a scratch work area, and were
read with the same script as above and with ``scripts/check_clocks.tcl`` and
``flow/report_timing.tcl``. Both build every tap before choosing any
group's buffers, and add a macro stage in each half beside the
running-average banks for the macros more than 40 um east of the trunk line.

- T1 fed the two new stages from the trunk's mid-height stage. The extra
  wire slowed every register: the balance step's latest flop went from
  342.5 to 359.6 ps at SS, and global route read 377.9 ps against run 011's
  358.5 ps. The leads at global route were 46.0 to 65.1 ps. Rejected for
  the insertion.
- T2 gave the macro stages a mid-height stage of their own beside the
  trunk's, on the root net. The registers' trunk then drives only the two
  half stages.

==========================================  ==============  ==============
Global route, run 011's placement           Run 011         T2
==========================================  ==============  ==============
clk_core insertion at SS (latest flop)      358.5 ps        357.5 ps
Macros leading by 40 to 60 ps at FF         10 of 19        17 of 19
Lowest and highest lead at FF               12.9, 61.1 ps   34.8, 59.3 ps
Setup WNS, TNS at SS, func                  -35.2, -285.7   -35.2, -251.1
Hold WNS at SS                              +18.9 ps        +19.0 ps
Skew at SS, FF (placement estimate)         54.4, 42.2 ps   53.0, 42.0 ps
clk_half to clk_core hold at FF             +8.0 ps         +8.7 ps
Worst clock pin slew at SS (same)           187.9 ps        42.3 ps
==========================================  ==============  ==============

In T2 the two short macros are ``u_average_mem_0`` and ``u_average_mem_1``
(36.3 and 34.8 ps, each with one buffer after its tap), and the highest is
``u_fft_bank_b_3`` (59.3 ps). In run 011 the far macros read 3.5 to 6.4 ps
more once routed than at global route and the others within 3 ps, so the
route may bring the first two into the window and push the coefficient
memories (56.9 and 54.9 ps) and ``u_fft_bank_b_3`` over 60 ps, which the
ECO's clock step then has to mend. The segments of the register tree did
not move: trunk 167.1 ps, branch 73.6 ps and gate 126.5 ps at SS, against
168.5, 73.7 and 126.5 ps in run 011, both on the placement estimate.

ECO step
--------

The step now acts on a short lead in both cases. A macro behind buffers
after its tap loses them, the one nearest the tap first, while its
predicted lead stays under 55 ps. The lead after a removal is predicted
from the removed buffer's delay less 5 ps, because the changed net keeps
only the parasitics of its routed part and cannot be read. The 5 ps is the
extra delay of a tap that drives its macro directly, 20 to 23 ps at FF on
run 011's route against 17 ps when it drives a buffer. On run 011's routed
database, in a session that stopped after the clock step, it gave:

======================  ======  ==================================  =========
Macro                   Read    Removed                             Predicted
======================  ======  ==================================  =========
``u_average_mem_0``     22.2    driver (15.2 ps), buffer (17.3 ps)  45.9
``u_average_mem_1``     28.4    buffer (17.2 ps)                    41.3
``u_average_mem_2``     19.5    buffer (17.6 ps)                    32.8
``u_average_mem_3``     19.3    buffer (17.9 ps)                    32.9
======================  ======  ==================================  =========

``u_average_mem_4`` and ``u_coef_mem_1`` had no buffer after their tap and
stayed. The prediction was not checked against a route, and the step's
predicted figures are not the final table's.

Not done
--------

Neither trial was detail-routed: run 012 held the machine's memory for its
own route. The T2 tree, the taps-first builder and the ECO rule are first
routed by the next ``make signoff``, which will also renew
``doc/macro_clocks.rst`` and ``runs/signoff.csv``.
