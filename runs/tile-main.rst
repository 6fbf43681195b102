tile-main: the tile at its planned size
=======================================

This build carries the two changes that tile-abc780 called for: the 1,250 ps mapping target and the
register copies of design review R19 (V input register in two halves, the scale register in three slices,
shift amounts and clears per ten accumulator bits, and copies of the running-maximum marks). It ran every
stage to the hand-off views, and then through a whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells
   * - synthesis
     -
     -
     - 27,774 (3,585 um2)
   * - placement (ideal clock)
     - +61.7
     - +24.1
     - 27,788
   * - clock tree
     - +45.6
     - +7.3
     -
   * - global route
     - +15.4
     - +6.5
     - 29,488
   * - detailed route (sign-off, extracted)
     - +57.3
     - +5.5
     - 27,038 logic cells

The outline is 96.768 x 71.280 um at 58.5% at the floorplan. Detailed routing took 695 s on 8 threads and
ended with no violation. The project's fanout check reads a worst of 28 sinks on the routed tile
(``u_result.select[9]``), against the limit of 32.

Sign-off passed lock, design, placement, grid, size, structure, equiv, rtl, parasitics, electrical, slack,
corners, clocks, sdc, constrained, exceptions, crossings, routing, lvs and drc::

    figures: synth_cells=27774 die_area_um2=6897.6 core_area_um2=6539.3 cell_area_um2=4064.5
    wire_length_um=1.0794e+05 period_ns=0.941 setup_slack_ns=0.057256 hold_slack_ns=0.005518

The bench, coverage, power, ir, gatesim and mutants checks did not run. Their bench build failed in the
C++ compiler on a bench edit that was in the working tree at the time and not committed
(``symbol ... eval_initial__TOP__Vtiming__0__1 ... is already defined``), so these checks say nothing about
the tile and must be run again. The committed bench passes on the same RTL (``PASS bench 16 of 16``).

Hold at FF is the thinnest figure, at +5.5 ps, and the closing notes of the sign-off tool report flat timing
4 to 6 ps worse inside a block. The margin is to be raised before the top is timed flat.
