Run 014: make signoff of the sampled core reset, stopped in the ECO route
=========================================================================

Run 014 is one ``make signoff NUM_CORES=12`` in a fresh clone of commit
0a6cb22, the first RTL in which the register domain and the core's sequence
path see the core reset only through sampling flops, with the macro clock
branch of run 013. Its parent folder holds the locked copy of the limits.
At 16:45 UTC, while the clock tree was built, the clone was fast-forwarded
to 5d93b75, which adds the bench's new reset checks and ``make port-reset``
and changes no file that the flow reads. The run started at 16:10 and
stopped at 19:23 in the first ECO round, 3 h 5 min in, with 40.6 GB of
resident memory at most.

Up to the route
---------------

Synthesis gave 87,557 cells (11,908 um2) with 11,865 flops, three more than
run 011: two samplers of two flops and the refused flag, less the two flops
of the old ``clk_half`` synchronizer. The floorplan check passed 14 of 14 on
the placed design, with 11,861 scan flops in the 16 chains and the four
synchronizer flops outside them. Stage times at 12
threads: synthesis 3 min, floorplan and placement 9, clock tree 11, global
route 20 and detailed route 1 h 12 min.

The branch builder read every macro's lead between 39.7 and 55.7 ps at FF
(``u_average_mem_4`` lowest). At global route the design stood at:

=============================  ================  ================
Figure at global route         Run 011           Run 014
=============================  ================  ================
Setup WNS / TNS at SS          -35.2 / -285.7    -55.7 / -797.6
Hold WNS at SS / FF            +18.9 / --        +20.9 / -1.0
Overflow                       0                 0
=============================  ================  ================

The worst setup paths are inside ``u_bin_unit.u_reciprocal``, which the
reset change does not touch. The detailed route took the violations from
33,738 through 6,346, 4,950, 254, 12 and 2 to 0.

ECO round 1
-----------

The ECO's clock step read the leads on the routed database and put one
stage after the tap of each macro above 55 ps::

    eco clock: macro u_average_mem_1.u_macro leads 39.8 ps at FF, 55.4 ps before, 1 stages
    eco clock: macro u_capture_mem_1.u_macro leads 40.8 ps at FF, 55.5 ps before, 1 stages
    eco clock: macro u_repeat_mem.u_macro leads 44.6 ps at FF, 58.4 ps before, 1 stages
    eco clock: macro u_seq_mem.u_macro leads 54.1 ps at FF, 54.1 ps before, kept

Seven macros got a stage and twelve were kept, so all 19 read 39.8 to 54.6
ps at FF after the step. The repair then took setup from -28.8 to +10.2 ps
and inserted 1,249 hold buffers for 1,273 endpoints inside the 10 ps hold
margin, with 1,371 new or resized cells in all.

The incremental route stopped three times on a pin without an access point,
each time on a cell that the ECO had not changed::

    [ERROR DRT-1231] Pin u_bin_unit.u_normalize.u_magnitude.q\[116\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_bin_unit.gen_unit\[1\].u_cmul.u_low.q\[66\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_bin_unit.u_reciprocal.gen_stage\[5\].u_stage.q\[30\]$_DFFE_PP_/D does not have access point
    [ERROR FLW-0975] Detailed route failed after 3 attempts: DRT-1231

The ECO script destroyed the wires of the stopping pin's net after each
stop, which was enough in runs 007 to 012, where the rounds added tens of
hold buffers. With over a thousand new cells the router met a new such pin
in every attempt, 5 to 30 minutes in.

Second ECO attempt
------------------

Commit ec31bc1 destroys, before the first attempt, the wires of every data
net on a cell in the same row within 0.2 um of a new or resized cell, so
that the router routes them again from their guides. A stop on a pin
clears the nets of that cell and its neighbours, and a third stop destroys
every signal wire and routes again from the guides. ``make signoff`` was
started again in the same clone at 19:32 with this script, from the routed
database. The repair repeated the first attempt's figures, and the new step
printed::

    ECO route: 1371 new or resized cells, 2706 cells beside them, wires of 2868 nets destroyed

The route went from 12,379 violations to 1,817 and then stopped again, 20 s
into its second iteration, on a flop that is neither changed nor beside a
changed cell::

    [ERROR DRT-1231] Pin u_bin_unit.gen_unit\[1\].u_cmul.u_operand.q\[100\]$_DFF_P_/SI does not have access point
    Route attempt 1 stopped at u_bin_unit.gen_unit\[1\].u_cmul.u_operand.q\[100\]$_DFF_P_/SI: wires of 12 nets destroyed

The second attempt went from 14,242 violations to 3,640 and stopped early
in its second iteration on the pin that had ended the first run's third
attempt::

    [ERROR DRT-1231] Pin u_bin_unit.u_reciprocal.gen_stage\[5\].u_stage.q\[30\]$_DFFE_PP_/D does not have access point
    Route attempt 2 stopped at u_bin_unit.u_reciprocal.gen_stage\[5\].u_stage.q\[30\]$_DFFE_PP_/D: wires of 7 nets destroyed

The stops come when the router rips up a net in a later iteration, not
while it routes the nets that the ECO changed, so clearing around the
changed cells does not reach them, and the same pin stopping both runs
points at that cell's pin access rather than at the wires alone. The third
attempt had just started when the run was stopped (a stop there destroys
every signal wire for a fourth), so no final database, sign-off or own
check exists for HEAD's RTL.

Next
----

The pins without access can be found before the route: ``pin_access`` on
the ECO's database lists them, and their nets and neighbours can be cleared
at once instead of one stop at a time. Failing that, an ECO round with
hundreds of new cells can destroy every signal wire and route from the
guides, at about the cost of the first detailed route (1 h 12 min at 12
threads). The 1,249 hold buffers of round 1, against 10 ps of margin, are
also worth reading. The worst endpoints were scan inputs (``/SI``), and how
many of the 1,273 were was not counted.

Run 015 found the cause of the stops on this run's routed database and
continued from it (``runs/015_make_signoff.rst``).
