Minyar-CE design review
=======================

The plan was reviewed against the requirements by reading, with concrete
cases worked through step by step: area and pins against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. A second reading of the plan added cases D1 to D3.
Each finding below gives the failing case, its severity, the change made, and
the bench run (``+test=NAME``) or flow run that covers it. The status column
gives the result of the bench on the RTL (``signoff run signoff/minyar_ce.toml
--only lock,design,bench``) and of the routed design, run 005.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With any free buffer accepted, a pair captured behind another waits a
       whole period and two can queue. At ``NUM_CMUL`` = 2 the second of two
       queued pairs ends 7,968 cycles after its last sample.
     - high
     - A pair is admitted at its last beat only if no admitted pair waits
       (at ``NUM_CMUL`` = 1 only if the engine is free). Worst case 5,864
       cycles.
     - ``workload``, ``admission`` (latency of every estimate against 6,500)
     - passes
   * - R2
     - Two bins share a 320-bit running-average row. A full-row write for
       bin 129 puts back bin 128's old value, so every even bin stops
       accumulating.
     - high
     - Row ``r`` holds bins ``r`` and ``r+128``, and each 160-bit half is
       written under the write mask.
     - ``channels`` (case ``distinct_bins``), assertion in ``bin_unit``
     - passes
   * - R3
     - With ``R`` = 1 every pair is a final repeat, and pass 1 starts only
       every 2,640 cycles.
     - medium
     - A first repeat writes ``M`` straight into the running sum, with no
       phase step or pass 2 (1,624 cycles at ``NUM_CMUL`` = 2).
     - ``workload``, ``channels`` (``R`` = 1, 3 and 16)
     - passes
   * - R4
     - Read in arrival order, each capture row fills two points of every
       bank of one set, and the load takes 136 cycles.
     - medium
     - Rows are read in the order 0, 32, 1, 33 and written as symbols 0 to 3,
       then 4 to 7.
     - ``workload`` (pair period), FFT load cycle count
     - passes
   * - R5
     - The running sum holds ``R`` repeats, so unscaled coefficients shrink
       as ``1/R``.
     - medium
     - ``W = R adj(A) conj(det) / |det|^2``.
     - ``channels`` (cases ``scale_r1``, ``scale_r3``, ``scale_r16``, within one
       LSB)
     - passes
   * - R6
     - With ``R`` = 1 and ``coef_ready`` low for 3,000 cycles, the next
       inversion overwrites coefficients not yet sent.
     - high
     - The coefficient memories are a ring, and bin ``k`` is written only
       after bin ``k`` of the previous estimate was read.
     - ``backpressure`` (``coef_ready`` low for 10,000 cycles)
     - passes
   * - R7
     - A register behind a closed clock gate misses the synchronous reset,
       and a stalled ``coef_valid`` survives a core reset.
     - high
     - The clock gate opens while its domain is in reset, and the minimum
       reset lengths cover the synchronizer, the gate and the pipeline.
     - ``resets``, four-state simulation
     - passes
   * - R8
     - A clipped first repeat followed by fifteen rotated parts of 40,000
       wraps a 20-bit part.
     - high
     - Each rotated part is saturated to 16 bits before the add.
     - ``hard_cases`` (case ``overflow``), assertion in ``bin_unit``
     - passes
   * - R9
     - With the core in reset the register port accepts a sequence write and
       answers OKAY, and a core reset after a read is taken leaves
       ``axil_rvalid`` low forever.
     - high
     - The ready signals are low while either reset is active, and an access
       in flight to the core ends with SLVERR.
     - ``resets``, ``registers``
     - passes
   * - R10
     - Built apart, the two clock trees differ by about 230 ps at the slow
       corner, against 80 ps of skew.
     - high
     - Both trees are built to one insertion target and balanced together.
     - ``scripts/check_clocks.tcl`` on the routed database, runs 005, 007,
       008, 009, 011 and 012
     - passes in runs 011 and 012: 320.0 ps at SS and 233.0 ps at FF, skew 55.4 ps
       at SS and 43.9 ps at FF, clk_half to clk_core hold +18.8 ps at FF.
       Run 009 had failed on insertion (359.3 ps), see D5
   * - R11
     - The macro clock pins (800 fF in all) on a leaf buffer break the clock
       slew, and without an offset every macro input misses hold at the fast
       corner.
     - high
     - A macro branch two levels above the leaves, one strong buffer for each
       macro group, leading by 40 to 60 ps.
     - ``doc/macro_clocks.rst`` and the clock check, runs 007, 008, 009,
       011 and 012
     - runs 011 and 012 failed: 13 of 19 macros in the lead window at FF (the five
       running-average banks at 23.0 to 32.6 ps, ``u_coef_mem_1`` at 38.0
       ps), macro clock slew 33.2 ps at TT, every macro path meets setup
       and hold at SS and FF (see D10)
   * - R12
     - A hand-built lower tree leaves gated branches unbalanced (84 ps of
       skew with 72 gates).
     - medium
     - Only the trunk and branch points are placed by script.
     - ``scripts/check_clocks.tcl`` and ``signoff run``, runs 005, 007, 008,
       009, 011 and 012
     - passes in runs 011 and 012 (55.4 ps at SS, 43.9 ps at FF). With the trunk the
       builder works below the branch points only and no longer balances
       gated nets against each other, so ``flow/clock_balance.tcl`` puts
       delay cells at the roots of early groups (10 in run 011)
   * - R13
     - The first band table left 0.3 to 1.75 um between macro pin edges and
       their logic.
     - medium
     - Bands redrawn with 2 um halos and 3 um pin channels.
     - floorplan check in CI
     - passes
   * - D1
     - A flagged bin's noisy phase breaks the unwrapping, so every later bin
       is 2 pi off, and a fixed normal matrix biases the fit when a bin is
       skipped.
     - high
     - Unwrap from the last good bin, leave flagged bins out of the sums,
       and solve the normal matrix of the bins used. Fewer than three good
       bins give no fit.
     - ``hard_cases`` (case ``weak_bin``)
     - passes
   * - D2
     - In one-shot mode a pair that arrived before ``START`` becomes the
       first repeat of the next estimate.
     - high
     - One-shot mode admits only pairs whose first beat follows the start,
       and at most ``R``. Pairs outside an estimate are dropped and counted.
     - ``oneshot``
     - passes
   * - D3
     - The determinant of the running sum grows as ``R^2``, so a fixed floor
       flags a near-singular bin at ``R`` = 1 and passes it at ``R`` = 16.
     - medium
     - The floor is defined for the average matrix and compared with
       ``R^2 * DET_FLOOR``.
     - ``hard_cases`` (case ``near_floor``)
     - passes
   * - D4
     - A register-domain reset returns a command toggle to 0, which the
       core would read as a new start or sequence access.
     - medium
     - The core ignores register-domain commands while that domain is in
       reset.
     - ``resets``
     - passes
   * - D5
     - Run 009's routed tree put its latest flop at 359.3 ps at SS. No trunk
       was built: the tree builder hung 58 gates, several serving flops
       across the whole die, on the clock pin, padded the ungated flops
       with six delay buffers to the slowest gate and reached the latest
       flop over a 130 um leaf wire.
     - high
     - A trunk and branch points placed by script, gates copied so that
       each serves one region, groups over 300 flops halved, the tree built
       below the branch points, and insertion budgeted by segment (120, 40
       and 170 ps, 330 ps aimed at).
     - ``scripts/check_clocks.tcl`` by segment, runs 009 to 012
     - passes in runs 011 and 012: 320.0 ps at SS on the final database. The trunk
       (148.4 ps) and branch (76.7 ps) segments stay over their shares and
       the gate segment (125.7 ps) under it
   * - D6
     - From random register values the two-flop reset synchronizer read as
       released for the first edges while its pin was low, and the logic
       behind it ran on random state (``cordic_fit.sv`` line 249 fired on
       Verilator seeds 4 and 5).
     - high
     - The synchronizer flops are set as soon as the pin falls and release
       on the second edge of their clock. Minimum lengths are now 2 cycles
       of each domain's clock.
     - ``make reset-random`` (ten seeds, in CI), ``resets``, four-state
       simulation
     - passes; fails on all ten seeds with the old synchronizer
   * - D7
     - The core reset, asserted between clock edges, reached the AXI
       readies, the ``clk_half`` response logic and the sequence memory's
       write enable combinationally. A master that sees the readies 500 ps
       late counted a write that the port never took and waited for its
       response for ever, and a sequence write could be answered twice, not
       at all, or with a response that did not match the memory.
     - high
     - The register domain samples the core reset in two ``clk_half`` flops
       and the core's sequence path in two ``clk_core`` flops. The readies
       fall after the third ``clk_half`` edge, every access taken is
       answered, the core answers every sequence access it was given, and
       the memory's write enable and done come from one flop.
     - ``make port-reset`` (in CI), ``resets``
     - passes on 0a6cb22. On b7c5af0 ``port-reset`` hangs at 60 of 1,014
       points and ``resets`` fails on a ready that changes between edges
   * - D8
     - The mutant of ``regs.sv`` line 195 (a waiting read passes a waiting
       write) survives at ``NUM_CMUL`` = 2.
     - low
     - None needed: at ``NUM_CMUL`` 1 to 3 a waiting access is served within
       five cycles and the read channel stays closed meanwhile, so a read
       cannot meet a waiting write of the same word (interface
       specification, Register port).
     - port assertion in every run, ``resets`` at ``NUM_CMUL`` = 4
     - listed: survives at 2, caught at 4
   * - D9
     - Clock nets named like the buffers that drive them lost their
       parasitics when read from a SPEF (every node read as a pin of the
       buffer), so a check read the tree 88 ps early.
     - medium
     - The trunk and branch nets are named ``<cell>_net``.
     - global-route check of run 010
     - passes
   * - D10
     - Clocked from taps on the east macro stages of the trunk, the five
       running-average banks led their registers by 23.0 to 32.6 ps at FF
       on run 011's final database, and ``u_coef_mem_1`` by 38.0 ps. The
       branch builder read each group as it built it, and the later taps
       on the same stage slowed the earlier ones by 20 to 37 ps. The north
       east stage drove seven taps, up to 105 um away and at up to 134 ps
       of clock slew at FF.
     - medium
     - The macro stages hang on a mid-height stage of their own, the
       macros more than 40 um east of the trunk line get a stage beside
       them, every tap is built before any group's buffers are chosen, and
       the ECO's clock step removes the buffers after a short macro's tap.
       Every macro path keeps positive slack meanwhile (least hold 11.6 ps
       at FF in run 011).
     - run 013 at global route (17 of 19 in the window, against 10 of 19),
       ``scripts/macro_table.tcl`` on run 016's final database
       (``doc/macro_clocks.rst``)
     - passes in run 016: all 19 macros lead by 41.1 to 57.4 ps at FF,
       least hold through a macro 10.1 ps at FF
