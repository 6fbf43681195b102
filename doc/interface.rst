Ustka-ATTN interface
====================

The host loads a head into one of two buffers through the fabric write port, rings the buffer's doorbell
with a descriptor, and reads the head's output rows from the drain port in point order. A register ring on
its own clock carries static settings in and status out. This document gives everything that is seen at
the ports and registers, and the outcome wherever two requests meet on one address or resource.

Ports
-----

Every fabric and ring input, and every output including ``done``, is registered at the boundary. Each ready
has a skid buffer behind it. A transfer on a valid/ready port takes place on a rising edge at which both
are high. The host must hold a beat (valid and data) until it is taken, and the unit holds its drain
output the same way.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - 1.0625 GHz (0.941 ns)
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - Active low, synchronous, at least 24 cycles
   * - ``ring_clk``
     - in
     - 1
     -
     - 200 MHz (5.0 ns), asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring_clk
     - Active low, synchronous, at least 4 cycles
   * - ``fab_wr_valid``
     - in
     - 1
     - core_clk
     - Write beat valid
   * - ``fab_wr_ready``
     - out
     - 1
     - core_clk
     - Write beat taken
   * - ``fab_wr_addr``
     - in
     - 12
     - core_clk
     - {target[2:0], buffer, row[7:0]}
   * - ``fab_wr_data``
     - in
     - 128
     - core_clk
     - Row, table beat or descriptor
   * - ``fab_rd_valid``
     - out
     - 1
     - core_clk
     - Drained row valid
   * - ``fab_rd_ready``
     - in
     - 1
     - core_clk
     - Host takes the row
   * - ``fab_rd_data``
     - out
     - 128
     - core_clk
     - Output row, element d in bits [8d+7:8d]
   * - ``fab_rd_last``
     - out
     - 1
     - core_clk
     - The row is point 255, the last of its head
   * - ``done``
     - out
     - 1
     - core_clk
     - One-cycle pulse in the cycle after the handshake of a row with ``fab_rd_last``
   * - ``ring_in``
     - in
     - 1
     - ring_clk
     - Serial data into the ring
   * - ``ring_shift``, ``ring_capture``, ``ring_update``
     - in
     - 1 each
     - ring_clk
     - Ring commands
   * - ``ring_out``
     - out
     - 1
     - ring_clk
     - Serial data out of the ring
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9 each
     - both
     - Chains 0 to 7 on ``core_clk``, chain 8 on ``ring_clk`` (``scan_out`` is 0 in RTL)

The Ustka-ATTN partition hand-off (Targets) budgets the fabric ports at 470 ps of input and output delay,
the ring ports at 2.0 ns and ``done`` at 420 ps.

Fabric write port
-----------------

The port takes beats in order. A beat that is held holds every later beat behind it, whatever its buffer.
A held beat waits in the port's two registers (the boundary register and the skid buffer), so while it is
held the port takes at most one more beat behind it. While a beat is held, ``fab_wr_ready`` is high in the
first cycle of the hold and in every second cycle after it until the port takes a beat behind the held one,
and low from then on. It is high again from the edge that takes the held beat.

.. list-table:: Address map, ``fab_wr_addr = {target, buffer, row}``
   :header-rows: 1
   :widths: 10 22 24 44

   * - Target
     - Beat
     - Row
     - Data
   * - 0
     - Q row
     - point index 0 to 255
     - 16 INT8 elements, element d in bits [8d+7:8d]
   * - 1
     - K row
     - point index
     - as Q
   * - 2
     - V row
     - point index
     - as Q
   * - 3
     - Table beat
     - 0 to 63
     - Slot 4 row + j in bits [32j+31:32j], j = 0 to 3
   * - 4
     - Descriptor (doorbell)
     - ignored
     - [11:0] head scale, [16] order (0 patch order, 1 shifted-window order), other bits ignored
   * - 5 to 7
     - Reserved
     -
     - Taken, dropped, sets ``addr_error``

A table beat with row 64 to 255 is taken and dropped at the decode at once, whatever the staging register
and the buffer hold, and sets ``addr_error``. Each table word holds one
slot in curve order:

.. list-table:: Table word
   :header-rows: 1

   * - Bits
     - Field
   * - [31:16]
     - Code tag, the top 16 bits of the slot's curve code
   * - [15:8]
     - Point index of the slot in patch order
   * - [7:0]
     - Point index of the slot in shifted-window order

A table beat goes into a staging register and is written one word per cycle, so a table beat occupies the
table path for four cycles. Q, K and V beats go to their own macros at once and are taken while the staging
register drains.

The descriptor stores the scale and order for its buffer and appends the buffer to the run queue. The
buffer keeps its table after the head, so a later head on the same buffer may send no table beats and use
the table that is there. After a core reset the tables must be sent again.

Drain port and done
-------------------

Heads drain in doorbell order. Once a head's last row is written to its output buffer, the drain port sends
its 256 rows in point order, point 0 first. This is the order in which the host loaded the Q, K and V rows
(the arrival order), whatever the table's permutation. ``fab_rd_last`` marks point 255, and ``done`` pulses
for one cycle in the cycle after that row's handshake. Rows are not repeated, and a row that the host does
not take stays on the port. ``fab_rd_ready`` may change in any cycle.

A point that no slot of the head names is sent as a zero row and sets ``table_error``.

Control ring
------------

The ring is a chain of 48 flops on ``ring_clk``: the 16-bit configuration shift register, then the 32-bit
status shift register.

.. code-block:: text

   ring_in -> cfg[0] -> cfg[1] ... cfg[15] -> st[0] -> st[1] ... st[31] -> ring_out

On a shift every bit moves one place towards ``ring_out``: ``ring_in`` enters ``cfg[0]``, ``cfg[15]`` moves
into ``st[0]``, and ``st[31]`` leaves. Words therefore travel most significant bit first in both directions.
To write the configuration, the host shifts in bit 15 first and bit 0 last, and updates. To read, it
captures and shifts: ``ring_out`` gives status bits 31 down to 0, then the captured configuration bits 15
down to 0.

.. list-table:: Ring commands (inputs sampled on the same edge)
   :header-rows: 1
   :widths: 20 80

   * - Command
     - Action
   * - ``ring_capture``
     - ``cfg`` <= the ring configuration register, ``st`` <= the status word last received from the core.
       Capture wins over a shift in the same cycle.
   * - ``ring_shift``
     - The chain shifts by one place, unless ``ring_capture`` is also high.
   * - ``ring_update``
     - The ring configuration register <= ``cfg`` as it was before that cycle's capture or shift.

Timing at the ports: the inputs are registered at the boundary, the stations act one edge later, and
``ring_out`` is ``st[31]`` through one more register. A command applied in cycle n acts at the end of cycle
n + 1. After a capture applied in cycle n and shifts applied in every cycle from n + 1, ``ring_out`` shows
chain bit 47 - i (``st[31 - i]`` for i < 32, then ``cfg[47 - i]``) in cycle n + 3 + i.

.. list-table:: Ring configuration register (reset values after ``ring_rst_n``)
   :header-rows: 1
   :widths: 12 24 10 54

   * - Bit
     - Field
     - Reset
     - Function
   * - 0
     - ``order_check_en``
     - 1
     - Enables the code tag check in patch order (``order_error``)
   * - 1
     - ``table_check_en``
     - 1
     - Enables ``table_error`` for unnamed points (the zero row is sent either way). A head's zero rows
       follow its own sampled setting, also when they drain after the next head start
   * - 2
     - ``error_clear``
     - 0
     - While 1, the sticky errors are held at 0
   * - 15:3
     - reserved
     - 0
     - Written bits are ignored, read as 0

The configuration reaches the core through the configuration crossing and the core samples it at every
head start, so a change takes effect at the next head start. ``error_clear`` too acts at a head start: the
errors clear then and stay 0 while heads start with it set. Until the core receives its first word after a
core reset, it uses the reset values above.

The core samples ``order_check_en`` one cycle before ``table_check_en`` and ``error_clear``. A word that
the core receives between the two samples applies its table check and error clear to the starting head,
and its order check only from the next head.

.. list-table:: Status word (core side, reset values 0)
   :header-rows: 1
   :widths: 12 24 64

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``order_error``
     - Sticky. A code tag decrease inside a patch of a patch-order head, found as pass 0 reads the table
   * - 1
     - ``table_error``
     - Sticky. Set when the drain reads the zero row of an unnamed point, up to four rows ahead of its
       handshake
   * - 2
     - ``addr_error``
     - Sticky. A beat to a reserved target or a table row above 63 was dropped
   * - 3
     - ``busy``
     - A head is running: from the start of its key stream to the write of its last output row
   * - 5:4
     - ``committed``
     - Bit 4 + b: buffer b is committed or running (its input side is not free), from the commit of its
       doorbell until the head's last V read
   * - 15:6
     -
     - 0
   * - 31:16
     - ``heads_done``
     - Count of ``done`` pulses, wraps at 2^16

The status word crosses to the ring continuously. A capture reads a whole word that the core sent at most
one round trip (10 ``ring_clk`` cycles) earlier, never a mix of two words.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Q, K or V beat to a buffer that is committed, or running before its last V read
     - Held until Q, K and V of that buffer are released, then taken. Never dropped.
   * - Table beat to a buffer that is committed, or running before its last table read
     - Held until the table is released after its last read in pass 0 of patch 3, then taken. A table beat
       behind a held Q, K or V beat waits behind it, so the table's early window serves only table beats
       that the host sends ahead of the buffer's Q, K and V beats.
   * - Table beat while the staging register still holds words
     - Held at the decode until the staging register is empty, so the decode takes at most one table beat
       in any four consecutive cycles. The port takes beats up to two ahead of the decode (boundary register
       and skid buffer), so a burst of table beats shows up to three handshakes in consecutive cycles and
       then one every four cycles. The staging register serves both buffers, so a table beat for either
       buffer waits. Q, K and V beats are not held by the staging register and are written while it drains.
   * - Descriptor to a buffer that is not free, or while table words are staged or a write is in flight
     - Taken into the port's registers (up to two beats ahead of the decode) and held at the decode until
       the buffer is free and no table word waits in the staging register. The last word may still be in
       the write registers, and it reaches the macro on the next edge, two edges before a sequencer can read
       the table. Later beats wait behind it, with ``fab_wr_ready`` low once the skid buffer is full. The
       doorbell commits only then, so it never overtakes its own writes and a waiting sequencer never reads
       an unwritten slot (R5). Table words of
       either buffer hold it.
   * - Descriptor when the run queue is full
     - Can't happen. A buffer enters the queue only when it is free, so the two entries hold two different
       buffers.
   * - Beats for both buffers interleaved
     - Taken in order. A beat held for one buffer holds the beats for the other behind it, so a beat for
       the running buffer sent ahead of the free buffer's beats delays them until the running buffer is
       released.
   * - Two writes to one row, or to one table beat, before the doorbell
     - The later write is kept.
   * - Doorbell before every Q, K and V row and the table of its head is written, or to a buffer whose
       table was not sent since a core reset
     - The head reads whatever the macros hold, and its rows and errors follow from that data. Nothing
       marks unwritten rows or slots.
   * - A write and a read of one SRAM macro in one cycle
     - Can't happen. Each macro has one writer and one reader, and the buffer states keep them to different
       cycles. The fabric writes Q, K, V and the table of b only while no head of b reads them, the
       normalizer writes the output rows of b only between its head's start and its last row, and the drain
       reads them only after that. The key reads and the query gather read a table in frames of different
       passes. An assertion on every macro checks this in every simulation. Were it broken, the write would
       take the port and the read would be lost.
   * - Two slots naming one point (R10)
     - Both rows are computed and the later slot's row is kept. The point that no slot names drains as a
       zero row and sets ``table_error`` (when enabled). Rows of every other point are exact.
   * - Reserved target, or table row 64 to 255
     - Taken in order with the other beats, dropped, ``addr_error`` set.
   * - Doorbells to buffers in any order (for example 1, 1, 0, 0, 1)
     - Heads run and drain in doorbell order, whatever buffers they use. A second doorbell to one buffer
       waits until that buffer's earlier head has released it.
   * - Head whose output buffer still holds undrained rows
     - The head waits for the drain before it starts (R2). Only this stalls the unit between heads.
   * - ``fab_rd_ready`` low for any number of cycles (drain backpressure)
     - The row stays on the port and the drain waits behind it. The running head goes on, because its rows
       go to its output buffer. A head on the other buffer may start and complete, and then waits in the
       drain queue. The next head on the buffer being drained waits for the drain (R2).
   * - Held-off write while the drain waits for the host (R18)
     - The host must serve the drain port independently of any held-off write, and must never make
       ``fab_rd_ready`` wait for ``fab_wr_ready``. A committed head can be waiting for its output buffer
       to drain, and the write is then held until it has.
   * - Ring update during a head
     - The running head keeps the configuration that it sampled at its start. A word that reaches the core
       in the cycle of a head start may split between two heads, as given under Control ring.
   * - ``ring_capture`` with ``ring_shift`` or ``ring_update`` in the same cycle
     - Capture wins over shift. Update takes ``cfg`` as it was before the capture.
   * - Ring access in the first cycle after ``ring_rst_n`` rises (R15)
     - Executed. The reset is registered in the same boundary stage as the ring commands.
   * - Ring command while ``ring_rst_n`` is low, or in the cycle in which it falls
     - Ignored. A command is executed exactly when ``ring_rst_n`` is high in the cycle in which it is
       applied. A shift, capture or update in progress is cut off there, the chain is cleared, the ring
       configuration register returns to its defaults, and ``ring_out`` is 0 from the edge after the one
       that samples ``ring_rst_n`` low.
   * - Fabric access during core reset
     - Not taken: ``fab_wr_ready`` and ``fab_rd_valid`` are low from the first edge that samples
       ``core_rst_n`` low. A beat held valid through the reset is taken exactly once after it.
   * - Core reset with write beats in flight
     - A beat whose handshake falls on the edge that samples ``core_rst_n`` low is still taken. Of the beats
       taken up to that edge, those still in the port's registers (held, or taken on that edge) are
       dropped, a staged table beat may be written in part, and the rest are written. Every committed head
       is dropped.
   * - Core reset in mid-head or mid-drain
     - The running head and the heads waiting to drain are dropped. A row on the drain port is still taken
       if ``fab_rd_ready`` is high on the edge that samples ``core_rst_n`` low, and is withdrawn otherwise.
       No later row of those heads is sent. ``done`` pulses only for a last row taken on or before that
       edge. The output buffers keep their contents and are free after the reset.
   * - Fabric access in the first cycle after ``core_rst_n`` rises
     - Held, not lost. ``fab_wr_ready`` rises no earlier than the edge on which the write path leaves reset
       and no later than 8 cycles after ``core_rst_n`` rises.
   * - Ring access during core reset, or fabric access during ring reset
     - Served as usual. The other domain's words are the ones last received until the reset side sends
       again.
   * - Reset of one domain during a transfer of the configuration or status word
     - The other side never captures a mix of two words, because the held words are not reset and each
       reset outlasts the other side's answer to the transfer that it starts (R17). The word in flight may
       be sent once more, and both sides agree again within one round trip (R14).

Load window
-----------

A head takes 1,024 cycles. Counting from the first key of a head on buffer b, the port takes table beats of
b from cycle 832 and its Q, K and V beats from cycle 1,042. The next head on b follows without a gap if its
doorbell is taken by cycle 2,013, three cycles before its first queries are gathered in the last pass of the
head in between. That leaves 972 cycles for Q, K and V and 1,182 for the table, and each cycle later delays
the head by one cycle. The derivation is in the Ustka-ATTN specification (Buffers and heads).

These host orders sustain one head per 1,024 cycles:

- Interleaved: each table beat followed by at least three Q, K or V beats, so that the staging register
  never holds the port. 768 + 64 + 1 = 833 beats fit the window with 139 cycles to spare. The ``workload``
  run sends one table beat ahead of every twelve Q/K/V beats.
- No table: a head that keeps its buffer's table needs 769 beats.
- Table first, as a burst, then Q, K, V and the descriptor. The decode takes one table beat in four cycles,
  and takes Q, K and V beats while the staging register writes the last one, so the head needs 1,022 cycles
  of port time from doorbell to doorbell. Started in the table's early window, it fits with 160 cycles to
  spare. The ``burst_table`` run sends such heads. The same burst sent behind Q, K and V misses the window by
  53 cycles.

With ``fab_rd_ready`` held high, let D_n be the cycle of head n's doorbell handshake and F_n that of its
first drained row. A head starts as soon as it is startable, so with no table word ahead of the doorbell:

- F_0 = D_0 + L for a head that starts at idle.
- F_n = max(D_n + L, F_(n-1) + 1,024) for a later head on the other buffer than the head before it.
- F_n = max(D_n, F_(n-1) + 255) + L for a later head on the same buffer, which waits for the drain of the
  head before it. That head's last row is taken in cycle F_(n-1) + 255.

A doorbell commits once no table word is ahead of it. F_n then lies between the figure for D_n and the
figure for D_n + 3 when only staged words are ahead, and between the figures for D_n and D_n + 6 when a table
beat still waits in the port's registers ahead of the doorbell (D_0 + L <= F_0 <= D_0 + L + 6 at idle). L is
the port-level figure of the Ustka-ATTN specification (Key pipeline). The testbench checks these figures in
every run whose drain is always ready. It takes a doorbell with a table beat in the four cycles before it as
one behind staged words only, and a doorbell with none as one with no table word ahead. The bound of D_n + 6
is not checked. The ``late_start`` run places doorbells on every
cycle of the last frame of the head before, and the ``burst_table`` run checks them for heads that send
their tables as bursts.
