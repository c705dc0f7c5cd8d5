Minyar-CE release 1.0
=====================

Release 1.0 of the ``minyar_ce`` block is the result of run 011, one
``make signoff NUM_CORES=8`` from a clean checkout of commit bbedfc8 with the
locked limits beside it (``runs/011_release.rst``). Its sign-off was open
only on the record check, whose reference figures were older than the
design, and the comparison of the macro table failed for the same reason.
Run 012 rebuilt the block from a clean checkout of commit f7fe301, which
has the same RTL, constraints and flow with the record and the macro table
renewed from run 011's database. It gave the same databases and views,
SIGNOFF PASS, and a pass from every own check (``runs/012_make_signoff.rst``),
so release 1.0 is signed off. The macro clock lead of the Minyar-CE
specification (section Clock distribution) is missed on six macros. Every
other target is met.

Views
-----

``make views`` writes the views from the final database into
``build/flow/handoff``, and ``make handoff-check`` loads them into a test
top. Both run within ``make signoff``. In runs 011 and 012 every check below
passed, with the same figures.

=============================  ======================================================
View                           Check in run 011
=============================  ======================================================
``minyar_ce.gds``              KLayout merge under a top cell: 243 cells, no
                               duplicate name, 6 empty cells, all of them listed
                               SRAM cells (``minyar_ce_empty_cells.txt``)
``minyar_ce.lef``              951 M7 tracks open at 0.192 um from the first track,
                               none overlapped by any of 69,509 block shapes on M7;
                               M8 shapes only inside the blocked straps; the test
                               top routed 4 buses over the block with 0 violations
``minyar_ce_SS.lib``,          Setup and hold arcs at every input, clock-to-output
``minyar_ce_TT.lib``,          arcs at every output, clock insertion equal to the
``minyar_ce_FF.lib``           clock check's within 5 ps; Liberty against flat
                               timing within +5.3 ps (SS setup) and -1.6 ps (FF
                               hold) at 31 boundary pins
``minyar_ce.v``,               541 port bits agree with the RTL, the LEF and the
``minyar_ce_physical.v``       three models
``minyar_ce.spef``             Read by the flat timing of the test top
``minyar_ce_func.sdc``,        Each read alone in a fresh session, with no
``minyar_ce_shift.sdc``        unconstrained port
=============================  ======================================================

The SRAM macros have only a typical timing view, derated by 10%, so every
figure that passes through them is an estimate. The SPEF holds the kit's one
RC corner. The integration notes say what the top must do with each view.

What is open
------------

============================  ==============================================
Item                          State in run 011
============================  ==============================================
Macro clock lead at FF        13 of 19 macros within 40 to 60 ps; the five
                              running-average banks lead by 23.0 to 32.6 ps
                              and ``u_coef_mem_1`` by 38.0 ps. Every macro
                              path meets setup and hold.
Trunk and branch segments     148.4 and 76.7 ps at SS, over their budget
                              shares of 120 and 40 ps; the total of 320.0
                              ps meets the 350 ps cap
============================  ==============================================
