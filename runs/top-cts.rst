top-cts: the top's clock tree, and the global-route overflow explained
======================================================================

This build places the top again with the tile-hold16 views and builds its clock tree. The floorplan, the
die (433.296 x 432.000 um) and the placement script are those of run top-place.

Global-route overflow
---------------------

The 29,313 of overflow reported in top-place was not reproduced, and the settings of that estimate were not
recorded. On the top-place database, global routing with no adjustment ended with no
overflow at 15 to 20% usage on M2 to M6 and 2% on M7 (3 minutes). With 0.25 on every layer it left 352
after ten extra iterations, and the congestion report put nearly all of it in the logic band north of the
K and V pairs, at x from 200 to 235 um, where the broadcast fans out to the lanes. The flow now holds back
0.15. On this build that routed with no overflow after extra iterations (13.5 minutes), at 20 to 29% usage
on M2 to M6 and 6% on M7.

Clock tree
----------

- Sinks: 6,328 core_clk registers on the register tree, the sixteen tiles and the clock gates on the macro
  tree, and 88 ring_clk registers. The SRAM clock pins are joined to register-tree leaves after the build,
  5.9 to 52.8 um from the leaf buffer (the lower table SRAM is the farthest).
- The builder counts the tiles' internal insertion from their Liberty views and delays the register tree's
  root behind a chain of delay buffers to match it. On a trial build on the top-place database, 7,362 of
  the top's core_clk registers received the clock at SS between 550 and 600 ps, and the tiles' clock pins at
  359 to 384 ps, with 154 to 184 ps of insertion inside each tile.
- Repair after the tree inserted 3,740 hold buffers, most of them at the SRAM inputs (R21). The top then
  holds 33,505 cells besides its 16,789 taps, 283 of them SLVT (0.8%).

Timing after the tree, on placement wires:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst setup (ps)
     - Worst hold (ps)
   * - core_clk
     - -37.5
     - +6.6

The only setup miss is ``scan_in[1]`` into ``g_lane[2].u_tile/scan_in[0]``: the scan input crosses about
350 um from the west edge to tile 2, and the tile's registers receive the clock about 60 ps before the mean
arrival of the top's, which the port budget counts from. The worst register path is the normalizer's
16-to-1 result select.

Repair at global route
----------------------

A first global-route stage with repair read the SDC before estimating any wires. The SDC's port budgets
count from the register nearest the mean clock arrival, chosen when it is read, and without wires it chose
another register (``kv_key[1483]`` in place of ``u_broadcast.kb1_key_q[46]``). Hold repair then found 1,358
endpoints from -267 ps, most of them at ports. With the SDC read after the estimate, repair_design took 45
minutes on global-route wires, setup repair ended at -33.3 ps (11 endpoints, the normalizer's select), and
hold repair of 1,933 endpoints from -62.4 ps had not ended after 40 minutes, when the run was stopped. The
top now repairs on placement wires at the clock tree only, and leaves what routing and extraction show to
an ECO on the routed database.
