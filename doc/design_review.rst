Ustka-ATTN design review
========================

The plan was reviewed against the requirements alone before design work began, by working concrete cases
through it. Rows R1 to R21 are the faults found then, and S1 to S3 those found when the plan was reviewed
again after the fixes. Each row gives the failing case, its severity, the fix now in the specification,
and the testbench run, model test or implementation run that covers it. The testbench runs are
``workload``, ``burst_table``, ``reset_core``, ``reset_ring``, ``reset_both``, ``backpressure``,
``extremes``, ``duplicates``, ``reversed``, ``ring_config``, ``latency`` and ``late_start``.

Rows C1 to C5 are from the review of a later change to the architecture, the second query broadcast stage
Q2 (the Ustka-ATTN specification, Query load), which delays ``q_load``, ``q_row`` and ``q_scale`` at the
tiles by one cycle. The change was reviewed against the requirements and the plan in the same way. C1 and
C2 are the faults found, and C3 to C5 record the kinds of case that were worked through without a fault.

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
     - Held words are not reset, only toggles, synchronizers and receiving registers. ``core_rst_n`` lasts
       at least 24 cycles, longer than the ring's answer to the transfer that a core reset starts.
     - ``make check-crossing`` (every capture of a held word at least 941 ps after it changed, 400 resets
       of each kind at their minimum lengths). The sign-off crossing check holds the structure.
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
   * - C1
     - The Q2 copies are to stand in the logic band under their column's inner tile, but the placement
       step that sets such stations (STATIONS in ``flow/ustka_attn/place.tcl``) found none. Synthesis ends
       every flop's QN on an inverter, so all 404 input pins of tile 4 that top registers drive are driven
       by an INVx1 on the floorplan database of run top-grid, and the step walked back through buffers
       only. Its log in run top-grid reads ``stations set by lane 10:0/0 11:0/0 4:0/0 5:0/0 6:0/0 7:0/0
       8:0/0 9:0/0``, so the B2 stations were left to the global placer, and the Q2 copies would have been
       too. Passing the inverters alone is not enough, because the three-pin test looked at the QN net,
       which then always has two pins. On the same database such a walk takes 404 flops per inner tile,
       the Q1 copies and the ``res_beat`` selects with their nine-pin nets among them.
     - serious
     - The step passes inverters as well as buffers and applies the three-pin test to every net on its
       way back from the tile pin. With Q2 it should set 402 stations under each inner tile (key and marks
       132, value 128, query row and scale 140, ``q_load`` and the tile reset) and 401 under tile 11, whose
       ``kv_pass_last`` net also feeds the V delay line. The Q1 copies then reach no tile pin, and the
       ``q_load`` flops of outer tiles drive no inner tile, so neither is a station. Fixed in the step. A
       stop of the placement when an inner tile gets no station is not yet in the script.
     - The placement log of the next top build (stations by lane), then the slew and flat timing of
       ``q_row`` into tiles 3, 14 and 15
   * - C2
     - The specification gives the 17 cycles from the last lane's row to the pass's first key as the least
       seen over the bench runs, as if the figure could vary with the traffic. It is fixed by the frame.
       Lane i is gathered in the frame's cycle 32 + i, with key 32 + i, and a query and a key take the same
       six edges from their issue to the tile input register, so lane i's row arrives 32 - i cycles before
       the next pass's first key. A start at idle and a late start issue their first key 32 cycles after
       their first gather issue, which gives the same figures.
     - minor
     - Fixed. The specification derives the figure, 17 cycles with 16 to spare, and gives the bench
       monitor as a check of it.
     - ``query_before_keys`` in every bench run. A copy of the broadcast with 16 more query stages passes
       ``workload`` and ``late_start``, and with 17 it fails that assertion.
   * - C3
     - Query timing and its readers. Worked cases: a key frame, a start at idle, a late start during the
       last frame of a head (the prologue), heads back to back on alternate buffers, the last pass of the
       last head (no gather and no load) and a core reset in mid-gather. The key path, V delay, frames and
       result schedule are untouched, so the latency stays 23 cycles and a patch-head 256. The normalizer
       takes the point index, lane, buffer, lane-valid and head-last flags from the sequencer's gather
       outputs, which did not move, and the index capture and result gather do not read the query bus.
       No fault found.
     - none
     - None needed.
     - All twelve bench runs pass on the changed RTL (``FIGURE patch_head_cycles 256``). A monitor in a
       copy of the top saw 32 - i cycles for lane i in every pass of every run, 36 late starts among
       them. ``reset_core`` with seeds 5, 9 and 15 resets the core while the gather runs, and passes.
   * - C4
     - The two assertions. ``query_before_keys`` asks that each lane's tile input register takes
       ``q_load`` by cycle 4 of the pass's first key, one cycle before the key's own, so the shadow is
       loaded in cycle 5 and the first product reads it in cycle 6. It can't pass while that product would
       read a stale row. ``query_once`` also rejects a second load taken in cycle 5, which reaches the
       shadow only as the swap reads it and is harmless, so it is one cycle stricter than needed. No fault
       found.
     - none
     - None needed.
     - Every bench run. The copy with 17 more query stages fails ``query_before_keys`` (with assertions off,
       ``workload`` head 0 then drains wrong rows from point 1), and a copy that loads lane 15 a second time
       two cycles later fails ``query_once``.
   * - C5
     - New registers. The change adds 1,125 top flops (Q2 row and scale, 8 copies of 140 bits, and the Q1
       valid and lane) and, with the inverter behind each Q2 bit, about 1,120 inverters, some 2,250 cells
       and 460 um2 by estimate. The synthesized top grows from 26,046 to about 28,300 cells against the
       size check's 57,000 (it had passed the hand-off's estimate of 19,000 before the change), and the
       whole design from 459,470 to about 461,700 logic cells against about 467,000. Each Q2 bit drives two tile pins and each Q1 bit four Q2 flops, and no tile flop changes,
       so the rule of 32 sinks per tile flop is unaffected. ``qb1_valid_q`` and ``q_load_q`` take the core
       reset like the other valid flops, and the data copies take none, as in Q1. Every new flop is swapped
       to SDFH at the floorplan and stitched into a core chain at placement. No fault found.
     - none
     - None needed.
     - Estimate from the RTL and the synthesized netlist of run top-grid. The next top build's size, rtl,
       gatesim and scan shift checks.

The first review also checked these and found them closing by estimate: the die outline and keep-out, the
channels, the SRAM band, pin counts and tracks on the tile edge, the west edge and M7, tile area at 58%,
the fixed latency, the K macro to B1 and broadcast stages, the accumulator loop (40 to 130 ps of margin),
the port budgets, the normalizer rate, the number widths and the IR-drop split.
