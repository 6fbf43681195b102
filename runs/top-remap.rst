top-remap: the top's mapping fault, the tile abstract's M6, the GDS merge and the gather's row modules
=====================================================================================================

This build takes the top from synthesis again. Four faults of run top-route were found and fixed before it:
one in synthesis, one in the tile's abstract, one in the GDS merge and one in the structure of the result
gather.

Synthesis dropped an inversion behind every flop
------------------------------------------------

In run top-route every bench test failed on the synthesized top from the first edge of reset
(``fab_wr_ready`` high while ``core_rst_n`` was low). The netlist shows why::

    OA211x2_ASAP7_75t_L _26471_ (.A1(_11797_), .A2(_11793_), .B(core_rst_q), .C(core_rst_n), .Y(_00708_));
    DFFHQNx1_ASAP7_75t_L \fab_wr_ready$_DFF_P_ (.CLK(core_clk), .D(_00708_), .QN(fab_wr_ready));

DFFHQNx1 stores its input and drives the inverse, so the port is high in reset. dfflibmap had mapped the flop
as ``.D(D), .QN(~Q)``, and the inverter on its output was lost in ABC, whose log read ``genlib library reader
cannot detect the invertor gate``. The top's script gave ABC the flop library along with the logic
libraries (the tile's script gives the logic libraries only), and with it ABC found no inverter or buffer at
all. With the logic libraries only, ABC maps 6,824 inverters and 1,713 buffers, the sizing commands that
had been left out run again, and the gate-level bench on the synthesized top passes 12 of 12 tests.

The netlists of run top-route were therefore wrong, and all of its timing figures describe another
function. With the correct netlist, placement took 3 minutes instead of 21 and met setup.

The tile's abstract on M6
-------------------------

The tile's abstract blocked M1 to M6 over its whole outline, while the tile itself uses M6 only for its
supply straps and 410 um of signal wire. ``flow/attn_tile/views.tcl`` now writes the abstract twice, with
and without ``-bloat_occupied_layers``, and replaces the M6 obstruction of the first with the 167 drawn M6
rectangles of the second. M1 to M5 stay blocked whole. The Liberty views and the tile database are
unchanged.

Tiles off their sites in the GDS
--------------------------------

``flow/lib/stream.py`` read the DEF with the technology and cell LEFs only, so KLayout did not know the size
of ``attn_tile`` or of the SRAMs, and placed every flipped copy at its DEF origin without the offset of its
height or width. Tile 12 (FS at 5.184, 4.860 um) was drawn from y = 4.86 um down to -66.42 um. The script
now also reads the macros' LEFs; in a trial merge of the top-route DEF, the tile copies then cover their DEF
boxes (tile 12 from 4.86 to 76.14 um), and the FN SRAMs move by their 16.72 um width. The GDS is written
without a timestamp, so that a rerun of the merge gives the same file; the tile's whole sign-off run was
made again on its new GDS and ends in SIGNOFF PASS with unchanged figures.

The result gather as one chain
------------------------------

With the correct netlist, global routing ended with no overflow after 26 extra iterations (34 minutes), and
setup read -798.4 ps at SS (TNS -38.5 ns) on the result gather::

    u_normalizer.select_q[1]$_DFF_P_/QN   713.4
    _32922_/Y (AO22x1)                   1135.0
    _32932_/Y (AO221x1)                  2063.8
    u_normalizer.sel_acc_q[41]$_DFF_P_/D 2280.5   slack -798.4

ABC had merged the lanes' AND gates into the OR and built it as a chain of AO221 cells, two lanes to a
cell, in lane order. The placer put each cell beside its two tiles, so the chain ran through the channels of
all four tile rows: (160, 349), (265, 349), (253, 268), (252, 162), (247, 80) um, and then to
``sel_acc_q``. Each tile row's merge is now a module of its own, ``attn_result_gather``, which synthesis
reads separately and keeps as a hierarchy level, and the normalizer ORs the four rows. After placement the
row modules' cells lie in the channel at the pin edge of their row (median y 351, 268, 163 and 79 um), and
``sel_acc_q`` in the spine (median 276, 226 um). The bench passes 16 of 16 tests on the RTL, and the
gate-level bench 12 of 12 on the synthesized top.
