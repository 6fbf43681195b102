top-place: the top placed with the real tile
============================================

The first top placements used a scratch tile view of the tile-abc780 outline (114.0 x 84.2 um), which gave
a 502.4 x 483.8 um die. With the views of tile-main the same floorplan script places the sixteen tiles and
ten SRAMs on a 433.3 x 432.0 um die::

    floorplan: tile 96.768 x 71.280 um, die 433.296 x 432.000 um
    floorplan: 293 pins on the west edge, one every 7 tracks
    floorplan: 9 pins on the north edge, one every 17 tracks

Synthesis of the top with the tile as a black box gave 21,320 cells. After placement and repair the top
holds 28,080 cells of its own (the sixteen tiles and ten SRAMs are counted among them), 2 of them SLVT, and
16,789 tap cells. Timing with ideal clocks at SS, with the tile-main views:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst setup (ps)
     - Worst hold (ps)
   * - core_clk
     - +50.4
     - +25.1

The worst setup path is the normalizer's 16-to-1 result select, from ``u_normalizer.select_lane[1]`` to
``u_normalizer.sel_acc_q[58]``. With the views of the first copy-tile build the worst path was
``scan_in[1]`` into ``g_lane[2].u_tile/scan_in[0]`` at +44.2 ps: 470 ps of input budget, three buffers
across 330 ps of wire, and the tile's 151 ps clock insertion taken off the required time. Placement took
1,258 s on 6 threads, most of it in timing-driven repair.

The floorplan check passed on the placed top (tile utilization 59.7%, channels 11.664 um and 2.592 um in
row 0, keep-out, pin edges, macro orientations, routing layers, and nine chains of 931 or 932 top flops
behind four tile chains each, and 88 ring flops). Early sign-off passed lock, placement, exceptions,
constrained and sdc on the placed database.

A global-route estimate after placement reads 29,313 of overflow (M3 22,127, M5 5,933, M7 377), nearly all
over the inner tile rows, on layers that the tiles block. Its cause is not found yet, and the top is not to
be routed until it is.

Not run yet: the clock tree, routing and a sign-off run of the top, and flat timing across the tile
boundary. The SRAM input hold (design review R21) shows only after the clock tree.
