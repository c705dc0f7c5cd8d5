Minyar-CE unit interfaces
=========================

The units of Minyar-CE talk over the signals below. Every unit has ``clk``,
a synchronous active-high ``reset`` from the reset synchronizer of its
domain, and ``scan_enable`` for its clock gates. All units but ``regs`` run on
``clk_core``. A pulse is high for exactly one cycle. A level is held until the
event that ends it. Vectors of several memories are packed, index 0 first.

Shared blocks
-------------

=================  ================================================================
Module             Function
=================  ================================================================
``reset_sync``     Two flops in the target domain. Input ``reset_n`` (asynchronous,
                   active low), output ``reset`` (active high).
``reset_sample``   Two plain flops that sample ``reset_in``, a reset asserted
                   asynchronously in another domain or in this one, so that
                   ``reset`` asserts and releases on ``clk`` edges.
``clock_gate``     Wraps ``ICGx1_ASAP7_75t_R``. Inputs ``clk``, ``enable``,
                   ``scan_enable``, ``reset``; output ``gated_clk``. The cell's test
                   enable is ``scan_enable | reset``, so the gate is open during scan
                   shift and during reset.
``sram_capture``   ``fakeram7_64x256``: ``clk``, ``ce``, ``we``, ``addr[5:0]``,
                   ``wdata[255:0]``, ``rdata[255:0]``
``sram_fft_bank``  ``fakeregfile_64x64``: ``clk``, ``read``, ``read_addr[5:0]``,
                   ``read_data[63:0]``, ``write``, ``write_addr[5:0]``,
                   ``write_data[63:0]``, ``write_mask[63:0]``
``sram_repeat``    ``fakeram_256x128``: ``clk``, ``ce``, ``we``, ``addr[7:0]``,
                   ``wdata[127:0]``, ``rdata[127:0]``
``sram_average``   ``fakeregfile_128x64``: as ``sram_fft_bank`` with 7 address bits
``sram_coef``      ``fakeram_256x64``: as ``sram_repeat`` with 64 data bits
``sram_seq``       ``fakeram7_256x32``: as ``sram_repeat`` with 32 data bits
=================  ================================================================

A single-port memory reads on every cycle with ``ce`` high, and also writes
when ``we`` is high. The read data is the word before the write and appears
after the rising edge that took the address, so a unit registers it one
cycle after the request. A two-port bank reads when ``read`` is high and
writes the bits whose ``write_mask`` bit is 1 when ``write`` is high. Read
data holds between reads. A read and a write of one address in one cycle are
never issued.

capture
-------

==========================  ===  ========================================================
Signal                      Dir  Function
==========================  ===  ========================================================
``sample_valid``,           in   the pins, registered inside
``sample_start``,
``sample_data[255:0]``
``enable``, ``continuous``  in   ``CTRL`` bits, levels
``repeats[4:0]``            in   ``REPEATS``, 1 to 16
``start_request``           in   pulse, ``CTRL.START`` written with 1
``fft_busy``, ``bin_busy``  in   engine state, for the rule at ``NUM_CMUL`` = 1
``mem_ce[1:0]``,            out  the two capture memories; ``mem_wdata`` is shared
``mem_we[1:0]``,
``mem_addr[1:0][5:0]``,
``mem_wdata[255:0]``,
``mem_rdata[1:0][255:0]``
``pair_waiting``            out  level, an admitted pair waits for the FFT
``pair_first``,             out  tags of the waiting pair: first and final repeat of its
``pair_final``                   estimate
``load_start``              in   pulse, the FFT takes the waiting pair
``load_read``,              in   read capture row ``load_row`` of the pair being loaded
``load_row[5:0]``
``load_data[255:0]``        out  the row, exactly two cycles after ``load_read``
``load_done``               in   pulse, the FFT has read its last row
``drop_event``,             out  pulses, a pair dropped, a framing error
``frame_event``
``armed``,                  out  levels, for ``STATUS``
``pair_pending``
==========================  ===  ========================================================

fft
---

================================  ===  ===================================================
Signal                            Dir  Function
================================  ===  ===================================================
capture signals                        as above, other direction
``bank_read[7:0]``,               out  the eight banks, A0 to A3 then B0 to B3
``bank_read_addr[7:0][5:0]``,
``bank_read_data[7:0][63:0]``,
``bank_write[7:0]``,
``bank_write_addr[7:0][5:0]``,
``bank_write_data[7:0][63:0]``,
``bank_write_mask[7:0][63:0]``
``spectra_valid``                 out  level, the banks hold the four spectra of a pair
``spectra_first``,                out  tags of that pair
``spectra_final``
``spectra_read``,                 in   read bin ``spectra_bin``
``spectra_bin[7:0]``
``spectra_data[127:0]``           out  ``{Y2, X2, Y1, X1}``, each ``{Q, I}``, exactly two
                                       cycles after ``spectra_read``
``spectra_release``               in   pulse, pass 1 has read every bin
``busy``                          out  level, loading, transforming or holding spectra
================================  ===  ===================================================

bin_unit
--------

===============================  ===  ==================================================
Signal                           Dir  Function
===============================  ===  ==================================================
fft signals                           as above, other direction
``seq_ce``, ``seq_we``,          out  sequence spectrum memory
``seq_addr[7:0]``,
``seq_wdata[31:0]``,
``seq_rdata[31:0]``
``seq_access``,                  in   register-port access, held until ``seq_access_done``
``seq_access_write``,
``seq_access_index[7:0]``,
``seq_access_wdata[31:0]``
``seq_access_done``,             out  pulse and the read word with it
``seq_access_rdata[31:0]``
``rep_ce``, ``rep_we``,          out  per-repeat memory
``rep_addr[7:0]``,
``rep_wdata[127:0]``,
``rep_rdata[127:0]``
``avg_read``,                    out  the five running-average banks as one 128 x 320
``avg_read_addr[6:0]``,               memory, macro ``i`` holding bits ``64i+63:64i``
``avg_read_data[319:0]``,
``avg_write``,
``avg_write_addr[6:0]``,
``avg_write_data[319:0]``,
``avg_write_mask[319:0]``
``corr_valid``,                  out  pulse, normalized correlation for the CORDIC
``corr_re[17:0]``,
``corr_im[17:0]``
``corr_done``,                   in   pulse, ``w = e^(-j*phi)``
``corr_w_re[15:0]``,
``corr_w_im[15:0]``
``det_valid``,                   out  pulse per bin in frequency order during inversion:
``det_re[17:0]``,                     normalized determinant ``D``, flag, last bin
``det_im[17:0]``,
``det_flagged``, ``det_last``
``coef_write``,                  out  coefficient write, taken when ``coef_write_ready``
``coef_write_bin[7:0]``,              is high
``coef_write_data[127:0]``
``coef_write_ready``             in
``det_floor[23:0]``,             in   register values, levels
``coef_shift[5:0]``
``busy``                         out  level, a pass or the inversion in progress
===============================  ===  ==================================================

cordic_fit
----------

================================  ===  =================================================
Signal                            Dir  Function
================================  ===  =================================================
correlation and determinant            as above, other direction
signals
``fit_done``                      out  pulse, results below updated together
``fit_valid``,                    out  results of the last completed fit
``fit_offset[31:0]``,
``fit_slope[31:0]``,
``fit_curve[31:0]``,
``flag_count[8:0]``
================================  ===  =================================================

coef_stream
-----------

================================  ===  =================================================
Signal                            Dir  Function
================================  ===  =================================================
coefficient write signals              as above, other direction
``mem_ce``, ``mem_we``,           out  both coefficient memories as one 256 x 128 memory,
``mem_addr[7:0]``,                     memory 0 holding bits 63:0
``mem_wdata[127:0]``,
``mem_rdata[127:0]``
``coef_valid``, ``coef_ready``,        the ports
``coef_bin``, ``coef_last``,
``coef_data``
``last_accepted``                 out  pulse, the beat with ``coef_last`` was taken
``pending``                       out  level, written coefficients not yet sent
================================  ===  =================================================

regs
----

``regs`` has both clocks and both resets. Its register file and AXI4-Lite
logic run on ``clk_half``. It gives the core the register values as levels,
turns ``CTRL.START`` and sequence accesses into core requests that arrive
exactly once, and catches the core's pulses (``drop_event``,
``frame_event``, ``fit_done``, ``last_accepted``) on ``clk_core`` until the
register domain has taken them. It keeps ``DROP_COUNT``, ``FRAME_COUNT`` and
``EST_COUNT`` and makes the ``DONE`` event from ``fit_done`` and
``last_accepted``. Besides the two domain resets it takes the core reset
twice more through ``reset_sample``: as ``reset_core_half`` on ``clk_half``,
which closes the port and refuses sequence accesses still held there, and as
``reset_sequence`` on ``clk_core``, with which the core side refuses a
sequence access it was given but not finished. Either way the access gets
one answer.
