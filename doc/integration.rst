Minyar-CE integration notes
===========================

Minyar-CE is the data-aided 2x2 channel estimator of the 800G coherent DSP,
which has one instance of it. It is delivered as one flat hard block,
``minyar_ce``, in ASAP7 at 1.0 GHz, with 19 SRAM macros and 13,749 um2 of
standard cells in runs 011 and 012. The function and the ports are in the Minyar-CE
specification and the Minyar-CE interface specification.

Views
-----

``make views`` writes every view from the final database of the flow into
``build/flow/handoff``, each in a session of its own.

=============================  ================================================
File                           Contents
=============================  ================================================
``minyar_ce.gds``              Layout as streamed by the flow, SRAM cells empty
``minyar_ce_empty_cells.txt``  The cells that are empty in the GDS
``minyar_ce.lef``              Abstract with the pins as placed
``minyar_ce_SS.lib``           Timing model at SS, for setup at the top
``minyar_ce_TT.lib``           Timing model at TT, for setup at the top
``minyar_ce_FF.lib``           Timing model at FF, for hold at the top
``minyar_ce.v``                Netlist without fill, decap and tap cells
``minyar_ce_physical.v``       Netlist with every cell and its VDD and VSS pins
``minyar_ce.spef``             Parasitics of the kit's one RC corner, for SS,
                               TT and FF alike
``minyar_ce_func.sdc``         Constraints of the functional mode
``minyar_ce_shift.sdc``        Constraints of the scan shift mode
``minyar_ce_README.txt``       How each view is written and what it covers
=============================  ================================================

``make views`` fails when the check of the abstract, of a model or of an SDC
fails. ``make signoff`` rebuilds the block from the RTL to GDS and views,
then runs the sign-off command and the project's own checks (5 h 34 min
at 8 threads in run 011). ``make handoff-check`` puts the views under a small
test top of our own and passes only when all of these hold:

- Every port bit of the RTL has the same direction in the netlist, the LEF
  and the three models, and the models' supplies are those of the LEF.
- The block sits at R0 on the test top's grid, and the top's cells around it
  are placed legally.
- The detailed route of the test top, with four chip buses straight across
  the block on reserved M7 tracks, has no violation, no unrouted net and no
  bus shape over the block off its track.
- The worst slack of every wired block pin, once with the Liberty model and
  once flat from the netlist and SPEF, agrees within 10 ps at SS for setup
  and at FF for hold.
- The KLayout merge of the test top with the block's GDS has no duplicate or
  missing cell, and no empty cell other than the listed SRAM cells.

Outline and pins
----------------

The die is 182.574 um east-west by 235.980 um north-south (43,083.8 um2),
and the core lies 2.16 um inside it on every side. The block is placed at R0
only, with its origin on a multiple of 1.728 um in x and 8.64 um in y. The
placement site, the row pattern and every routing track of the kit repeat
there, so the block's tracks, the reserved M7 tracks among them, fall on the
top's.

Every signal pin is 0.024 um wide and reaches 0.24 um in from the die edge.
The table gives pin centres from the block's south-west corner, as placed in
runs 009 and 011, whose abstracts have every pin in the same place.

=====  =====  ==========================================  ==================  ========
Edge   Layer  Pins, in order                              Centres (um)        Pitch
=====  =====  ==========================================  ==================  ========
West   M4     ``sample_valid``, ``sample_start``,         y 68.652 to         0.384 um
              ``sample_data[0]`` to ``[255]``             167.340
East   M4     ``coef_ready``, ``coef_valid``,             y 65.004 to         0.768 um
              ``coef_last``, ``coef_bin[7:0]``,           170.988
              ``coef_data[127:0]``
North  M5     ``scan_in[15:0]``, then ``axil_aw*``,       x 53.244 to         0.480 um
              ``axil_w*`` and ``axil_b*``                 87.324
North  M5     ``rst_core_n``, ``clk_core``                x 89.628, 90.588    0.960 um
North  M5     ``clk_half``, ``rst_half_n``                x 92.028, 92.988    0.960 um
North  M5     ``axil_ar*``, ``axil_r*``, ``irq``,         x 95.292 to         0.480 um
              ``scan_enable``, ``scan_out[15:0]``         127.452
=====  =====  ==========================================  ==================  ========

Routing over the block
----------------------

The abstract blocks M1 to M6 over the whole die and M8 over the block's own
M8 straps. On M7 one track in three is kept free of block wiring for chip
buses running north-south. The first M7 track of the block lies at
x = 0.016 um from its origin (pitch 0.064 um), and the reserved tracks are
the first of every three from there, at 0.016 + 0.192k um. The abstract of
run 011 opens 951 of them, each over its width and one spacing on either
side. The 0.096 um strips between them carry ``DESIGNRULEWIDTH 0.032``, the
minimum width, because they would otherwise draw the kit's wide-metal
spacing of 0.072 um and close the tracks. Every block shape on M7 beside a
reserved track is of minimum width, so a top wire on the track needs only the
minimum spacing.

Power
-----

The supply pins are the block's M9 straps, 1.6 um wide, running north-south
from y = 2.151 to 233.829 um. In run 011 there are 16 ``VDD`` straps from
x = 8.76 um and 17 ``VSS`` straps from x = 3.36 um, each at a pitch of
10.8 um.

Static IR drop is limited to 3% per rail at SS. The block's analysis gave
1.54% at 146.4 mW of workload power in run 011, with 3 mW for each 64x256
and 256x128 macro and 1.5 mW for each of the others. The limit is shared down
the hierarchy, so the top's own drop to the M9 straps adds to the block's,
and the two together must stay within it.

Clocks
------

Both clocks enter at mid-north. ``clk_core`` runs at 1 GHz and ``clk_half``
at 500 MHz from the same source, with their rising edges aligned at the
pins. They are related and timed together, so every path between them is a
single-cycle path of 1 ns and the SDC sets no clock groups. The constraints
assume no skew between the two pins, so any skew the top leaves there comes
off the margin between the clocks, which was +18.8 ps of hold at FF in run
011.

Each model carries the block's clock insertion as ``min_clock_tree_path``
and ``max_clock_tree_path``, the earliest early and latest late arrival at
the flop clock pins, derated, with the macros left out. These are the
figures of the project's clock check, and they include the ``BUFx4`` that the
constraints put on each clock pin as its driving cell. The other arcs count
from an ideal edge at the pin. The top balances its own tree against these
figures.

The table gives the rising-edge figures of run 011, read from its views.
They equal the clock check's figures on the final database. The models also
carry the falling edge.

======  ==========================  ==========================
Corner  ``clk_core`` (ps)           ``clk_half`` (ps)
        earliest, latest            earliest, latest
======  ==========================  ==========================
SS      221.8, 320.0                249.8, 304.7
TT      179.6, 261.2                199.4, 245.9
FF      158.7, 233.0                172.7, 215.4
======  ==========================  ==========================

Every arc of the models carries the block's derates (5% on cells and nets,
10% on the SRAM macros), so the top holds the block's cell at a derate of
1.0 and derates only its own cells and nets. A Liberty arc holds one delay.
The SS and TT models therefore give the latest arrival at the outputs, for
setup, and the FF model the earliest, for hold. The setup and hold values at
the inputs are valid at every corner.

Port budgets and exceptions
---------------------------

Each budget is an input or output delay on the clock of its port, counted
from a block register near the mean clock arrival (the ``-reference_pin`` of
each delay in the hand-off SDC). Every input is driven by a ``BUFx4`` and
every output loads 5 fF. Every minimum delay is 0, so the block holds its
inputs against data that changes no earlier than the reference edge, and its
outputs may change at that edge. Clock uncertainty is 3% of the period for
setup and 8 ps for hold.

=============  ====================================  ========  ==================  ========
Interface      Ports                                 Clock     Functional          Shift
=============  ====================================  ========  ==================  ========
Samples        ``sample_*`` in                       clk_core  400 ps              3,000 ps
Coefficients   ``coef_ready`` in, other ``coef_*``   clk_core  500 ps each way     3,000 ps
               out
Register port  ``axil_*``, ``irq``                   clk_half  1,100 ps each way   3,000 ps
Scan           ``scan_*``                            both      30% of each period  3,000 ps
                                                               (300 ps, 600 ps)
=============  ====================================  ========  ==================  ========

The scan ports are budgeted against both clocks because the stitching
decides which domain feeds which ``scan_in``. The SDC carries these
exceptions:

=====  ============================  ==============================================
Mode   Exception                     Reason
=====  ============================  ==============================================
both   1 ns maximum delay from both  The pins set the synchronizer flops directly,
       reset pins, clock latency     so their wires to the set pins, and on to
       ignored                       the flops that sample the core reset, are
                                     bounded to one ``clk_core`` period.
both   Hold cut from both reset      Their arrival has no relation to the clocks.
       pins
func   ``scan_enable`` held at 0     Keeps the scan multiplexers and the
                                     clock-gate test enables off.
shift  ``scan_enable`` held at 1     Every scan flop takes its scan input.
shift  Both resets held at 1         The asynchronous set is no timing path
                                     while the chains shift.
=====  ============================  ==============================================

The models are written with ``scan_enable`` free and without the reset
exceptions, so every input has setup and hold arcs, and the top applies the
exceptions of ``minyar_ce_func.sdc``. In shift mode OpenSTA leaves the
registers behind the clock gates untimed, because the kit's ICG view passes
no rising edge while its test enable is held at 1.

Resets
------

``rst_core_n`` resets the ``clk_core`` domain and ``rst_half_n`` the
register domain. Both are active low and may be asserted at any time. Each
drives a two-flop synchronizer in its own domain whose flops are set as soon
as the pin falls, so the reset is asserted without a clock edge. It is
released at the second rising edge of the domain clock after the pin rises.
Each pin must stay low for at least two cycles of its domain clock, and the
two release edges come on top of that.

A core reset alone clears the capture unit, the engine, the stream, the
counters and the fit results, while the register file keeps its values.
The register domain samples the core reset in two ``clk_half`` flops, so
the register port closes at the third ``clk_half`` edge after the fall and
every access taken before is answered. A register-domain reset alone
returns every register to its reset value and clears ``CTRL.ENABLE``, so
capture is disarmed, while the engine finishes the pairs already admitted
and the stream goes on. The memories keep their contents in both cases. What
each port does during either reset is given in the Minyar-CE interface
specification, section Resets.

Scan
----

Full scan uses 16 chains, each within one clock domain, on ``scan_enable``,
``scan_in[15:0]`` and ``scan_out[15:0]``. In shift mode ``scan_enable`` is
1, both clocks run at 100 MHz, and both reset pins are held high. The scan
flops are ``SDFHx*`` cells with only a QN output, so the chains invert, and
the patterns must take each chain's inversions from the netlist. The four reset
synchronizer flops have an asynchronous set and no scan twin in the kit, so
they are outside the chains. In run 011 the scan shift simulation on the
final netlist shifted all 16 chains (11,856 flops) in 1,580 cycles at
100 MHz.

What rests on estimates
-----------------------

The kit's SRAM macros have only a typical-corner view. At SS and FF their
timing is that view derated by 10%, so every figure through a macro, in the
models and in the block's own sign-off, is an estimate. The macros also have
no layout, so their cells are empty in the GDS and must be filled at the top
from the macro views. They are the six masters of the Minyar-CE
specification (section Memories), ``fakeram7_256x32``, ``fakeram7_64x256``,
``fakeram_256x128``, ``fakeram_256x64``, ``fakeregfile_128x64`` and
``fakeregfile_64x64``. A gate-level simulation of the top must use the
project's own macro models in ``tb/macros/``, because the kit's models OR new
data into the old word and some are missing or have other ports.

Macro clock arrivals
--------------------

Each macro is clocked 40 to 60 ps ahead of its neighbouring registers at FF
(Minyar-CE specification, section Clock distribution). The document Macro
clock arrivals lists, for each of the 19 macros at SS and FF, the arrival at
its clock pin, the mean arrival at its neighbouring registers, the offset
between them, the number of those registers, and the worst setup and hold
slack of the macro's own paths. It holds the figures of run 016, and
``make signoff`` compares every later database with it. In run 016 all 19
macros lead by 41.1 to 57.4 ps at FF, and the least margins through a macro
are 143.5 ps of setup at SS on ``u_fft_bank_a_0`` and 10.1 ps of hold at FF
on ``u_capture_mem_1`` and ``u_fft_bank_b_3``, both resting on the derated
typical view.

Open items
----------

Release 1.0 is run 011, signed off by its repeat, run 012, which passed
the sign-off command and every own check with the same database. Its RTL
has the register-port fault of design review D7, and six of its macros
missed the plan's clock lead. Run 015 is the layout of the mended RTL with
the new macro branch: every macro leads by 40 to 60 ps at FF. Run 016
rebuilt it in one ``make signoff`` from a clean checkout of commit 0d0abaf
and signed it off. The other
figures of this document (views, port timing, supplies, scan) are run
011's, read from its views, and were not read again from run 016's.
