Minyar-CE specification
=======================

Minyar-CE estimates the 2x2 channel matrix of an 800G coherent receiver from
training pairs and gives the equalizer the inverse matrix of every frequency
bin. The DSP has one instance. It is a single flat block named ``minyar_ce``,
built in ASAP7 at 1.0 GHz, with 19 SRAM macros and about 50,000 standard
cells.

A training pair is two blocks of 256 symbols on both polarizations. The
framer has already removed the frequency offset. Both polarizations carry the
same programmable CAZAC sequence, and Y is inverted in the second block, so
the sum of the two blocks excites only the X column of the channel and the
difference only the Y column. The block transforms the four received blocks,
forms each bin's matrix, averages up to 16 repeats after aligning their
laser phase, inverts every bin, and fits a phase model (offset, timing skew
and residual dispersion) to the determinant phase across bins.

The ports and registers are in the Minyar-CE interface specification. This
document gives the function, the number formats, the schedule, the memories,
the clocking and the floorplan.

Data flow
---------

=================  ===============  ==========================================
Unit               Module           Function
=================  ===============  ==========================================
Capture            ``capture``      Registers the stream at the west pins,
                                    frames pairs, writes each into a free
                                    capture buffer, admits or drops it at its
                                    last beat, counts drops and framing
                                    errors.
FFT                ``fft``          Loads an admitted pair into the eight FFT
                                    banks and runs four 256-point radix-4
                                    FFTs in place on one butterfly.
Bin unit           ``bin_unit``     Pass 1 forms each bin's matrix and the
                                    correlation with the running sum. Pass 2
                                    rotates the matrix and adds it to the
                                    running sum. The inversion pass inverts
                                    every bin after the final repeat.
CORDIC and fit     ``cordic_fit``   Correlation phase once a repeat,
                                    determinant phase of every bin, phase
                                    unwrapping and the least-squares fit.
Coefficient        ``coef_stream``  Sends one bin per beat on the
stream                              valid/ready stream.
Register port      ``regs``         AXI4-Lite slave on ``clk_half``, register
                                    file, interrupt and the crossing to the
                                    core.
Top                ``minyar_ce``    Ports, reset synchronizers and the SRAM
                                    wrappers.
=================  ===============  ==========================================

The unit that sizes the block is the bin unit, through ``NUM_CMUL``, its
number of complex multipliers (1 to 4). It is a parameter of ``minyar_ce``
and is set once, at the first synthesis, to the value that brings the block
nearest 50,000 cells.

Arithmetic
~~~~~~~~~~

Every value is a two's complement integer, and every complex value has I
(real) and Q (imaginary) parts of the same width. Two operators are used
throughout:

- ``rnd(x, s)`` is ``floor((x + 2^(s-1)) / 2^s)`` for ``s >= 1``, that is,
  rounding half up.
- ``sat16(x)`` clamps ``x`` to the range -32768 to 32767.

A complex product is computed exactly, as
``(ar*br - ai*bi) + j(ar*bi + ai*br)``, and only then rounded, part by part.
``conj`` negates the Q part. Phases are binary angles of 16 bits, where
65,536 is a full turn, so 32,768 is pi. ``wrap16`` reduces an angle to the
range -32768 to 32767.

Training pair format
~~~~~~~~~~~~~~~~~~~~

A pair is 64 beats of ``sample_data``. Beat ``b`` carries symbols ``8b`` to
``8b+7``, and symbol ``i`` of a beat sits in ``sample_data[32*i +: 32]`` as
X I, X Q, Y I, Y Q from the low byte up, each 8 bits. Beats 0 to 31 are block
1 (X = s, Y = s) and beats 32 to 63 are block 2 (X = s, Y = -s).
``sample_start`` is high with beat 0, and ``sample_valid`` may drop between
beats.

Capture and admission
---------------------

The capture unit registers ``sample_valid``, ``sample_start`` and
``sample_data`` at the pins. A beat with ``sample_start`` begins a pair and
the next 63 valid beats complete it. Valid beats without a pair in progress
are ignored and counted nowhere.

There are two capture buffers of 64 rows of 256 bits, one pair each, and each
is in one of four states: free, filling, waiting or loading. A pair is written
into a free buffer from its first beat, and row ``b`` holds beat ``b``. If no
buffer is free at its first beat, the pair is still followed to its last beat
and then dropped.

A pair is admitted at its last beat when all of these hold:

- ``CTRL.ENABLE`` is 1, and the block is armed (see below);
- the pair had a buffer from its first beat;
- no admitted pair is waiting, that is, both buffers are free, filling or
  loading;
- with ``NUM_CMUL`` = 1 only, the engine is free (no pair in the FFT or the
  bin unit).

An admitted pair's buffer becomes waiting. Any other complete pair is dropped
whole, ``DROP_COUNT`` is incremented and ``IRQ_STATUS.DROP`` is set. This keeps
at most one pair waiting, which bounds the latency. The FFT takes the waiting
buffer when its banks are free, the buffer is then loading, and it is free
again once the FFT has read its last row.

A ``sample_start`` on any beat of a pair after its first, the 64th included,
ends that pair as a framing error: its buffer is freed, ``FRAME_COUNT`` is
incremented, ``IRQ_STATUS.FRAME`` is set, and the start begins a new pair,
which can take the buffer just freed. A framing error is not also counted as
a drop.

Estimates and arming
~~~~~~~~~~~~~~~~~~~~

An estimate is ``R`` admitted pairs, where ``R`` is ``REPEATS`` (1 to 16) as
read when the estimate is armed. Capture tags every admitted pair with its
repeat index, so the engine knows the first and the final repeat of each
estimate.

- Continuous mode (``CTRL.CONTINUOUS`` = 1): while ``CTRL.ENABLE`` is 1, the
  block is always armed. A new estimate is armed as soon as the previous one
  has admitted its ``R`` pairs.
- One-shot mode: writing ``CTRL.START`` = 1 arms one estimate, and no more than
  ``R`` pairs are admitted to it. After the ``R``-th the block is disarmed, and later pairs are
  dropped and counted. A start while the block is armed is ignored, and so
  is a start written while ``CTRL.ENABLE`` is 0. One write that sets
  ``ENABLE`` and ``START`` together arms. Pairs dropped by the busy rule do
  not count towards ``R``.

In either mode only pairs whose first beat comes after the block is armed are
admitted, so a pair already running when continuous mode arms is dropped and
counted.

Clearing ``CTRL.ENABLE`` disarms the block at once. A pair in progress is then
abandoned without being counted, the estimate being collected is abandoned,
and the next admitted pair starts a new estimate. Pairs already admitted are
still processed, and an abandoned estimate's partial sum is overwritten by the
next first repeat. ``REPEATS`` and ``CTRL.CONTINUOUS`` take effect when the
next estimate is armed.

FFT
---

Bank map
~~~~~~~~

The FFT work memory is eight two-port banks of 64 words of 64 bits: set A
(banks A0 to A3) holds block 1 and set B holds block 2. Point ``n`` of a
256-point block, with base-4 digits ``n3 n2 n1 n0``, lives in bank
``(n0+n1+n2+n3) mod 4`` of its set at address ``n >> 2``. X sits in bits
31:0 and Y in bits 63:32 of the word, each as I in the low 16 bits and Q in
the high 16 bits. The four points of every radix-4 butterfly lie in four
different banks, so each butterfly reads and writes all four banks of a set.
A write of one polarization uses the bank's write mask.

Load
~~~~

Each input part is sign-extended from 8 to 16 bits. Symbol ``n`` of block 1
is point ``n`` of set A, and symbol ``n`` of block 2 point ``n`` of set B.
Symbols 0 to 3 of a capture row share one address and fall into four
different banks, and so do symbols 4 to 7. The load reads capture rows in the
order 0, 32, 1, 33 and so on, one a cycle, and writes symbols 0 to 3 of a row
and then 4 to 7 on consecutive cycles. Both sets then take four points every
cycle, and the load takes 64 cycles plus its pipeline. It starts once pass 1
has finished reading the banks.

Butterfly and stages
~~~~~~~~~~~~~~~~~~~~

The four FFTs (block 1 X, block 1 Y, block 2 X, block 2 Y) are radix-4
decimation in frequency, with natural-order input, four stages and one
butterfly a cycle. In stage ``s`` (0 to 3) the span is ``L = 4^(3-s)``, and
butterfly ``(g, j)`` with ``0 <= g < 4^s`` and ``0 <= j < L`` takes the points
``p_m = 4*L*g + j + m*L`` for ``m`` = 0 to 3:

::

   y0 = x0 + x1 + x2 + x3
   y1 = x0 - j*x1 - x2 + j*x3
   y2 = x0 - x1 + x2 - x3
   y3 = x0 + j*x1 - x2 - j*x3

In stages 0 to 2, output ``m`` is ``sat16(rnd(y_m * tw(m*j*4^s mod 256), 14))``,
part by part. In stage 3 the twiddle is 1 and output ``m`` is
``sat16(rnd(y_m, 1))``. Each output is written back to ``p_m``. The twiddle
table is

::

   tw(e) = ( floor(16384*cos(2*pi*e/256) + 0.5),
             floor(-16384*sin(2*pi*e/256) + 0.5) )

so ``tw(0)`` is exactly (16384, 0) and leaves ``y`` unchanged. The input
magnitude is at most 181, a stage grows it at most four times, and the one
halving in stage 3 keeps every part within 16 bits. Saturation is there only
for rounding at the very edge.

After stage 3, bin ``k`` sits at position ``digitrev4(k)``, the four base-4
digits of ``k`` reversed. It lies in bank ``digitsum(k) mod 4`` at address
``digitrev4(k) >> 2``.

Schedule
~~~~~~~~

The stages are interleaved across the four FFTs: stage 0 of A-X, A-Y, B-X and
B-Y, then stage 1 of each, and so on, 64 butterflies each, 1,024 cycles in
all. A stage therefore reads its inputs at least 192 cycles after the
previous stage of the same FFT wrote them, which is longer than the butterfly
pipeline. Each bank read reaches the butterfly input register through the
4:1 bank crossbar in the same cycle. A bank never sees a read and a write of
the same address in one cycle, because a stage writes only the points it
read, and the same butterfly of the next FFT on that set comes 64 cycles
later.

Bin unit
--------

Pass 1
~~~~~~

For bin ``k`` pass 1 reads the FFT word of bin ``k`` from set A and set B,
which gives ``X1``, ``Y1`` (block 1) and ``X2``, ``Y2`` (block 2), and the
sequence term ``C[k]`` (I in bits 15:0, Q in bits 31:16) from the sequence
spectrum memory. With ``C`` taken as a fraction of 15 bits, the bin's matrix
``M`` is

::

   Mxx = sat16(rnd((X1 + X2) * C, 15))     Mxy = sat16(rnd((X1 - X2) * C, 15))
   Myx = sat16(rnd((Y1 + Y2) * C, 15))     Myy = sat16(rnd((Y1 - Y2) * C, 15))

Rows are the received polarizations and columns the transmitted ones.
Software writes ``C[k]`` as the conjugate spectrum of the sequence divided by
its power and scaled, so ``M`` is the channel matrix times a constant gain.

On the first repeat of an estimate, pass 1 writes ``M`` straight into the
running sum ``A`` (each part sign-extended to 20 bits). This takes 4 complex
multiplies a bin. On later repeats, pass 1 writes ``M`` to the per-repeat
memory and accumulates the correlation with the running sum,

::

   rho = sum over bins k and entries e of conj(Ahat_e) * M_e,   Ahat_e = A_e >> 4

where ``>>`` is an arithmetic shift, so ``Ahat`` fits 16 bits. This takes 8
complex multiplies a bin. ``rho`` is exact (44-bit parts).

Correlation phase
~~~~~~~~~~~~~~~~~

``rho`` is shifted right by the smallest ``s >= 0`` that brings both parts
into the range -2^17 to 2^17-1. The CORDIC gives its phase ``phi`` in
vectoring mode and then ``w = e^(-j*phi)`` in rotation mode, as 16-bit parts
scaled by 16384.

Pass 2
~~~~~~

Pass 2 reads ``M`` back from the per-repeat memory and adds the rotated
matrix into the running sum, 4 complex multiplies a bin:

::

   A_e = A_e + sat16(rnd(M_e * w, 14))

Rotation can grow a part by the square root of 2, and the saturation keeps
each added part within 16 bits. The running sum then holds at most 16 parts of
at most 32,768 in magnitude, which fits 20 bits, so the 20-bit adder can never
wrap.

Inversion
~~~~~~~~~

After pass 2 of the final repeat (or pass 1, when ``R`` = 1), the inversion
pass reads ``A`` and computes, for each bin, exactly:

::

   det = Axx*Ayy - Axy*Ayx
   P   = max(|det.I|, |det.Q|)

The bin is flagged when ``P < R^2 * DET_FLOOR`` or ``P = 0``. ``DET_FLOOR`` is
defined for the average matrix ``A/R``, whose determinant is ``det/R^2``, so a
channel is judged alike at every repeat count. A flagged bin gets zero
coefficients and is left out of the phase fit.

For a bin that is not flagged, let ``n = floor(log2(P)) - 15``. ``D`` is
``det >> n`` for ``n >= 0`` and ``det << -n`` otherwise, so its larger part
has 16 significant bits. Then

::

   m = D.I^2 + D.Q^2
   q = floor(2^54 / m)
   z = rnd(conj(D) * q, 21)              (about 2^33 / D)
   s = 33 + n - COEF_SHIFT
   W_e = sat16(rnd(R * adj_e * z, s))    when s >= 1
   W_e = sat16((R * adj_e * z) << -s)    when s <= 0

with ``adj = [[Ayy, -Axy], [-Ayx, Axx]]``. Since ``A`` is the sum of ``R``
repeats, ``adj(A)/det(A)`` is the inverse of the average divided by ``R``,
and the factor ``R`` makes the coefficients independent of the repeat count.
The coefficient word is then ``W * 2^COEF_SHIFT``, where ``W`` is the inverse
of the average matrix. The inversion takes 8 complex multiplies a bin: two
for the determinant, one for ``m``, one for ``z`` and four for ``W``.

The inversion processes bins in frequency order, 128 to 255 and then 0 to
127, and writes bin ``k`` only after the coefficient stream has read bin ``k``
of the previous estimate from the coefficient memories, stalling until then.

CORDIC and fit
--------------

The CORDIC is pipelined, one iteration a stage, and accepts a new input every
cycle. Its ``x`` and ``y`` are 22 bits and its angle ``z`` 16 bits with
wrapping arithmetic. The angle table is, for ``i`` = 0 to 15,

::

   atan_i = 8192 4836 2555 1297 651 326 163 81 41 20 10 5 3 1 1 0

(``floor(65536*atan(2^-i)/(2*pi) + 0.5)``). Every iteration uses the values of
the previous one, and ``>>`` is an arithmetic shift.

Vectoring mode takes an 18-bit vector. If ``x < 0`` it starts from
``(-x, -y)`` with ``z = -32768``, otherwise from ``(x, y)`` with ``z = 0``. Then,
for each ``i``:

::

   y >= 0:  x' = x + (y >> i)   y' = y - (x >> i)   z' = z + atan_i
   y <  0:  x' = x - (y >> i)   y' = y + (x >> i)   z' = z - atan_i

and the result is ``z`` after iteration 15.

Rotation mode turns a unit vector to the angle ``theta``. If ``theta`` lies in
-16384 to 16383 it starts from ``x = 9949``, ``z = theta``, otherwise from
``x = -9949``, ``z = wrap16(theta + 32768)``, always with ``y = 0``. Then:

::

   z >= 0:  x' = x - (y >> i)   y' = y + (x >> i)   z' = z - atan_i
   z <  0:  x' = x + (y >> i)   y' = y - (x >> i)   z' = z + atan_i

The result is ``(x, y)`` after iteration 15, about 16384 times
``(cos theta, sin theta)``. The start value 9949 is 16384 divided by the
CORDIC gain of 16 iterations. For the correlation, ``theta = wrap16(-phi)``.

Phase unwrapping
~~~~~~~~~~~~~~~~

During inversion the CORDIC gives the determinant phase ``theta_k`` of every
bin that is not flagged, in vectoring mode on ``D``. The bins are taken in
frequency order, and bin ``k`` has the frequency index ``f = k - 256`` for
``k >= 128`` and ``f = k`` otherwise (-128 to 127). Flagged bins are skipped.
The first good bin gives ``u = theta``. Every later good bin gives
``u = u_prev + wrap16(theta - theta_prev)``, where ``prev`` is the last good
bin, so a weak bin never breaks the unwrapping of the bins after it.

Fit
~~~

The fit is a least-squares quadratic ``u = c0 + c1*f + c2*f^2`` over the good
bins. The unit accumulates, exactly, ``S_j`` (the sum of ``f^j``, ``j`` = 0 to
4) and ``T_j`` (the sum of ``u*f^j``, ``j`` = 0 to 2) over the good bins, so the
normal matrix holds only the bins actually used. It then solves

::

   | S0 S1 S2 |   | c0 |   | T0 |
   | S1 S2 S3 | * | c1 | = | T1 |
   | S2 S3 S4 |   | c2 |   | T2 |

exactly (by Cramer's rule on integers), and reports

================  ===================================  =======================
Result            Value                                Unit
================  ===================================  =======================
``FIT_OFFSET``    ``floor(c0 + 1/2)``                  binary angle
``FIT_SLOPE``     ``floor(c1 * 2^8 + 1/2)``            binary angle per bin,
                                                       8 fraction bits
``FIT_CURVE``     ``floor(c2 * 2^16 + 1/2)``           binary angle per bin
                                                       squared, 16 fraction
                                                       bits
================  ===================================  =======================

each saturated to 32 bits. The slope is the timing skew and the curvature
the residual dispersion. A phase common to both polarizations counts twice in
the determinant, so a skew of ``t`` samples gives a slope of ``-512*t``. With fewer than three good bins the fit is not valid: the three
results are 0 and ``STATUS.FIT_VALID`` is 0. The fit is complete at most 500
cycles after the last bin's phase.

Coefficient stream
------------------

The coefficient memories form a ring of 256 entries between the inversion
and the stream. The stream reads bins in the order they were written (128 to
255, then 0 to 127) and sends one bin a beat, with ``coef_bin`` the bin index
and ``coef_last`` on bin 127. ``coef_data`` is ``{Wyy, Wyx, Wxy, Wxx}``, each
``{Q, I}`` of 16 bits. A skid buffer of two entries keeps full rate under
``coef_ready``. When an inversion write and a stream read want the memories
in the same cycle, the write goes first.

An estimate is done when its last coefficient has been accepted and its fit
is complete, in either order. ``IRQ_STATUS.DONE`` is then set.

Schedule and budgets
--------------------

Pass 1 needs 8 complex multiplies a bin (4 on the first repeat), pass 2
needs 4 and the inversion 8. With ``N = NUM_CMUL`` the passes take:

=====================================  ==================  ======  ======  ======
Phase (cycles)                         Formula             N = 1   N = 2   N = 4
=====================================  ==================  ======  ======  ======
Load into FFT banks                    64 + 8              72      72      72
Four FFTs                              4 x 4 x 64 + 16     1,040   1,040   1,040
Pass 1                                 256 x 8 / N         2,048   1,024   512
Correlation phase                      CORDIC, twice       40      40      40
Pass 2 (overlaps the next load)        256 x 4 / N         1,024   512     256
Inversion and last coefficient         256 x 8 / N + 40    2,088   1,064   552
Pair period within an estimate         load to phase       3,200   2,176   1,664
Latency, engine free                   load to inversion   6,312   3,752   2,472
Latency with one pair ahead            plus a period - 64  --      5,864   4,072
=====================================  ==================  ======  ======  ======

The requirement is a pair every 3,400, 2,400 and 1,700 cycles at 1, 2 and 4
multipliers, and at most 6,500 cycles from the final repeat's last sample to
the last coefficient and fit. Pass 2 must end before the next pass 1, which
holds because the load and the FFTs take 1,112 cycles. After the final
repeat, the next estimate's pass 1 waits for the inversion to finish reading
the running sum. With ``R`` = 1, every pair is a first and final repeat and
needs no correlation or pass 2, so pass 1 starts every 1,624 cycles at N =
2. With ``R`` = 16 in continuous mode the average period at N = 2 is about
2,170 cycles.

At N = 1 a waiting pair would push the latency to 9,376 cycles, so that
setting admits a pair only when the engine is free, and with ``R`` = 2 it
misses 3,400 cycles (about 3,670). It is not used unless the cell count
forces it.

Memories
--------

Every macro sits behind a wrapper in ``rtl/`` and has a simulation model of
our own in ``tb/macros/``, because the kit's models OR new data into the old
word, and some are missing or have other ports.

=====================  ====================  =====  ==============  =============================
Group                  Macro                 Count  Ports used      Contents
=====================  ====================  =====  ==============  =============================
Capture                fakeram7_64x256       2      1RW             one pair each, row = beat
FFT work               fakeregfile_64x64     8      1R + 1W, mask   set A (block 1), set B
                                                                    (block 2), see Bank map
Per-repeat matrices    fakeram_256x128       1      1RW             ``M`` of bin k at address k
Running average        fakeregfile_128x64    5      1R + 1W, mask   row r: bins r and r+128
Coefficients           fakeram_256x64        2      1RW             bin k at address k
Sequence spectrum      fakeram7_256x32       1      1RW             ``C[k]`` at address k
=====================  ====================  =====  ==============  =============================

Word layouts, from bit 0 up, with every complex part as I then Q:

- per-repeat word: ``Mxx``, ``Mxy``, ``Myx``, ``Myy``, 16-bit parts;
- running-average row: bin ``r`` in bits 159:0 and bin ``r+128`` in bits
  319:160, each as ``Axx``, ``Axy``, ``Ayx``, ``Ayy`` with 20-bit parts.
  Macro ``i`` holds row bits ``64i+63:64i``. Each bin's half is written under
  the write mask, so the updates of the two bins of a row never overwrite each
  other;
- coefficient memory 0: ``Wxx``, ``Wxy``; memory 1: ``Wyx``, ``Wyy``;
- sequence word: ``C[k]`` I in bits 15:0 and Q in bits 31:16.

The sequence spectrum memory is shared between the register port and pass 1.
Pass 1 has priority, and a register access waits for a cycle in which pass 1
does not read. A write during pass 1 takes effect from the next read of that
bin, so software should write the sequence while the block is idle. The
coefficient memories are shared as described under Coefficient stream.

Clocks, resets and modes
------------------------

=========  ===========  ===========================================  ==========
Clock      Pin          Functional                                   Scan shift
=========  ===========  ===========================================  ==========
clk_core   clk_core     1.000 ns                                     10 ns
clk_half   clk_half     2.000 ns, same source, rising edges aligned   10 ns
                        with clk_core at the pins
=========  ===========  ===========================================  ==========

The two clocks are related and timed together, so every path between them is
a single-cycle path of 1 ns and no crossing needs a synchronizer. A core event
that the register domain must see is held until the register domain has
taken it, because a one-cycle core pulse can fall between ``clk_half`` edges.
A ``clk_half`` command reaches the core exactly once.

``rst_core_n`` and ``rst_half_n`` are active low and may be asserted at any
time. Each drives a two-flop synchronizer in its own domain, whose flops are
set asynchronously as soon as the pin falls, so the reset of the domain is
asserted without waiting for a clock edge. After the pin rises, the
synchronizer releases the reset on the second rising edge of the domain clock
(the release edge). The registers behind it are reset synchronously, at the
first rising edge after the fall and at every edge up to and including the
release edge. The clock gate wrapper opens its gate while its domain is in
reset, so gated registers are reset at the same edges. Because the pins are
asynchronous, a fall or a rise shortly before an edge may take effect one edge
later. No port accepts a transfer while the logic behind it is in reset.

==============  ============================  ===============================
Reset           Minimum length                Covers
==============  ============================  ===============================
``rst_core_n``  2 ``clk_core`` cycles         first edge, which a fall just
                                              before it may miss (1), reset
                                              of every core register (1)
``rst_half_n``  2 ``clk_half`` cycles         first edge, which a fall just
                                              before it may miss (1), reset
                                              of every register-domain
                                              register (1)
==============  ============================  ===============================

The two release edges come on top of the time the pin is low.

A core reset alone clears the capture unit, the engine, the stream and the
counters and fit results at the first ``clk_core`` edge after the fall. From
that edge ``coef_valid`` is low and no sample beat is taken, and a coefficient
beat that the tap loader takes at that edge is lost with the rest of its
estimate. ``coef_valid`` can rise again at the first edge after the release
edge. The register file keeps its values. The reset disarms the block, so in
one-shot mode ``START`` must be written again after it, while in continuous
mode the block is armed again right after the release edge.

The register domain samples the core reset in two ``clk_half`` flops, so
``axil_awready``, ``axil_wready`` and ``axil_arready`` are low from the third
``clk_half`` edge after the fall, and rise right after the third ``clk_half``
edge after the pin rises, which comes after the core's release edge. The readies change only after a ``clk_half``
edge, so the master and the port always agree on which transfers were taken.
Every access taken is answered, including one taken at the first or second
``clk_half`` edge after the fall. A register access is served. A sequence
access ends with OKAY if the core completed it by the second ``clk_core`` edge
after the fall, and otherwise with SLVERR and no effect, because the core's
sequence path also samples the reset in two flops of its own clock and
answers every access it was given. The memories keep their contents.

A register-domain reset alone lowers ``axil_awready``, ``axil_wready`` and
``axil_arready`` as soon as the pin falls, so no access is taken from then
on. At the first ``clk_half`` edge after the fall every register returns to
its reset value, ``axil_bvalid``, ``axil_rvalid`` and ``irq`` fall, and a
response that was owed is not given. ``DROP_COUNT``, ``FRAME_COUNT`` and
``EST_COUNT`` are kept on the core side and clear at the first ``clk_core``
edge after the fall. ``CTRL.ENABLE`` falls, so the capture unit is disarmed as
described under Estimates and arming. The engine finishes the pairs already
admitted and the stream goes on. It never issues a start or a sequence access
by itself. The readies rise right after the release edge, so an access can be
taken at the next ``clk_half`` edge. The register-domain reset keeps its
asynchronous assertion at the port, because the master is reset with it.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_enable`` is 1 and
both clocks run at 100 MHz. Full scan uses 16 chains, each within one clock
domain, with the scan flops SDFHx*, which have only a QN output, so the chains
invert. Clock gates are ICGx* cells behind a wrapper, with ``scan_enable`` on
their test enable. Both reset pins are held high in ``shift``. The four
synchronizer flops have an asynchronous set and no scan twin in the kit, so
they stay outside the chains.

Floorplan
---------

The outline follows the data, which flows from west to east. The macros take
9,549 um2. The core area is the synthesized cell area plus the macro area,
divided by the starting utilization of 52%, and the core is 1.3 times as tall
(north-south) as it is wide. At RTL freeze the synthesized cells took
11,925 um2, which gave a core of 178.254 um by 231.660 um and, with a margin of
2.16 um on every side, a die of 182.574 um by 235.980 um (43,083.8 um2). That
outline is fixed in ``flow/outline.tcl`` and no longer follows the synthesis.

All pins of a macro lie on one long edge (M4), so every macro faces its logic.
From west to east:

==========================  ================================================
Band                        Contents
==========================  ================================================
Capture macros              both capture buffers stacked at mid-height, pins
                            east
Ingress channel             3 um pin channel, then the input registers, pair
                            framing, capture read and the load path
FFT set A                   four banks stacked, pins east
Butterfly channel           3 um pin channels on both sides, crossbar,
                            butterfly, bank write muxes, FFT control
FFT set B                   four banks stacked, pins west; the sequence
                            spectrum at the south end, pins east
Bin unit                    3 um pin channels on both sides, multipliers,
                            correlation, inversion, reciprocal, CORDIC and fit
Running average             five banks stacked, pins west
Coefficient channel         6 um of rows for the stream and its skid buffer,
                            then a 3 um pin channel
East macros                 two coefficient memories and the per-repeat
                            memory, pins west
==========================  ================================================

The register port sits under the north pins at mid-width. Halos are at least
2 um. Soft blockages keep logic out of the mouths of the pin channels. The
samples enter on the west edge, the coefficients leave on the east edge, and
the register port, clocks, resets and scan pins are on the north edge, with
the clocks at mid-north.

Signals route on M2 to M7. One M7 track in three (pitch 0.192 um from the
first M7 track) is kept free of block wiring for chip buses, and the LEF
abstract leaves those tracks open. The power grid is M1 rails, M2 followpins,
M5 and M6 straps, and M8 and M9 as the top mesh, with its vias through M7 off
the reserved tracks. Each macro gets M5 straps over its M4 pins. The supply
pins are the M9 straps. Static IR drop is at most 3% per rail at the slow
corner, with 3 mW for each 64x256 and 256x128 macro and 1.5 mW for every
other macro.

Clock distribution
------------------

Both clocks enter at mid-north. A root buffer under each pin drives a trunk
down the butterfly channel, on the line halfway between the two columns of FFT
banks: one stage at mid-height of the core, then one stage for each half,
placed between the half's two rows. The core is cut into four rows, and each
row into a region west and a region east of the trunk line. Each region has a
branch point at the middle of its clock sinks, fed from its half's stage, so
every branch point is four cells and about the same length of trunk wire from
its pin, and the regions need no padding to match each other. The trunk nets
keep twice the spacing from other wires (not twice the width, because every
routing layer is rect-only). ``flow/clock_trunk.tcl`` places the
trunk and the branch points, finding the pins, the banks and the clock sinks by
query.

A clock gate serves the flops of one region only. A gate whose flops lie in
several regions is copied, one copy with the same enable for each region, and
a group of more than 300 flops is cut in halves across its longer side, so
that its tree needs no more than three levels. The gates sit around their
branch point, at most 15 um toward their flops. At the branch point the branch
buffer drives one gate buffer for each ten gates (shared out by direction, so
each drives a short net) and a root buffer for the ungated flops of the
region. ``clk_half`` reaches only the register port under the north pins. It
runs down the same trunk on the same cells, beside ``clk_core``, to a branch
point among its flops.

Clock tree synthesis builds the tree below every gate and below every region
root, with leaf clusters of at most 20 flops within 30 um, and touches nothing
above them. The groups below one gate or one region root then differ by the
depth of their trees. A delay cell is placed at the root of each group whose
earliest flop lies more than 60 ps under the latest flop of both clocks, until
every group is within that window or one more cell would take it above the
latest flop. Insertion delay is at most 350 ps on both clocks and skew at most
80 ps across the flops of both, and the window leaves 20 ps of the skew limit
to routing.

Insertion at the slow corner is budgeted by segment, aiming at 330 ps so that
the routed tree keeps 20 ps of margin under the limit:

==================================  ==========  ====================================
Segment                             Budget      Derivation
==================================  ==========  ====================================
Clock pin to a branch point         120 ps      about 250 um of trunk wire (115 um
                                                down to mid-height, 58 um to a
                                                half's stage, up to 75 um out to a
                                                region) behind three BUFx24 stages
                                                of about 30 ps each with the wire
Branch point to a gate clock pin    40 ps       branch buffer and gate buffer of
or to a region's ungated root                   about 20 ps each over at most 15 um
Gate and the tree below it          170 ps      gate 25 ps, up to four levels of
                                                BUFx16f of 25 ps each, a leaf wire
                                                of at most 30 um, and up to two
                                                delay cells of the balance
Total                               330 ps
==================================  ==========  ====================================

``scripts/check_clocks.tcl`` reports the worst figure of each segment with its
pin, so a miss points at its segment. Only the total is a limit.

A macro launches its read data 218 ps after its clock (a typical-only view,
derated by 10%) and needs 50 ps of hold at its inputs at every corner. A scan
flop driving a macro pin directly gives only about 47 ps at the fast corner,
so we clock each macro 40 to 60 ps ahead of its neighbouring registers. That
gives the read paths back the same margin for setup and the macro inputs their
hold without delay cells, while write setup keeps over 600 ps. A macro clock
pin loads 25 fF (50 fF on a two-port bank). The macro clock pins are taken off
the tree before clock tree synthesis and driven afterwards by a macro branch
of their own, taken two levels above the leaves, with one strong buffer for
each macro group, sized for 60 ps of clock slew at the typical corner. Hold
buffers must stay under 10% of the standard-cell area, and SLVT cells under
28% of the cells.

The macro branch starts at mid-height on a stage of its own beside the
trunk's, so that its long wires load no register branch. That stage drives
the macro stages. In each half one stage west and one east of the trunk line
serve the capture buffers, the FFT banks and the sequence spectrum, and one
beside the running-average banks serves the macros more than 40 um east of
the trunk line (the running-average banks and the east column). Each macro
group has a tap buffer beside its pins, fed from the nearest macro stage on
its side, and none, one or two buffers after the tap, whichever brings the
group closest to 50 ps ahead of its registers at FF on the tree-stage
estimate. Every tap is placed before any group's buffers are chosen, since
each tap loads its macro stage and slows the taps already on it.

The ECO's clock step reads each lead again on the routed parasitics. A macro
that leads by more than 55 ps as read there gets a stage in front of its
pins, up to three. One that leads by less than 38 ps loses the buffers after
its tap, one at a time, as long as the predicted lead stays under 55 ps.
Where no buffer can go, its branch buffers are swapped to SLVT.
The thresholds sit inside the window because that session reads the lead 2 to
5 ps short of the final table.
