top-place: the top placed with the real tile
============================================

The first top placements used a scratch tile view of the tile-abc780 outline (114.0 x 84.2 um), which gave
a 502.4 x 483.8 um die. With the views of tile-main the same floorplan script places the sixteen tiles and
ten SRAMs on a 433.3 x 432.0 um die::

    floorplan: tile 96.768 x 71.280 um, die 433.296 x 432.000 um
    floorplan: 293 pins on the west edge, one every 7 tracks
    floorplan: 9 pins on the north edge, one every 17 tracks

Synthesis of the top with the tile as a black box gave 21,320 cells. After placement and repair the top
holds 28,051 cells of its own (the sixteen tiles and ten SRAMs are counted among them) and 16,789 tap
cells. Timing with ideal clocks at SS, with the tile's Liberty views:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst setup (ps)
     - Worst hold (ps)
   * - core_clk
     - +44.2
     - +25.0

The worst setup path runs from ``scan_in[1]`` to ``g_lane[2].u_tile/scan_in[0]``: 470 ps of input budget,
three buffers across 330 ps of wire, and the tile's 151 ps clock insertion taken off the required time. The
worst register-to-register path has +57.7 ps. The floorplan check passed on the power-grid database (tile
utilization 59.7%, channels, keep-out, pin edges, macro orientations, routing layers); the top's scan
chains were not judged there.

Not run yet: the clock tree, routing and a sign-off run of the top, and flat timing across the tile
boundary. The SRAM input hold (design review R21) shows only after the clock tree.
