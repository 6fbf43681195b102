crossing-reset: the minimum length of core_rst_n
===============================================

The ring station's two handshakes were simulated alone (``tb/ring_crossing_tb.sv`` around ``attn_ring``,
Icarus Verilog 13, RTL with zero delays) to find how long a core reset must last so that every edge that
captures a held word finds it unchanged for the 941 ps that the constraints allow it to cross. Both clocks run
free at 0.941 ns and 5.0 ns, the status and the ring configuration register change on almost every cycle,
and resets of each kind (core alone, ring alone, both) come after random gaps of 20 to 120 ns, so that they
fall at every phase of the two clocks. ``ring_rst_n`` was held for 4 ``ring_clk`` cycles throughout.

Cause
-----

A core reset alone sets the status request and the core's synchronizers to 0 while the ring may still be
answering. If the request was 1, the ring sees it fall two to three ``ring_clk`` cycles later and captures
``status_hold_q``. With a reset of 8 cycles (7.5 ns) the core is out of reset by then, finds its request
equal to the reset value of its acknowledge synchronizer, and reloads ``status_hold_q`` on the edges where the
ring captures it. The configuration word has the same fault in the other direction: an acknowledge given
on the edge that takes the reset reaches the ring as a one-cycle pulse, and the ring reloads ``cfg_hold_q``
up to three ``ring_clk`` cycles later, while the core, already out of reset, captures it.

Fix
---

The RTL is unchanged. The specification now asks for ``core_rst_n`` low for at least 24 ``core_clk`` cycles
with ``ring_clk`` running (the Ustka-ATTN specification, Clocks, modes and resets, where the bound of 17
cycles is derived). The testbench, the four-state reset check and the crossing test use 24 cycles.

Figures
-------

Misses are captures less than 941 ps after a change of their held word, out of 14,000 to 16,300 captures of each
word per run (1,000 resets of each kind, ``+resets=1000``).

.. list-table::
   :header-rows: 1

   * - core_rst_n (cycles)
     - Misses, seed 1
     - Misses, seed 2
     - Misses, seed 3
   * - 8
     - 191 (159 status, 32 configuration)
     - 157 (132, 25)
     - 155 (134, 21)
   * - 10
     - 149 (status only)
     - 152 (status only)
     - 168 (status only)
   * - 12
     - 171 (status only)
     - 155 (status only)
     - 177 (status only)
   * - 14
     - 89 (status only)
     - 84 (status only)
     - 97 (status only)
   * - 15
     - 66 (status only)
     - 75 (status only)
     - 75 (status only)
   * - 16, 17, 18, 20, 24
     - 0
     - 0
     - 0

The configuration word is safe from 10 cycles, because each reload of ``cfg_hold_q`` comes with a toggle of
the request that the core synchronizes before it captures again. Only a capture on the request from before
the pulse can meet a reload, and at 10 cycles the core leaves reset too late for that. The status word sets
the length.

With zero delays the simulation passes from 16 cycles. The derived bound of 17 adds the 941 ps that the
answer itself may take to cross, which a zero-delay simulation does not show. ``make check-crossing`` runs
400 resets of each kind at the minimum lengths:

.. code-block:: text

   core_rst_n 24 core_clk cycles, ring_rst_n 4 ring_clk cycles, 400 resets of each kind
   5694 status and 5990 configuration captures checked
   core resets by ring_clk phase: 76 74 96 72 71 99 71 78 84 79
   CROSSING PASS

The same target with ``CROSSING_ARGS="+resets=400 +seed=1 +core_reset_cycles=8"`` fails, as it should:

.. code-block:: text

   core resets by ring_clk phase: 74 60 81 63 73 95 86 85 90 93
   CROSSING FAIL: 71 captures within 0.941 ns of a change of the held word, 56 of them status

With the bench at 24 cycles, ``signoff run --only lock,design,bench`` passes its twelve runs, and
``make check-reset-xcheck`` passes (2,000 ``core_clk`` cycles after reset). CI at commit 20f8a7a ran
mutants and coverage at the top with it: mutants 30 of 30 and 19 of 20 in control logic, coverage passed.
``signoff run --only gatesim -D layout_db=build/ustka_attn/5_cts.odb`` in run build-4 passes, 24 of 24
(each of the twelve runs on the synthesized netlist and on the clock-tree database's netlist, from three
random starts and from all ones, 314 s).

The top's sign-off crossing check with the revised reasons (``signoff run --only crossings``, on the
clock-tree database of run build-4 in place of the final one) passes, 6 of 6 items: 4 synchronized toggle
crossings, 3 qualified crossings from ``cfg_hold_q`` and 22 from ``status_hold_q``. It notes that it
checks structure only and leaves the data's stability to the testbench, which is what
``make check-crossing`` covers.
