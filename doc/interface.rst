Minyar-CE interface specification
=================================

Minyar-CE takes training pairs from the framer on a 256-bit stream, gives
the equalizer's tap loader one bin of coefficients a beat on a 128-bit
stream, and is set up and read over a 32-bit AXI4-Lite port with one
interrupt. This document gives what is seen at the ports and in the
registers, so that the block can be verified from it. The function and the
number formats are in the Minyar-CE specification.

Ports
-----

=====================  ===  =====  =========  ==================================
Port                   Dir  Width  Clock      Function
=====================  ===  =====  =========  ==================================
``clk_core``           in   1                 core clock, 1.0 GHz
``clk_half``           in   1                 register clock, 500 MHz, rising
                                              edges aligned with ``clk_core``
``rst_core_n``         in   1      async      core reset, active low
``rst_half_n``         in   1      async      register-domain reset, active low
``sample_valid``       in   1      clk_core   a beat is present
``sample_start``       in   1      clk_core   first beat of a pair
``sample_data``        in   256    clk_core   8 dual-polarization symbols
``coef_valid``         out  1      clk_core   a coefficient beat is present
``coef_ready``         in   1      clk_core   the tap loader takes the beat
``coef_bin``           out  8      clk_core   bin index of the beat
``coef_last``          out  1      clk_core   last beat of an estimate (bin 127)
``coef_data``          out  128    clk_core   ``{Wyy, Wyx, Wxy, Wxx}``
``axil_aw*``           in   12     clk_half   write address (``awvalid``,
                                              ``awready`` out, ``awaddr``)
``axil_w*``            in   32     clk_half   write data (``wvalid``, ``wready``
                                              out, ``wdata``, ``wstrb[3:0]``)
``axil_b*``            out  2      clk_half   write response (``bvalid``,
                                              ``bready`` in, ``bresp``)
``axil_ar*``           in   12     clk_half   read address (``arvalid``,
                                              ``arready`` out, ``araddr``)
``axil_r*``            out  32     clk_half   read data (``rvalid``, ``rready``
                                              in, ``rdata``, ``rresp``)
``irq``                out  1      clk_half   interrupt, active high, level
``scan_enable``        in   1                 scan shift enable, 0 in function
``scan_in``            in   16                scan chain inputs
``scan_out``           out  16                scan chain outputs
=====================  ===  =====  =========  ==================================

Every input is sampled on the rising edge of its clock, and every output
changes only after a rising edge of its clock.

Sample stream
~~~~~~~~~~~~~

The stream has no back pressure. A beat is taken on every rising edge of
``clk_core`` with ``sample_valid`` high, and ``sample_valid`` may drop for any
number of cycles between beats. ``sample_start`` is only looked at with
``sample_valid``. The format of a pair and the admission rule are in the
specification (Training pair format, Capture and admission). The block takes
no beat while the core is in reset, or while ``CTRL.ENABLE`` is 0.

Coefficient stream
~~~~~~~~~~~~~~~~~~

A beat is transferred on a rising edge of ``clk_core`` with ``coef_valid`` and
``coef_ready`` both high. Once ``coef_valid`` is high, it and ``coef_bin``,
``coef_last`` and ``coef_data`` hold until the transfer. Each estimate sends
256 beats, bins 128 to 255 and then 0 to 127, and ``coef_last`` marks bin 127.
``coef_ready`` may stay low for any time. The inversion then stalls rather
than overwrite a coefficient that was not sent, and pairs that arrive
meanwhile are dropped by the admission rule.

Register port
~~~~~~~~~~~~~

The port is an AXI4-Lite slave with one write and one read in flight at a
time. The write address and data may come in either order or together, and
the response follows once both are taken. Bits 1:0 of an address are
ignored. A read and a write that are taken in the same cycle are both served,
the read first, so a read of the address being written returns the old value.
Otherwise sequence accesses are served in the order they were taken, also
when a sequence write is still waiting for the memory, so a read taken after
a write of the same word returns the new word. With one to three multipliers
(``NUM_CMUL`` 1 to 3) pass 1 leaves the memory free at least every second
cycle, so a waiting access is served within five ``clk_core`` cycles and the
read channel is closed until the response of the access before it is taken. A
read of a word therefore cannot arrive while a write of it still waits. At
``NUM_CMUL`` = 4 pass 1 reads every cycle and the write can wait, with the
order above.
Byte strobes are honoured by the registers. A write to the sequence window
with a strobe other than 4'b1111 is not performed and gets SLVERR.

A register access is answered at the first ``clk_half`` edge after it is
taken (for a write, the later of its address and data), also while a
sequence access waits. A write changes its register at the edge that raises
``axil_bvalid``, so ``irq`` follows at the next ``clk_half`` edge. A sequence
access that pass 1 does not hold up is answered at the third ``clk_half``
edge after it is taken for a write and at the fourth for a read.

The core acts on a register write at the ``clk_core`` edges below, counted
from the edge B that raises ``axil_bvalid``. A beat is sampled at an edge when
it is at the pins at that rising edge.

========================================  ===================================================
Write                                     First beat or count that sees it
========================================  ===================================================
``CTRL.ENABLE`` set or cleared            The beat sampled at B.
``CTRL.START``                            A pair whose first beat is sampled at B + 1. A pair
                                          whose first beat is sampled at B or earlier is not
                                          admitted to the estimate it arms.
``DROP_COUNT`` or ``FRAME_COUNT`` clear   The counter is 0 after edge B + 1. A drop or a
                                          framing error is counted two edges after the beat
                                          that decides it is sampled (the last beat of a
                                          dropped pair, or the start that cuts a pair), so one
                                          decided at B - 1 or earlier is cleared and one
                                          decided at B or later is counted after the clear.
========================================  ===================================================

The readies and responses during a reset are given under Resets. The first
access after a reset ends is taken normally.

Responses are OKAY except as stated. An address that holds no register reads
0 and ignores writes, with OKAY.

Resets
~~~~~~

``rst_core_n`` resets the ``clk_core`` domain and ``rst_half_n`` the register
domain. A domain's reset is asserted as soon as its pin falls, and every
register of the domain, clock-gated ones too, takes its reset value at the
first rising edge of the domain clock after the fall. The reset ends at the
second rising edge of the domain clock after the pin rises (the release edge),
at which the registers are still reset. A fall or a rise shortly before an
edge may act one edge later. The minimum lengths are given in the Minyar-CE
specification (Clocks, resets and modes). Edges in the table are rising edges.

=================================  ==========================================  ==========================================
Port                               Core reset                                  Register-domain reset
=================================  ==========================================  ==========================================
``sample_*``                       No beat is taken from the first             No beat is taken once the reset has
                                   ``clk_core`` edge after the fall to the     cleared ``CTRL.ENABLE``.
                                   release edge.
``coef_valid``                     Low from the first ``clk_core`` edge after  Not affected. The stream goes on.
                                   the fall. It can rise again at the first
                                   edge after the release edge. A beat taken
                                   at the first edge after the fall is lost
                                   with the rest of its estimate.
``axil_awready``                   Low from the third ``clk_half`` edge after  Low as soon as the pin falls, and high
                                   the fall, so an access can still be taken   again right after the release edge.
                                   at the first two. High again right after
                                   the third ``clk_half`` edge after the pin
                                   rises, which is after the core's release
                                   edge.
``axil_wready``, ``axil_arready``  As ``axil_awready``.                        As ``axil_awready``.
``axil_bvalid``, ``axil_rvalid``   Every access taken is answered. A register  Low from the first ``clk_half`` edge after
                                   access is served. A sequence access ends    the fall. A response that was owed is not
                                   with OKAY if the core completed it by the   given.
                                   second ``clk_core`` edge after the fall,
                                   and otherwise with SLVERR and no effect.
``irq``                            Not affected.                               Low from the first ``clk_half`` edge after
                                                                               the fall.
=================================  ==========================================  ==========================================

Registers
---------

=======  ===============  ====  =======================================================
Offset   Name             Type  Function
=======  ===============  ====  =======================================================
0x000    ``CTRL``         RW    bit 0 ``ENABLE``, bit 1 ``CONTINUOUS``, bit 2
                                ``START`` (write 1 to arm one estimate, reads 0)
0x004    ``REPEATS``      RW    bits 4:0, repeat count of an estimate, 1 to 16
0x008    ``STATUS``       RO    bit 0 ``ARMED``, bit 1 ``BUSY``, bit 2 ``FIT_VALID``,
                                bits 24:16 ``FLAG_COUNT``
0x00C    ``IRQ_STATUS``   W1C   bit 0 ``DONE``, bit 1 ``DROP``, bit 2 ``FRAME``,
                                bit 3 ``FLAG``
0x010    ``IRQ_ENABLE``   RW    bits 3:0, one for each ``IRQ_STATUS`` bit
0x014    ``DROP_COUNT``   WC    bits 15:0, pairs dropped
0x018    ``FRAME_COUNT``  WC    bits 15:0, framing errors
0x01C    ``DET_FLOOR``    RW    bits 23:0, determinant floor of the average matrix
0x020    ``COEF_SHIFT``   RW    bits 5:0, output scale of the coefficients
0x024    ``FIT_OFFSET``   RO    fit offset, signed
0x028    ``FIT_SLOPE``    RO    fit slope, signed
0x02C    ``FIT_CURVE``    RO    fit curvature, signed
0x030    ``EST_COUNT``    RO    bits 15:0, estimates done, wrapping
0x034    ``ID``           RO    0x4D43_01nn, where nn is ``NUM_CMUL``
0x400    ``SEQUENCE``     RW    256 words, ``C[k]`` at 0x400 + 4k, I in bits 15:0 and
to                              Q in bits 31:16
0x7FC
=======  ===============  ====  =======================================================

Reset values are 0, except ``REPEATS`` (1), ``DET_FLOOR`` (1) and
``COEF_SHIFT`` (26). Unused bits read 0. The sequence window is a memory and
is not reset.

- ``REPEATS``: a write that strobes byte 0 stores its strobed word clamped to
  1 to 16, so 0 stores 1 and any value above 16 stores 16, bits above 4
  included (0x20 and 0x100 both store 16). A write that does not strobe byte 0
  changes nothing.
- ``STATUS.ARMED`` is 1 while the block is collecting the pairs of an
  estimate. ``STATUS.BUSY`` is 1 while a pair is waiting or in the engine, or
  an estimate's coefficients are not all sent. ``STATUS.FIT_VALID`` and
  ``FLAG_COUNT`` (0 to 256) belong to the last completed fit.
- ``IRQ_STATUS``: ``DONE`` is set when an estimate is done (its last
  coefficient accepted and its fit complete), ``DROP`` when a pair is
  dropped, ``FRAME`` on a framing error and ``FLAG`` when a completed fit had
  at least one flagged bin. Writing 1 clears a bit. A bit that is set and
  cleared in the same cycle stays set.
- ``irq`` is high while any bit of ``IRQ_STATUS`` and its enable are both 1.
  It follows the registers by one ``clk_half`` cycle.
- ``DROP_COUNT`` and ``FRAME_COUNT`` (type WC) stop at 65535. A read does not
  clear them. A write with at least one strobe bit set clears the counter,
  whatever its data. A count and a clear in the same cycle leave 0.
- ``FIT_OFFSET``, ``FIT_SLOPE``, ``FIT_CURVE``, ``FIT_VALID`` and
  ``FLAG_COUNT`` change together when a fit completes.
- ``SEQUENCE`` reads return the memory word. An access waits while pass 1
  reads the memory, at most 512 cycles.

Where requests meet
-------------------

=================================================  =====================================================
Case                                               Outcome
=================================================  =====================================================
Sequence write or read during pass 1               Pass 1 reads first. The access waits for a free
                                                   cycle. A write lands between two reads of pass 1
                                                   and is used from the next read of that bin, so the
                                                   estimate in progress may use old and new terms.
Inversion write and stream read of the              The write goes first and the read follows in the
coefficient memories in one cycle                  next free cycle. The inversion never writes bin
                                                   ``k`` before the stream has read bin ``k`` of the
                                                   previous estimate.
``CTRL.START`` while armed                         Ignored.
``CTRL.ENABLE`` cleared mid-estimate               The block is disarmed at once, a pair in progress is
                                                   abandoned without a count, the estimate being
                                                   collected is abandoned, and pairs already admitted
                                                   are still processed.
``REPEATS`` or ``CONTINUOUS`` changed              Taken when the next estimate is armed.
mid-estimate
``DET_FLOOR`` or ``COEF_SHIFT`` changed            Taken when pass 1 of the estimate's final repeat
mid-estimate                                       starts.
A pair ends while an admitted pair waits           Dropped and counted.
A pair ends while the block is not armed           Dropped and counted.
``sample_start`` on beat 2 to 64 of a pair         Framing error. The partial pair is discarded and
                                                   the start begins a new pair.
Gaps in ``sample_valid``                           No effect. Beats are counted only when valid.
AXI write and read of one address in one cycle     The read returns the value before the write.
Access during either reset                         Not taken once the ready is low (see Resets).
Access in the first cycle after a reset ends       Taken normally.
Sequence access when the core reset arrives        Ends with SLVERR, no effect, unless the core
                                                   completed it (see Resets).
``IRQ_STATUS`` bit set and cleared in one cycle    Stays set.
Counter increment and clear in one cycle           The counter is 0.
=================================================  =====================================================
