top-split: the post-route round with long nets split, on run top-fix's ECO database
====================================================================================

This record runs the post-route round of commit caa84e5 (``flow/ustka_attn/fix.tcl`` as commit b21fa6a left it)
on the ECO's routed database of run top-resist, the database that run top-fix started from. Everything before
the round is that of run top-resist: RTL with the second query broadcast stage, flow of commit b2481de, ECO of
commit 45770a8, tile of run tile-hold16. The grid is therefore the one without the M6 pair of commit 241dcfc.
Against run top-fix, the round now puts a BUFx6f in front of the far loads of each net whose slew stays over
the limit with its largest driver, and routes whenever a net changed.

The database is the best routed top that has reached sign-off, and the hand-off views of release 1.0 come from
it (runs/release-1.0.rst).

The run
-------

A scratch copy of the ECO's database and SPEF (``7_eco.odb``, ``7_eco.spef``) and of the reports, with a clone
of commit caa84e5 and the tile's build linked in, ran ``make TOP=<copy> -o <copy>/7_eco.odb top-final``, from
18:53 to 20:06 UTC (72.5 min). The round itself took 68.6 min (twelve threads) and the final stage 3.7 min. The
final database, netlist, SPEF and GDS were then copied into ``build/ustka_attn``, in place of run top-fix's,
which were kept aside.

What the round did, from its log:

- Clock pins at TT: 13 over 60 ps, worst 85.1 ps, all on ``clkbuf_leaf_54_core_clk_regs``, which also drives
  ``g_buf[1].u_q_ram``'s clock pin. The SRAM got ``clkbuf_sram_0``, fed from the leaf's input; after the round
  the worst clock pin read 59.0 ps.
- Setup: two endpoints, repaired by two Vt swaps.
- Slew, on the ECO's wires: 74 pins over the limit. Driver sizing took them to 13 in two rounds of four passes
  (108 cells resized), and 12 nets were split by a buffer: six nets of 106 to 148 um from driver to far load,
  five ``u_normalizer.row_acc`` nets of 88 to 92 um, and one of 81 um. After that no pin was over on
  those wires.
- Hold: three endpoints, three hold buffers.
- 82 cells new or resized were legalized with the other 42,374 locked. 163 nets changed, and the wires of 147
  were taken up (the rest had none).
- Detailed route of the changed nets, 64.8 min. Violations after each pass: 3,515, 760, 455, 135, 102, 49, 38,
  27, 27, 9, 0.

Sign-off
--------

``signoff run signoff/ustka_attn.toml --record -j 6`` (43 min, 20:08 to 20:51): **SIGNOFF OPEN**, 27 checks
passed; open: ir and electrical, both in ``signoff/pending``. The figures were written to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-fix
     - top-split
   * - Setup, worst at SS (func and shift)
     - +5.3 ps
     - +5.4 ps
   * - Hold, worst at FF
     - +0.1 ps
     - +0.8 ps
   * - Setup at TT and FF
     -
     - +141.7 ps, +189.9 ps
   * - Hold at SS and TT
     -
     - +24.1 ps, +10.3 ps
   * - Clock pin slew, worst at TT
     - 59.0 ps
     - 59.0 ps (clocks passes)
   * - Pins over the slew limit, SS / TT / FF
     - 21 / 11 / 8
     - 9 / 3 / 3
   * - Worst slew at SS
     - 396.6 ps
     - 381.6 ps at ``place12773/A`` (at most 320)
   * - Static drop, VDD / VSS
     - 2.028% / 2.163%
     - 2.026% / 2.163% (at most 2%)
   * - Router violations, DRC, LVS
     - 0, passes, passes
     - 0, passes, passes
   * - Placed cells (sign-off's count), cell area
     -
     - 42,456, 6,285.7 um2
   * - Power on ``workload`` at TT (estimate, fakeram)
     - 384.9 mW
     - 384.9 mW

The nine pins over the slew limit at SS, from the round's own report on its extracted wires, which reads the
same pins as sign-off: ``place12773/A`` 381.6 ps, ``q_row[397]$_DFF_P_/D`` 376.8, ``kv_value[179]$_DFF_P_/D``
375.9, ``_32832_/A`` 324.3, ``place13758/A`` 323.3, ``_30995_/Y`` 322.4, ``_29720_/Y`` 321.8, ``place12364/Y``
320.3 and ``q_row[1421]$_DFF_P_/D`` 320.2 ps. Four of them were over on the ECO's wires before the round
(``place12773/A`` at 321.5 ps, ``q_row[397]`` at 324.5, ``_32832_/A`` at 350.3 and ``place13758/A`` at 324.7),
and five are new. ``place12773/A`` and ``q_row[397]`` read about 55 ps more after the round than before it.
A session on the ECO's and the round's databases shows the round sized up the drivers of three of the four old
ones: ``place12773/A``'s net (``u_broadcast.vb1_value_q[51]``, four loads) got an INVx4 for its INVx3 and then
read 60 ps more, ``_32832_/A``'s a BUFx3 for its BUFx2 (350.3 to 324.3 ps) and ``place13758/A``'s a BUFx4 for its
BUFx3 (324.7 to 323.3 ps). A resized driver is legalized and its net routed again, so the round's slew repair,
which reads the ECO's wires, does not see the wire that its own route then draws. The drivers of
``_30995_/Y``, ``_29720_/Y`` and ``place12364/Y`` were not changed. Six of the nine are within 4.3 ps of the limit.

The drop is that of run top-fix, since the grid is the same. ``make checks-signoff`` on the final databases of
both levels is recorded in runs/release-1.0.rst.

What this shows
---------------

Splitting long nets in the round took the slew misses from 21 to 9 pins, but a round that routes its changed
nets again can put other nets over the limit: its slew repair reads the ECO's wires, and the routed wires of the
nets it changed come out longer than their estimate, as runs/eco-route.rst measures for long nets in general
(1.23 times the estimated capacitance at the median for 20 to 40 fF). A second round on this database was not
run. The static drop needs the grid stage's M6 pair, which this layout predates.
