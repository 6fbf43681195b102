tile-abc780: first full tile build
==================================

The first tile build mapped the RTL with an ABC delay target of 780 ps and ran every stage to the hand-off
views. It routed with no violations and passed the timing, layout, deck, size, structure, crossing, equiv
and rtl checks of sign-off, with setup +30.2 ps at SS, hold +4.7 ps at FF, 21.2 mW and 0.43% static drop.

The tile is too large for the floorplan, though. Synthesis gave 44,717 cells and 5,136 um2, where the
plan counts on about 28,000 cells. At 58% the outline came out at 113.6 x 84.2 um, and four such tiles
with three 12 um channels need 490 um, against the 414 um die of the plan.

::

    Chip area for module '\attn_tile': 5135.790420
      of which used for sequential elements: 896.086800 (17.45%)

The cause is the mapping target. At 780 ps ABC falls back to its fastest structures throughout. The same
RTL mapped at 1,250 ps gave 28,302 cells and 3,580 um2, and its slack before placement was better on every
tight stage (scan and V products, rescale, accumulator loop), because the smaller netlist has less load on
the wide fan-out registers.

.. list-table::
   :header-rows: 1

   * - ABC target (ps)
     - Cells
     - Area (um2)
     - Worst stage before placement (ps)
   * - 780
     - 44,849
     - 5,136
     - +98 (scale partial products)
   * - 1,250
     - 28,302
     - 3,580
     - +106 (scale)
   * - 1,500
     - 27,292
     - 3,500
     - +52 (p x v)

The project's fanout check also failed on this netlist, with 133 flops over 32 sinks (worst 149 on the
scale register). Both findings went into the next build: the 1,250 ps target and the register copies of
design review R19.

The earlier power grid had its M5 straps at 10.8 um, and sign-off read 0.91% of drop against the tile's 1%
share. The straps are now at 5.4 um, which read 0.43%.
