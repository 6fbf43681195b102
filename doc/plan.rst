Ustka-ATTN specification
========================

Ustka-ATTN is the window attention unit of the lidar segmentation NPU. Upstream sorts the points of a
256-point chunk by space-filling-curve code, and the curve order splits the chunk into four patches of 64
points. For one 16-dimension head at a time, the unit computes softmax(Q K^T) V inside each patch in INT8
and returns INT8 rows in point index order. It is built on ASAP7 at 1.0625 GHz as sixteen query-lane tiles
(``attn_tile``) under a control top (``ustka_attn``) that holds ten SRAM macros.

This document is the specification. The ports, registers and every case where requests meet are in the
Ustka-ATTN interface document, and the bit-exact reference is the model ``model/attn_model.py``. Where this
document and the model differ, the model is wrong and is fixed.

Function
--------

A buffer holds one head of one chunk: its Q, K and V rows (by point index), its table (by slot, in curve
order) and its output rows. There are two buffers, so the fabric loads one while the unit computes on
the other.

- The host writes Q, K, V and, when it changes, the table of a free buffer, then the descriptor, whose write
  is the buffer's doorbell. The descriptor carries the head scale and the order select.
- Heads run in doorbell order. A head runs four patches of four passes. In a pass each tile holds one query
  and the sequencer sends the patch's 64 keys to all tiles, one per cycle. A head takes 1,024 cycles, a
  patch-head 256.
- Each tile forms the score, scales it to base-2 fixed point, keeps a running integer maximum per group of
  eight keys, forms exp2 by table and linear interpolation, and accumulates p times V with the softmax sum.
- At a pass end the normalizer divides each lane's sixteen accumulators by the sum, rounds to nearest even,
  saturates to INT8 and writes the row to the output buffer at the query's point index.
- When a head is complete, the drain port sends its 256 rows in point order, which is the order in which
  the host loaded the rows (the arrival order). ``done`` pulses after the last row.

Processing order
~~~~~~~~~~~~~~~~

Slot s of the table holds the s-th point in curve order. For patch P (0 to 3), pass j (0 to 3) and lane l
(0 to 15), the lane holds the query of slot 64P + 16j + l, and every pass of patch P sends the keys of slots
64P to 64P + 63 in slot order. The point index of a slot is its table word's field [15:8] in patch order or
[7:0] in shifted-window order, as the head's descriptor selects. Q, K and V rows are read at that point
index, and a result row is written at the point index of its query's slot.

In patch order the sequencer checks, as it reads the table for the keys of pass 0, that the code tag of
every slot that is not the first of its patch is at least the tag of the slot before. A decrease sets the
sticky ``order_error``. Shifted-window order is not checked.

When two slots name the same point, both rows are computed and the later slot's row is the one kept,
because it is written later. A point that no slot names drains as a zero row and sets the sticky
``table_error``. A written mask per output buffer, cleared at head start, tells the two cases apart.

Number formats
--------------

All arithmetic is on integers and every shift is arithmetic (floor). For a query q and a key k with value v:

#. Score s = sum over d of q_d k_d.
#. Scaled score t = (s x scale) >>> 12, a base-2 exponent with 8 fraction bits. Its integer part is
   ti = t >>> 8.
#. Group maximum. For every group of eight keys (8g to 8g + 7) of a pass, gmax = max ti. The running maximum
   M is gmax for the first group and max(M, gmax) after it, and the rescale amount of a later group is
   delta = min(M_new - M_old, 31).
#. Exponent. For every key of the group, with the group's M: e = t - 256 M (at most 255), sh = min(-(e >>> 8),
   31), i = (e & 255) >> 4, f = e & 15, v = T[i] + (((T[i+1] - T[i]) x f) >> 4) and p = v >> sh.
#. Accumulate. The first key of a pass sets acc_d = p v_d and S = p. The first key of a later group sets
   acc_d = (acc_d >>> delta) + p v_d and S = (S >> delta) + p. Every other key adds p v_d and p.
#. Normalize. out_d = the quotient acc_d / S rounded to nearest, ties to even, and saturated to [-128, 127].

The exp2 table holds T[i] = round(4096 x 2^(i/16)) for i = 0 to 16:

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - T[i]
     - 4096
     - 4277
     - 4467
     - 4664
     - 4871
     - 5087
     - 5312
     - 5547
     - 5793
   * - i
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     -
   * - T[i]
     - 6049
     - 6317
     - 6597
     - 6889
     - 7194
     - 7512
     - 7845
     - 8192
     -

.. list-table:: Formats and ranges
   :header-rows: 1
   :widths: 22 30 48

   * - Value
     - Format
     - Range
   * - q, k, v, out
     - INT8
     - -128 to 127
   * - s
     - 20-bit signed
     - -260,096 to 262,144
   * - scale
     - 12-bit unsigned, 12 fraction bits
     - 0 to 4,095
   * - t
     - 20-bit signed, 8 fraction bits
     - -260,033 to 262,080
   * - ti, gmax, M
     - 12-bit signed
     - -1,016 to 1,023
   * - delta, sh
     - 5-bit unsigned, saturated
     - 0 to 31
   * - p
     - 13-bit unsigned, 12 fraction bits
     - 0 to 8,170
   * - p v
     - 21-bit signed
     - -1,045,760 to 1,037,590
   * - acc
     - 28-bit signed
     - within 27 signed bits (magnitude below 2^26)
   * - S
     - 20-bit unsigned
     - 4,096 to 522,880 at a pass end

Derived bounds
~~~~~~~~~~~~~~

**p < 8192 (R7).** The largest interpolated value is at e & 255 = 255:
v = 7845 + ((347 x 15) >> 4) = 8170. Truncating both the table index and the interpolation keeps p at
or below 8,170, so it fits 13 bits. A rounded index or interpolation reaches T[16] = 8192 just below an
integer step of t, which wraps to 0 in 13 bits and drops the key. The model and the RTL both truncate.

**Shift saturation is exact (R8).** Both shift amounts are saturated at 31, and arithmetic shift of a
negative accumulator by 31 gives -1. Because abs(acc) < 2^26, S < 2^20 and v < 2^13, any shift of 27 or more
already gives 0 or -1 for acc and S, and any exponent shift of 13 or more gives p = 0, so saturating at 31
changes no result against an unbounded shift. A field that wraps instead would shift by the rise modulo 32
(a rise of 40 would shift by 8, a rise of 32 by nothing), so the saturation is required.

**acc within 27 bits.** A rescale never increases the magnitude of an accumulator beyond that of its
products so far, so abs(acc) <= 64 x 8170 x 128 = 66,928,640 < 2^26 = 67,108,864. The 28-bit accumulator has
one spare bit.

**S in 20 bits and S >= 4096 at a pass end.** S <= 64 x 8170 = 522,880 < 2^20. At a pass end the running
maximum was last set by some group, and that group holds a key with ti = M. Its e lies in [0, 255], so
sh = 0 and p >= T[0] = 4096. No rescale follows that group, and the key's p is added after the group's own
rescale, so S >= 4096.

**The quotient stays within about [-128.06, 127.06] (R11).** Let A and W be the values that acc and S would
have with exact division in place of each floored rescale. A/W is a weighted mean of INT8 values, so it
lies in [-128, 127]. Each floor loses less than 1, and each later rescale (delta >= 1) at least halves
the loss carried so far, so acc = A - e_a and S = W - e_s with e_a and e_s in [0, 2). With S >= 4096:

- upper: acc/S <= 127 + 127 e_s / S < 127 + 254/4096 = 127.062,
- lower: acc/S >= -128 - (128 e_s + e_a) / S > -128 - 258/4096 = -128.063.

A coarser count, one unit of loss per rescale and seven rescales per pass, gives [-128.22, 127.22]. Either
range lies inside (-128.5, 127.5), where rounding to nearest even gives a value in [-128, 127], so the
saturation in the normalizer can't be reached with this arithmetic. The RTL keeps it, as the requirements
ask, and coverage excludes it with this reason. ``model/check_bounds.py`` runs random, full-range, rising
and extreme heads through the model and fails when a quotient leaves [-128.22, 127.22], p reaches 8,192, S
leaves [4096, 2^20) or acc leaves 27 signed bits. Its default run (``python3 model/check_bounds.py``, 400
heads) printed:

.. code-block:: text

   quotient acc/S  min -128.0308  max 127.0303
   p max 8170  sum min 4096  sum max 502188
   acc min -64277376  max 52601132
   BOUNDS PASS

Key pipeline
------------

Cycle 0 is the key's permutation read. The sequencer issues keys by count and nothing stalls the key
stream inside a head, so the latency is fixed.

.. list-table:: Key pipeline
   :header-rows: 1
   :widths: 12 60 28

   * - Cycle
     - Stage
     - Unit
   * - 0
     - Permutation read: table macro (pass 0) or index capture register file (passes 1 to 3)
     - sequencer
   * - 1
     - Point index register, K macro address
     - sequencer
   * - 2
     - K macro read (sampling edge)
     - top
   * - 3
     - K read data captured, pair select, broadcast stage B1
     - broadcast
   * - 4
     - Broadcast stage B2
     - broadcast
   * - 5
     - Tile input register (key, marks)
     - tile
   * - 6
     - 16 products
     - tile
   * - 7
     - Four partial sums of four
     - tile
   * - 8
     - Score s
     - tile
   * - 9 to 10
     - s x scale (two stages), t
     - tile
   * - 11 to 18
     - 8-key delay line, group maximum and new running maximum formed alongside
     - tile
   * - 19
     - e, split, table read
     - tile
   * - 20
     - Interpolation v
     - tile
   * - 21
     - Shift, p (at least four copies)
     - tile
   * - 22
     - p x v (V reaches the tile input register at cycle 21)
     - tile
   * - 23
     - Accumulator and sum update
     - tile

The fixed latency is 23 cycles from a key's permutation read to its accumulator update, against the limit
of 30 in the Ustka-ATTN partition hand-off (Targets). An assertion in the RTL checks it.

- V is read 16 cycles after K, from a delayed copy of the point index and buffer number, so that V meets p
  in the tile. The tile never stores V.
- The running maximum rises only at group boundaries, so the rescale is a right shift of every accumulator
  and of the sum, applied with the group's first product. The shift-and-add is a one-cycle loop.
- The head scale travels with the pass mark and changes at the scale stage, so the last keys of a head are
  scaled by their own head's scale (R3).
- A stage may be moved only if the total stays 23. Stage 7 is the tightest by estimate, and the two spare
  cycles before the limit allow a further split with the V delay moved by one.
- Registers that reach all sixteen lanes of a tile's datapath (p, delta and the group controls) are
  replicated with keep attributes, so that no tile flop drives more than 32 sinks.

Query load
~~~~~~~~~~

In each key frame the sequencer gathers the next pass's queries from cycle 32, one lane a cycle, through the
permutation and the Q pair. A row then passes two broadcast stages, as a key does: Q1 (one copy per half,
with the pair select) and Q2 (one copy per tile column and half, placed under the column's inner tile). It
reaches the tile with its ``q_load``, and the tile takes it into its shadow query. The shadow moves to the
active query with the pass's first key, whose product already reads the shadow.

- The tile needs the row at its pins at least one cycle before the pass's first key. Lane i is gathered in
  cycle 32 + i of the frame, and a query and a key take the same six edges from their issue to the tile's
  input register, so lane i's row arrives 32 - i cycles before the next pass's first key, and lane 15's 17
  cycles before it. A start at idle or a late start issues its first key 32 cycles after its first gather,
  which gives the same figures. A scratch monitor over the twelve bench runs saw exactly these figures.
- The assertions ``query_before_keys`` and ``query_once`` in the top check in every bench run that each
  lane's row arrives before its pass's first key and that no lane takes a second row before that key.
- Q2 delays only the query load. The key pipeline keeps its 23 cycles and a patch-head its 256 cycles.
- With Q1 alone, one copy drove ``q_row`` of eight tiles across about 200 um. In run top-grid the last
  buffer drove 99.6 fF, tile 3's pin saw 591 ps of slew against the limit of 320, and the tile's view was
  read far outside the slew that it was written for (setup -27.8 ps at sign-off, -156.3 ps in flat timing).

At the ports, the figure L is the number of cycles from the handshake of a doorbell at idle to the
handshake of the head's first drained row, with ``fab_rd_ready`` held high. It includes the commit, the
query gather, the 1,024 cycles of the head, the last pass's result schedule and the drain pipeline.
L is 1,163 cycles (``PORT_LATENCY`` in the package), for a doorbell with no table word ahead of it. A
doorbell commits once no table word is ahead of it. Words still in the staging register add up to three
cycles, and a table beat still waiting in the port's registers ahead of the doorbell adds up to six. The
testbench checks L exactly, and the bound L to L + 3 behind a table beat taken in the four cycles before the
doorbell.

Result path
~~~~~~~~~~~

At a pass end each tile moves its sixteen accumulators and its sum into a hold register and starts the
next pass at once. The top reads lane k in cycles 4k to 4k + 3 after the pass end, four accumulators and the
sum per beat. The lane is selected by an AND gate on each lane's result pins and an OR across the lanes,
with one decoded select register for each lane and result word (80 in all), loaded a cycle ahead from the
step tag. The AND gates and the OR of each tile row form one module (``attn_result_gather``), which
synthesis keeps as a level of its own, and the four row results meet in an OR beside the dividers. Merged
flat, ABC chained the lanes in order through all four tile rows (run top-remap). Four pipelined dividers each give one quotient per cycle, so the 256 quotients of a pass take
exactly the 64 cycles of the next pass. Each pass carries every lane's point index, buffer and valid flag to
the output write (R1), because the index capture is overwritten by the next patch before the last rows are
written.

Buffers and heads
-----------------

Each buffer b has an input side (the Q, K, V and table macros of b) and an output side (the O macro of b).
The states keep each single-ported macro to one writer and one reader at a time.

.. list-table:: Input side of buffer b
   :header-rows: 1
   :widths: 18 82

   * - State
     - Meaning
   * - FREE
     - The fabric may write Q, K, V and the table of b. A descriptor to b is accepted.
   * - COMMITTED
     - The doorbell was accepted and b waits in the run queue (two entries). Writes to b are held.
   * - RUNNING
     - The sequencer reads b. The table of b is released after its last read and Q, K and V after the
       head's last V read, which returns b to FREE.

The output side of b is written by one head and then drained. A head that uses b starts only when the
previous head's rows in O[b] have all drained (R2), so drain backpressure can stall the unit only between
heads.

Release points
~~~~~~~~~~~~~~

Counting cycle 0 as the first key's permutation read of a head on buffer b:

- The last table read is the key read of slot 255 in pass 0 of patch 3, in cycle 831. The table of b is
  writable from cycle 832.
- The last K read is in cycle 1,025 and the last V read in cycle 1,041, because the buffer number travels
  with each index (R4). Q, K and V of b are writable from cycle 1,042.
- A doorbell commits only when b is FREE and no table word waits in the staging register. The last word may
  still be in the write registers at the commit, and it reaches the macro on the next edge, two edges before
  a sequencer can read the table, so no waiting sequencer reads a slot before it is written (R5).

Load window
~~~~~~~~~~~

With heads on alternate buffers, head n + 1 runs in cycles 1,024 to 2,047 of this count. The sequencer
decides on the next head in cycle 31 of each key frame and gathers its first queries from cycle 32 (Query
load), so head n + 2 (on b again) follows without a gap only if it is in the run queue at the decision in
cycle 2,015, in the last frame of head n + 1. A descriptor taken at the port in cycle D is decoded in cycle
D + 1 and in the run queue from cycle D + 2, so the doorbell must be taken by cycle 2,013. The port takes Q,
K and V beats of b from cycle 1,042 and table beats from cycle 832, which leaves a window of
2,013 - 1,042 + 1 = 972 cycles for Q, K and V, and 2,013 - 832 + 1 = 1,182 cycles for the table (R6). A
later doorbell starts the head in the last frame as a late start, one cycle later for each cycle of delay.

- Interleaved host: 768 Q/K/V beats, 64 table beats with at least three Q/K/V beats after each, and the
  descriptor take 833 cycles of the port. They fit the window with 139 cycles to spare.
- Table first: a table beat is written one word per cycle from the staging register, and the decode takes
  the next table beat on the edge that moves the last word, so 64 table beats sent back to back take 253
  cycles at the decode. The port holds up to two beats ahead of the decode, and Q, K and V beats are taken
  while the last table beat is written, so the head needs 253 + 769 = 1,022 cycles from its first table beat
  to its doorbell. Started at cycle 832, the doorbell is taken in cycle 1,853, 160 cycles before the
  deadline. A host that sends every head's table this way keeps one head per 1,024 cycles.
- The same burst sent behind Q, K and V ends later: Q, K and V from cycle 1,042 take 768 cycles, the burst
  253, so the doorbell is taken in cycle 2,060, while the last table beat still waits in the port's
  registers, and the head starts as for a doorbell taken in cycle 2,066, 53 cycles late.
- Heads that keep their buffer's table need 769 cycles.

The host orders that sustain the full rate, and the rule that the testbench checks, are in the Ustka-ATTN
interface document (Load window).

Clocks, modes and resets
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 0.941 ns (1.0625 GHz)
     - everything but the ring stations
   * - ``ring_clk``
     - 5.0 ns (200 MHz), asynchronous to ``core_clk``
     - ring stations and the ring side of both crossings

There are two modes. In ``func`` both clocks run at their periods. In ``shift`` (scan shift) ``scan_en``
is 1 and both clock ports run at 10 ns.

Both resets are active low and synchronous to their own clock, and each is timed as an input of that clock.
Each is registered once at the boundary, in the same stage as its interface's other inputs, so an access in
the first cycle after the reset rises sees logic that has already left reset and is executed (R15). The core
reset reaches the tiles through a registered fan-out tree of equal depth, and every tile adds its own small
tree.

- ``fab_wr_ready`` and ``fab_rd_valid`` drop on the first edge that samples ``core_rst_n`` low, before the
  logic behind them is reset, and rise no earlier than the edge on which that logic leaves reset. No fabric
  port accepts a transfer while the logic behind it is in reset (R16). The ring has no handshake, and the
  stations ignore ``ring_shift``, ``ring_capture`` and ``ring_update`` while they are in reset.
- ``core_rst_n`` must be low for at least 24 ``core_clk`` cycles, with ``ring_clk`` running at its period.
  The length is set by the crossings (below). A core reset alone starts one more transfer in each of them.
  The status request falls on the edge after the boundary register takes the reset, and a configuration
  acknowledge given on the edge that takes it can still reach the ring as a one-cycle pulse. The ring
  answers within three ``ring_clk`` cycles of that fall (two ``attn_sync`` stages and the edge that captures
  or loads), 15.0 ns. Its answer must then stand for the 941 ps that the constraints allow a toggle or a held
  word to cross, before the core's first edge out of reset samples it or loads a held word. That edge comes
  N cycles after the fall for a reset of N cycles, so N must be at least 17 (16.0 ns), and the 24 cycles
  (22.6 ns) leave more than one ``ring_clk`` cycle spare. The deepest core flops
  (inside the tiles) see the reset up to five cycles after the boundary register, so every core flop is in
  reset at the same time for at least 19 cycles.
- ``ring_rst_n`` must be low for at least 4 ``ring_clk`` cycles. The ring flops are at most two stages from
  the boundary register, which gives the same two cycles of overlap.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Its own side
     - The other side
   * - ``core_rst_n``
     - Buffers FREE, run queue empty, heads dropped, drain idle, sticky errors and
       ``heads_done`` cleared. The received configuration returns to its defaults until the ring's next
       transfer arrives. SRAM contents are not cleared, and the host must send a table again before the
       first head of each buffer.
     - The ring keeps running. Its status word shows the core's cleared status within one round trip, and
       its configuration reaches the core again within one round trip.
   * - ``ring_rst_n``
     - The ring configuration register returns to its defaults, the shift registers and the received
       status word are cleared, and ``ring_out`` is 0.
     - The core keeps running heads. It receives the default configuration within one round trip and uses
       it from the next head start. The ring receives the current status within one round trip.

A round trip is at most 10 ``ring_clk`` cycles (two ``attn_sync`` stages and a capture on each side, for a
word and its acknowledge). A reset of both domains at once returns everything to the power-up state.

Crossings
~~~~~~~~~

Exactly two words cross between the domains: the configuration, from the ring to the core, and the status,
from the core to the ring. Each uses a free-running toggle handshake through ``attn_sync``:

- The sender, whenever its request toggle equals the synchronized acknowledge, loads its held word from its
  source register and toggles the request. It therefore sends its current word again as soon as the last
  one is acknowledged.
- The receiver captures the held word when the synchronized request differs from its acknowledge, and then
  sets the acknowledge equal to it. The held word is stable (qualified) while it is captured.
- The held words are not reset. Only the toggles, the synchronizer flops and the receiving registers are,
  so a reset of one side never changes a held word while the other side may capture it (R17). This needs
  each reset to last its minimum (Clocks, modes and resets), so that the other side has answered the
  transfer that the reset started before the reset side loads or captures again. After a reset of one side
  the two toggles may disagree, which costs at most one extra transfer and never leaves the sides
  disagreeing (R14).
- The ring configuration register is reset to its defaults, and the held word is loaded from it when a
  transfer starts, so the first word that the ring sends after power-up carries the defaults (S3).
- The core samples its received configuration at each head start.

Nothing else crosses. No scan chain ends on a synchronizer's first stage.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

The flow inserts full scan with muxed scan flops, and the RTL declares the scan ports with their outputs
tied to 0. Chains follow clock domains and are balanced in length.

- A tile has two chains (``scan_in[1:0]``, ``scan_out[1:0]``).
- The top has nine. Chains 0 to 7 are on ``core_clk``, and each runs through four tile chains and an eighth
  of the top's core flops. Chain 8 holds the ring flops on ``ring_clk``.
- Chain c enters tile 2c straight from ``scan_in[c]``. In ``func`` the setup check of those paths is false:
  ``scan_en`` is held at 0, so no scan flop takes its scan input, while the tile's Liberty view checks its
  scan pins whatever ``scan_en`` holds. ``ustka_attn.func.scan.sdc`` drops that setup check and keeps the
  hold check, and the paths are timed in ``shift``. The bench toggles every scan input from an LFSR of its
  own while ``scan_en`` is 0, so a netlist in which a scan input reached a register fails the comparison of
  the outputs. A top register at the head of each chain would remove the exception, but it would change the
  tile input that the equivalence check compares, and was not built.

Clock gates are ICG cells behind ``attn_clock_gate``, with the test enable driven by ``scan_en``. They gate
the rarely loaded registers: the shadow query and scale, the hold registers, the descriptor and
configuration registers, and the table staging register.

The clock trees are built with BUFx12 buffers in LVT, timed at the slow corner with clock wires estimated on
M5. The tile's tree is its own. The top's tree counts the tiles' internal insertion, which their Liberty views
give as clock-tree paths (154 to 184 ps at SS), so that a tile's registers and the top's registers receive
the clock together. The SRAMs have no internal insertion. Their clock pins are taken off the net while the
tree is built. Each SRAM then gets a clock buffer of its own, of the leaf cell, placed beside the nearest leaf
of the register tree and fed from that leaf's input, so that an SRAM is clocked with the registers that drive
it (R21) on a two-pin net. Hung on the leaf itself, a 256x128 SRAM's 25 fF clock pin was one load among 25
registers, and its routed wire read twice the delay that global routing had estimated (runs/eco-route).

The tiles' clock pins hang on the builder's macro tree, whose last buffers stand in the SRAM band, up to 165
um from the outer rows' pins. Those nets are the longest clock wires of the top, and their delay depends on
how global routing takes them past the inner tiles. Routed without regard to layer resistance, tile 1's net
stepped through M2, M3 and M6 over some 300 um, and the tile was clocked 294 ps after tile 0 at FF (run
top-query), so global routing weighs each layer's resistance. A tile clock distribution that does not rest on
the router, with a buffer beside each pin and repeaters in the channels, is the next step.

Floorplan
---------

The floorplan follows the data flow. The K and V pairs sit at the middle of a horizontal spine, from which
one key and one value row per cycle are broadcast to all sixteen tiles, half above and half below.

.. code-block:: text

    north edge: ring ports (in a channel near the middle)
    +------------------------------------------------------------+
    |  T0      T1      T2      T3        row 3 (outer), R0        |
    |  T4      T5      T6      T7        row 2 (inner), R0        |
    |  ---- north logic band: B2 and Q2 stations, result ------- |
    W  IO | O0 O1 | Q0 Q1 | T | K0 K1 | V0 V1 | normalizer, seq  |
    |  ---- south logic band: B2 and Q2 stations, result ------- |
    |  T8      T9      T10     T11       row 1 (inner), MX        |
    |  T12  T13  T14  T15  [keep-out]    row 0 (outer), MX        |
    +------------------------------------------------------------+
    west edge: fabric ports and done, level with the spine

- The die is 433.3 x 432.0 um. Tiles are 96.8 x 71.3 um, wide side to the spine, in rows of four. The
  north rows are placed R0 and the south rows MX, so every tile's pins face the spine.
- Channels between tiles are 12 um, except between the tiles of row 0, where they close to 3 um.
- A 30 x 30 um keep-out at the south-east corner holds the die's thermal and process monitor.
- The spine is an SRAM band 88 um high between two logic bands of about 12 um. Each 256x128 pair stands
  back to back, left MY and right R0, with both pin edges facing a shared channel that holds the pair's
  select and write fan-out. The two 256x32 table macros stand in one column between the Q and K pairs.
- Fabric ports and ``done`` are on the west edge, level with the spine. The ring ports are on the north
  edge, in the channel near the middle.
- Tiles route on M1 to M6, with signal pins on M5 on the spine side and power pins on their M6 straps.
  The top routes signals up to M7 and carries its power grid on M8 and M9, down to the tiles' M6 pins.
  Outer rows are fed over the inner tiles on M7, which tiles leave free, and their signals drop to the
  pins in the 12 um channel between the rows. SRAMs block M1 to M4, so buses cross the SRAM band on M5
  and M6.
- The top obstructs each tile's whole outline on M2. The tile's abstract obstructs only its core there,
  1.08 um in from its west and east edges, and top M2 wires in those strips ended 13 nm short of the
  obstruction, under M2's 18 nm spacing (runs/eco-route). M3 and M4 stay open in the strips: on M3 the two strips beside a 12 um channel
  between the tiles of a row add 15% to its open width, and with them obstructed too the second full global
  route needed up to all 30 of its extra iterations (runs/release-1.0).
- The ECO obstructs the inner 0.1 um of each strip on the layers that run along it (M3 and M5 in the west and
  east strips, M4 in the north one) and routes again the nets with wires within 90 nm of it. In run build-3
  the route stage's and the ECO route's last violations were VIA34s on M3 tracks inside the strips, whose M4
  enclosures ended 7 and 43 nm short of the tile's obstruction, against the 72 nm that M4 asks beside wide
  metal (runs/build-3.rst).

Sizes and margins
~~~~~~~~~~~~~~~~~

**Tile.** The estimate was 28,000 cells. The full-size synthesis gave 27,812 cells and 3,590 um2
with the register copies of R19 (run tile-main), 0.129 um2 a cell. At 58% utilization with scan flops
counted, the outline is 96.768 x 71.280 um, a multiple of the site width and of the row height, so a tile
sits on the top's rows whether mirrored or not. The 96.8 um side carries about 540 signal pins on M5 at every
fourth track.

**Die width.** Four tiles and three 12 um channels take 4 x 96.768 + 3 x 12 = 423.1 um. With 5.184 um at
each edge (a whole number of sites) the die is 433.3 um wide.

**Die height.** From the south, row 0 starts at 4.86 um, row 1 follows after a 12 um channel, then the south
logic band, the 84 um SRAM band at 172.8 um, the north logic band, row 2 at 271.1 um and row 3 at 354.2 um.
The die is 432.0 um high, so it is square within 0.3%.

**Keep-out.** The keep-out covers x from 403.3 to 433.3 um and y from 0 to 30 um. With 12 um channels the
fourth tile of row 0 would end at 427.2 um and overlap it. With 3 um channels row 0 ends at
5.184 + 4 x 96.768 + 3 x 3 = 401.3 um (400.0 um on the site grid), 3.3 um clear of the keep-out, and the die
keeps its width.

**Spine.** The eight 256x128 macros are 16.72 um wide each (134 um), the table column 8.36 um. With four
20 um pair channels, the I/O region and the normalizer and sequencer, the band is well inside 423 um. The K
and V pairs span x from 161.1 to 272.0 um, centred on the die's middle.

**IR drop.** The limit is 3% of the supply per rail. Sign-off solves the drop at the typical corner, 0.70 V,
where 3% is 21 mV. The limit is shared between the levels, since their drops add: 1% (7 mV) inside the tile,
from its M6 pins to its cells, and 2% (14 mV) for the top's grid, from the die's supply to the tile pins and
the SRAM pins. The SRAMs are counted at 3 mW each, 30 mW for ten, about 43 mA, drawn along the spine. The top's share is the larger one because its grid
carries the current of all sixteen tiles and the SRAMs, while a tile's grid spreads only its own current
over 68 um from straps above it.

**Hold margins.** The flow repairs hold beyond the SDC's 8 ps of uncertainty by a margin that covers what
the flow's own timing and the tile's views miss against sign-off and flat timing:

- The tile repairs to 16 ps. With 8 ps the tile's sign-off read +4.5 ps at FF (run tile-main), and with 16 ps
  +10.3 ps, where the flow's extraction read +8.3 ps (run tile-hold16), so the flow reads hold 2 ps short of
  sign-off. Flat timing of run top-grid read hold inside the tiles within 1.2 ps of the tile's sign-off on
  every lane whose clock pin stands within 42 um of its driver (lanes 4 to 10 and 14). The outer lanes read
  up to 22.9 ps worse, which is the top's clock feed and not a tile margin (runs/top-query).
- The top repairs to 12 ps into the tiles. On the same lanes, flat timing read hold into the tiles at most
  11.3 ps worse than the tiles' views (run top-grid), because the views are written at 0 ps of clock and data
  slew. The ECO of run top-grid repaired to 30 ps, which added 11,713 hold buffers and did not cover the outer
  lanes either (33.1 ps), so it repairs to the same 12 ps.
- Global route repairs every endpoint to those 12 ps, since its wires are estimates: on the route stage's
  extracted wires of the release build, 483 endpoints at FF stood under 12 ps all the same (runs/release-1.0).
- The ECO times the route stage's extracted wires. There, paths that end at an SRAM or a top register are
  timed with the same cells, SRAM models and wires as in sign-off and flat timing, which run top-resist read
  to 0.1 ps of each other, so they get the post-route round's 2 ps. Paths into a tile keep the 12 ps, as 2 ps
  of margin and 10 ps more hold uncertainty at the tiles' clock pins. At 12 ps everywhere, 480 of the 483
  endpoints were SRAM inputs and top registers, and the ECO added 529 hold buffers (runs/release-1.0).

- The post-route round repairs setup and hold to 2 ps. It times the wires that sign-off extracts, with the
  same extractor and rules, and run top-resist read the same figures as sign-off to 0.1 ps. The 2 ps cover the
  wires that the round routes again.

**Slew on routed wires.** A stage that repairs slew on routed wires first gives the driver of each pin
over the limit its SLVT twin, which has the same layout and keeps the net's wires, and resizes or splits only
what is left. A resized driver is legalized again and its nets are routed again, and in run top-split one such
net came back with 1.7 times the resistance for the same capacitance and read 60 ps more. The ECO swaps
first (990 nets to route again in place of 1,818 on the release build's route database), the post-route round
swaps first, and the final stage swaps the drivers of any pin that the round's own route leaves over the limit,
on the round's extracted wires, and puts the swaps back if hold or setup at any corner ends worse and below
zero (runs/top-vt.rst). The SLVT share stays far under its 35% limit.

**Slew at the tile pins.** The tile's Liberty views time each input with scalar setup and hold figures, taken
at 0 ps of input slew, and the tile was closed with its inputs driven by a BUFx4. The views are therefore
right only while the top holds each tile pin to a modest slew. Written as they come from write_timing_model,
they give their pins no max_transition, so the top's slew repairs and sign-off's electrical check held no tile
pin to any slew: on run build-3's final top, 1,760 of the 6,528 tile input pins read over 320 ps at SS, up to
1,379.9 ps at tile 0's ``res_beat[1]``, and flat setup there missed by 80.9 ps where the views read +33.5 ps
(runs/build-3.rst). Each view's data inputs now carry the cell libraries' 320 ps as max_transition (the
limit is written in after write_timing_model), so every repair round at the top and sign-off judge them like
any cell pin. How far flat timing and the views stay apart at pins near 320 ps has not been measured; a
tighter limit is the next step if flat timing still misses.

**Top grid.** Each rail has a 16 um bump every 50 um in both directions, the two rails offset by 25 um.
The straps are:

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch of a pair (um)
     - Role
   * - M9, M8
     - 1.8
     - 6.0
     - spread the bump current across the die; no signal uses them
   * - M7
     - 0.544
     - 5.4
     - drop the supply to every M6 strap that it crosses, the tiles' pins included
   * - M6
     - 0.608
     - 10.8
     - feed the top's logic bands and channels
   * - M5
     - 0.12
     - 5.4
     - reach the M1 and M2 rails through via stacks, as in the tile

The stations of the north logic band fill the band's top six rows, under tile row 2, to 90% and more. Those
rows lie at the ends of the band's M5 straps, 4 to 6 um above its only M6 pair, and read 2.16% on VSS (run
top-resist). One more M6 pair over them, across the two inner tile columns, joins every M5 and M7 strap of its
net that it crosses. On a copy of that layout the drop fell to 1.69% on VSS and 1.88% on VDD, whose worst spot is
then in the SRAM band, between the table column and the K pair. Extra M5 straps between the existing ones over
the same rows gave 1.64% and 1.89%, but their via stacks cross the M3 and M4 wires of 4,733 nets, against 725
nets with M6 wires where the pair lies.

A grid with M5 and M7 at 10.8 um, M6 at 0.288 um and M8 and M9 at 1.6 um every 10.8 um dropped 4.0% (run
top-remap). No single layer caused it, so every layer was strengthened where routing could spare the tracks.
M7 carried 2.5% of its track demand, M8 and M9 carry none, and M7's straps stay at 0.544 um because the rules
allow no M7 wider than 640 nm.

Verification
------------

The model comes first. ``tests/model/test_model.py`` checks it against a key-by-key scalar reference and
in directed cases (scores one step below an integer, rises of the maximum by 31 and more, equal scores,
INT8 extremes, duplicate table entries and the order check), runs the bound check, and fails if the
committed vectors differ from what the generator writes. We run it with ``python3 -m pytest tests/model``.

The testbench reads the vectors in ``tests/cases/`` that ``model/gen_cases.py`` writes, one folder per case
set, with a description of the files beside them. It checks every drained row bit-exactly, the sticky
errors, the port-level figure L, and prints ``FIGURE patch_head_cycles N`` from its sustained workload (256
with sixteen lanes). Its runs are ``workload``, ``burst_table``, ``reset_core``, ``reset_ring``,
``reset_both``, ``backpressure``, ``extremes``, ``duplicates``, ``reversed``, ``ring_config``, ``latency``
and ``late_start``. The design review table lists which run covers which hazard.

The crossings are also tested on the ring station alone (``tb/ring_crossing_tb.sv``, ``make check-crossing``),
where the testbench can see the held words. Both clocks run free at their periods, the status and the ring
configuration register change on almost every cycle, and 400 resets of each kind (core alone, ring alone,
both) come at their minimum lengths after random gaps, so that they fall in every phase of the two clocks and
in every cycle of a transfer. The test fails if any edge that captures a held word comes less than 941 ps
after that word changed.

The tile is tested where it stands in the top, with the runs ``workload`` and ``extremes``. Besides its
vectors, ``extremes`` runs heads of the bench's own, with scales that give every radix-4 digit code of the
score x scale product, and heads of equal scores whose rows are exact rounding ties.
