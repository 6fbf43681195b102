top-grid: the top's supply grid, scan tails, long clock branches and register names
===================================================================================

This build takes the top from synthesis again, with the fixes that the sign-off run of top-remap called for:
a stronger supply grid, a gap between the stacked table SRAMs, scan chains that end beside their ports, a
buffer on each long clock branch, register names that pair with the RTL's, and an ECO that routes the whole
top again from its guides.

Static drop
-----------

Sign-off read 4.03% on VDD (in the north logic band, at 235.2, 268.7 um) and 3.80% on VSS (at tile 12) on
the grid of top-remap, against the top's 2% share. To find which layer carried the drop, the sign-off
solver's own script was run again on that database in a scratch folder, with one group of layers at a
tenth of its resistance at a time:

.. list-table::
   :header-rows: 1

   * - Layers at a tenth
     - VDD worst (mV)
     - VSS worst (mV)
   * - none
     - 28.2
     - 26.6
   * - M8, M9, V8
     - 25.3
     - 22.8
   * - M7, V6, V7
     - 24.6
     - 23.1
   * - M7
     - 25.8
     - 24.3
   * - M5, M6, V5
     - 18.9
     - 15.0
   * - M5
     - 23.5
     - 26.6
   * - M6
     - 25.4
     - 24.0
   * - M1, M2, V1 to V4
     - 23.4
     - 26.6

No group carries most of it, so every layer was strengthened where routing can spare it (the plan's table
of the top grid): M5 and M7 straps every 5.4 um in place of 10.8, M6 straps 0.608 um wide in place of 0.288,
and M8 and M9 at 1.8 um every 3 um in place of 1.6 um every 10.8. The rules cap M7 at 640 nm and M8 and M9 at
2 um, so width was added where the rules allow it and straps elsewhere. The same solver script on the new
placed database, with the instance powers of top-remap (368 of 383 mW matched by name), read 1.61% on VDD and
1.64% on VSS, both at tiles. The bump table in the sign-off configuration was written again from the new M9
straps (576 VDD and 528 VSS points).

The stacked tables
------------------

The upper 256x32 SRAM stood on the lower one, and its ``rdata[0]`` pin at the shared edge broke M4 spacing
against the lower macro (the one router violation of top-remap). At 42 um up it was also half an M4 pitch off
the tracks. It now stands 43.2 um above the lower one, on the 2.16 um step.

Scan tails and port skew
------------------------

Port skew at SS was 157.9 ps at ``u_ring.status_hold_q[19]``, the last flop of core chain 1, which drove
``scan_out[1]`` from the middle of the die on a gated branch whose clock came late. Each core chain now ends
on the core_clk flop nearest its ``scan_out`` pin that takes its clock straight from the port, as the fabric
registers do.

Long clock branches
-------------------

``tile_rst_q[12]`` stands in the channel north of tile 12, and the tree hung it on an H-tree buffer in the
spine band, 82 um away, through 35 fF of wire: its clock pin read 320 ps of slew at TT after routing, against
60. Bounding the register clusters at 40 um did not change that, since the buffer was an upper level of the
H-tree. After the tree, each register more than 70 um from its clock driver now gets a clock buffer halfway.
A first try at 40 um took in 117 sinks, the tiles and the fabric port's stage registers among them, which the
builder had balanced, so the rule is held to registers at 70 um. In this build it buffered six branches.

Register names
--------------

The rtl check of top-remap found 1,018 of 6,618 registers' next states different from the RTL, with 1,125 RTL
registers and 1,039 netlist registers unpaired. Three causes were found on scratch floorplan databases, where
the check takes about two minutes:

- read_slang took unpacked arrays as memories, and the normalizer's bank entries (16 words of 9 bits) came out
  as two words of 72 bits. With ``--no-implicit-memories`` they stay registers: 91 registers differed.
- The divider's one-bit sign and overflow stages were unpacked arrays, ``over_q`` from index 1, and their
  flattened names were off by one. As packed vectors they keep their indices: 3 registers differed, all fed
  by the lane-valid flags.
- At sixteen lanes every lane of every pass holds a point, so the lane-valid flag is constant and synthesis
  removes its unreset registers. They are listed under ``[[retimed]]`` with that reason.

With all three the check passed on the scratch database: 7,682 of 7,685 registers proved, the other 3 equal
in 64 random runs.

Flat timing in shift mode
-------------------------

In shift mode the script moves the SDC's held value of ``scan_en`` to the scan flops' SE pins, so that
clocks pass the clock gates, and that left ``scan_en`` a live start point into the gates' SE pins. The -4.3 ns
path_delay figures of top-remap were ``scan_en``, with its 3 ns input delay, into the ring's clock gate
under the core-to-ring ``set_max_delay``. The script now false-paths ``scan_en`` in shift mode, with the
written reason that the SDC holds it at 1 through the shift, and checks that ``scan_en`` reaches only scan
flop and clock gate SE pins. On top-remap's netlists the shift path_delay group then reads +470.2 ps at SS;
func mode is unchanged (-114.4 ps setup at SS, -19.5 ps hold at FF), and shift mode keeps a real ring_clk hold
miss of -5.1 ps at SS from ``scan_in[8]``.

The surviving mutant
--------------------

``u_sequencer.late_q`` stuck at 0 in ``frame_end & !late_q & !late_start`` still survives. It loads the frame
registers one frame end early after a late start, at the end of the last key frame instead of the end of the
prologue that follows, and every reader of them is off during that prologue. A scratch bench that ran the
design and the mutant side by side over the twelve runs, with unknowns at 0, saw internal differences in
``late_start`` but none at any output in any cycle. We take the mutant as equivalent at the ports; this rests
on that comparison and on reading the RTL, not on a proof. The guess in top-remap, that a late start which
changes the gather's buffer or pass would catch it, cannot happen, since the gather registers change only on
``start`` or ``decide``, and neither fires in the prologue.

Build
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - TNS SS (ps)
     - Hold FF (ps)
     - Note
   * - clock tree
     - -28.2
     - -40.3
     - 0.0
     - placement wires
   * - global route, first estimate
     - -253.3
     - -9,898.3
     - -115.0
     - before repair
   * - global route, after the full reroute
     - -162.9
     - -849.7
     - -31.9
     - first repair round on the incremental wires
   * - global route, after the second round
     - -124.5
     - -141.9
     - -0.5
     - the worst is ``scan_in[7]`` into tile 14, which the stage's SDC still times
   * - ECO, extracted, before repair
     - -73.5
     - -446.7
     - -8.3
     - detailed route left 0 violations (49.6 min)
   * - ECO, extracted, after its reroute
     - -27.8
     - -496.1
     - 0.0
     - repair had reached +0.4 ps and +3.6 ps on the route stage's wires

Global routing with its two repair rounds took 78 minutes, detailed routing 49.6 minutes with no
violation left, and the ECO 81 minutes, most of it the detailed route of the whole top from the guides,
again with no violation left. The ECO's hold repair stopped short of its 30 ps margin (RSZ-0064) after 180
buffers.

Sign-off
--------

The whole run (``signoff run signoff/ustka_attn.toml --record``, 28 minutes for its DRC) ends in SIGNOFF OPEN:
26 checks pass, and slack, clocks and electrical stay open on their pending rows. Against top-remap:

.. list-table::
   :header-rows: 1

   * - Item
     - top-remap (no ECO)
     - top-grid
   * - setup at SS
     - -55.3 ps, 7 endpoints
     - -27.8 ps, 47 endpoints (``q_row[29]`` into tile 3)
   * - hold at FF
     - -9.1 ps, 49 endpoints
     - +12.0 ps
   * - slew over the limit at SS
     - 1,150 pins, worst 602 ps
     - 435 pins, worst 591.6 ps (``hold21467/A``)
   * - capacitance
     - 29 pins over
     - passes
   * - clock-pin slew at TT
     - 320.1 ps, 3 pins
     - 69.8 ps, 22 pins behind the fabric's stage clock gate
   * - port skew at SS
     - 157.9 ps
     - passes
   * - static drop
     - 4.03% VDD, 3.80% VSS
     - 1.77% VDD, 1.64% VSS
   * - router violations
     - 1
     - 0
   * - rtl
     - 1,018 registers differ
     - passes
   * - power (estimate)
     - 383.0 mW
     - 382.6 mW

The query broadcast is now the worst setup path. ``q_row[29]`` reaches tile 3 through 99.6 fF on the last
buffer, and the tile pin sees 591 ps of slew::

    q_row[29]$_DFF_P_/QN          0.6429
    place14223/Y (BUFx5)   99.6 fF   1.1189
    g_lane[3].u_tile/q_row[29]    1.3137   slew 0.5908

The 22 clock pins over 60 ps at TT hang 40 to 60 um from their driver, under the 70 um bound of the long-branch
rule, so that rule does not yet reach them.

Own checks on the final databases: scan shift through all nine chains passes, and so do the floorplan, Vt mix,
tile fanout, four-state reset and IR split checks (0.54% + 1.77% = 2.31%, within 3%). Flat timing fails: func
core_clk setup -156.3 ps at SS (into the query_row registers of tiles 14 and 15) and -8.5 ps at TT, and
core_clk hold -10.3 ps at FF and -2.6 ps at TT in both modes. ring_clk and path_delay pass in both modes.

Not done in this run: the broadcast's buffering into the tiles, a second ECO round on the rerouted wires, and
the long-branch rule for the gated stage registers.
