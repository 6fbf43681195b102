Ustka-ATTN design review
========================

The plan was reviewed against the requirements alone before design work began, by working concrete cases
through it. Rows R1 to R21 are the faults found then, and S1 to S3 those found when the plan was reviewed
again after the fixes. Each row gives the failing case, its severity, the fix now in the specification,
and the testbench run, model test or implementation run that covers it. The testbench runs are
``workload``, ``burst_table``, ``reset_core``, ``reset_ring``, ``reset_both``, ``backpressure``,
``extremes``, ``duplicates``, ``reversed``, ``ring_config``, ``latency`` and ``late_start``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The last pass of a patch writes its rows during the next patch's pass 0. Taking a row's point index
       from the index capture writes lanes 5 to 15 at the next patch's points.
     - serious
     - Every pass carries each lane's point index, buffer and valid flag to the output write.
     - ``workload`` (random permutations, every row of every head checked)
   * - R2
     - A drain held off for most of a head lets head h + 2 overwrite the output buffer that head h is
       still draining.
     - serious
     - A head starts only when its input buffer is committed and its output buffer has drained.
     - ``backpressure``
   * - R3
     - The scale switches with the query, so the last keys of a head are scaled by the next head's scale.
     - serious
     - The scale travels with the pass mark and changes at the scale stage.
     - ``workload`` (a different scale for every head)
   * - R4
     - V of the last 15 keys of a head is read from the next buffer, or the fabric writes a macro with
       reads pending, when the buffer is released at its last key.
     - serious
     - The buffer number travels with every index. Q, K and V are released after the last V read.
     - ``workload``, ``reversed`` (the host already waiting to write the freed buffer)
   * - R5
     - The doorbell arrives while up to three table words are still staged, and a waiting sequencer reads
       unwritten slots.
     - moderate
     - A doorbell commits only when the staging register and the write path are empty.
     - ``reversed`` (heads 0 and 2 end on the beat of slots 0 to 3, doorbell on the next beat)
   * - R6
     - A table sent as a 256-cycle burst after Q, K and V misses the 940-cycle load window by about 80
       cycles.
     - moderate
     - The table is released after its last read, which opens its window 210 cycles earlier. The interface
       gives the window and the host orders that sustain the rate.
     - ``workload`` (interleaved, figure 256), ``burst_table``
   * - R7
     - Rounded interpolation gives 8,192 just below an integer step, which wraps to 0 in a 13-bit p.
     - moderate
     - Truncating index and interpolation, p at most 8,170, in model and RTL.
     - ``extremes`` head 0, model test ``test_score_just_below_integer_step``
   * - R8
     - A large rise of the maximum wraps a narrow shift field and shifts by too little.
     - moderate
     - Both shift amounts saturate at 31. A negative accumulator shifts to -1.
     - ``extremes`` head 1 (rises of 45, 40, 32, 31), model tests ``test_group_max_rises`` and
       ``test_saturated_rescale_leaves_minus_one``
   * - R9
     - At 12 lanes the last pass has 4 active lanes while the result schedule reads all 12, and 12 tiles
       make three rows, which can't sit evenly about the spine.
     - moderate
     - Per-lane valid flags. 12 lanes only if the first synthesis lands far from the cell target.
     - Model test ``test_short_last_pass_at_twelve_lanes``. A 12-lane RTL build simulated once, if taken.
   * - R10
     - Two slots naming one point leave another point's output row stale (X in simulation).
     - moderate
     - Written mask per output buffer. Unnamed points drain as zero rows and set ``table_error``. The
       later slot's row is kept.
     - ``duplicates`` head 2
   * - R11
     - The saturation at the normalizer can't be reached, so coverage can't close.
     - moderate
     - The specification derives the quotient bound, keeps the saturation and excludes it from coverage
       with that reason.
     - ``model/check_bounds.py``, model test ``test_bounds_hold``
   * - R12
     - The fixed latency is not visible at the ports.
     - moderate
     - The specification gives the port-level figure L. An RTL assertion checks the internal 23 cycles.
     - ``latency``
   * - R13
     - "Arrival order" is undefined.
     - moderate
     - Arrival order is point index order, the row order in which the host loads Q, K and V.
     - ``workload`` (expected rows by point index)
   * - R14
     - A core reset alone clears the acknowledge of a toggle handshake while the ring still sees it set,
       and a ring update in that window is lost.
     - serious
     - Free-running handshakes. The sender sends its held word again once the last is acknowledged.
     - ``reset_core``, ``reset_ring``, ``reset_both`` (each reset in every cycle of a transfer in both
       directions)
   * - R15
     - A ring access in the first cycle after ``ring_rst_n`` rises lands on stations still in reset, and
       every later bit lands one station short.
     - serious
     - Both resets are synchronous inputs, registered in the same boundary stage as their interface.
     - ``reset_ring``, ``reset_core`` (an access in the first cycle after each reset)
   * - R16
     - ``fab_wr_ready`` is still high on the edge that resets the write path, and a beat is taken and lost.
     - moderate
     - Ready and valid outputs drop on the first edge that samples the reset.
     - ``reset_core`` (``fab_wr_valid`` held through reset, beats counted)
   * - R17
     - A one-sided reset changes a held word while the other side captures it, giving a mix of bits.
     - moderate
     - Held words are not reset, only toggles, synchronizers and receiving registers.
     - No simulation can show it. The sign-off crossing check holds the structure.
   * - R18
     - A fabric that serves the drain only after its pending write deadlocks against a held-off write.
     - moderate
     - The interface requires the drain to be served independently of a held-off write.
     - ``backpressure`` (write held off while ``fab_rd_ready`` is low, then the drain released)
   * - R19
     - p drives 128 sinks per bit, and synthesis merges replicated registers.
     - serious
     - p in nine copies, the rescale and clear amounts in one copy per ten accumulator bits, the V input
       register in two halves and the scale register in three slices, the running-maximum marks copied,
       ``res_beat`` decoded behind its register, a reset register tree, keep attributes on all copies.
     - ``make check-tile-fanout``: worst 28 sinks on the synthesized, placed and routed tile (run
       tile-main), where the first netlist had 133 flops over 32 (run tile-abc780)
   * - R20
     - The sum of 16 products takes 850 to 1,000 ps with OCV against 913 ps.
     - moderate
     - The sum is split into four partial sums of four and a final sum (stages 7 and 8) in the 23-cycle
       pipeline. No further split was needed.
     - Runs tile-main and tile-hold16: +55.8 ps at sign-off at SS, after repair from -40.6 ps at placement. The score stage is not among
       the worst paths, which are p x v and score x scale.
   * - R21
     - About 1,200 SRAM inputs need 50 ps of hold at every corner, perhaps 6,000 buffers beyond the top's
       estimate.
     - moderate
     - Room in the pair channels, counted against the top's cell ceiling. The SRAM clock pins are joined to
       leaves of the register tree after it is built, so that the SRAMs are clocked with their drivers.
     - Run top-cts: each SRAM on a register leaf 5.9 to 52.8 um away, 3,740 hold buffers at the clock tree
       and hold +6.6 ps at FF on placement wires. Hold on the routed top is not measured yet.
   * - S1
     - The head scale has no source, and the ring can't tie a scale to its head.
     - serious
     - The scale is in the descriptor, stored per buffer at the doorbell and carried with its head. The
       ring keeps only static settings.
     - ``workload``, ``ring_config``
   * - S2
     - The order in which committed buffers run and drain was open.
     - moderate
     - Doorbell order through a two-entry run queue.
     - ``reversed`` (buffers 1, 1, 0, 0, 1)
   * - S3
     - After power-up the ring would send an uninitialized held word to the core.
     - serious
     - The ring configuration register is reset to its defaults and copied into the held word when a
       transfer starts.
     - ``reset_both`` (defaults checked after power-up, before any ring access)

The review also checked these and found them closing by estimate: the die outline and keep-out, the
channels, the SRAM band, pin counts and tracks on the tile edge, the west edge and M7, tile area at 58%,
the fixed latency, the K macro to B1 and broadcast stages, the accumulator loop (40 to 130 ps of margin),
the port budgets, the normalizer rate, the number widths and the IR-drop split.
