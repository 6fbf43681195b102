handoff-readback: the hand-off views of runs top-grid and tile-hold16, read back once
=====================================================================================

We wrote the hand-off views with ``make handoff`` from the final databases of run top-grid (top,
``8_final.odb``, ``ustka_attn.v``, ``ustka_attn.spef``, ``8_final.gds``) and run tile-hold16 (tile,
``8_final.odb`` and the views of its views stage), and read each view back once in OpenROAD and OpenSTA.
This records that one run. It is not a check that the flow repeats.

Input slew of the Liberty views
-------------------------------

- The Liberty views of both levels were written at 0 ps input transition on every input, clocks included.
  Their setup and hold are single values and their clock-to-output tables have a load axis alone, so any
  tool times them as at 0 ps, whatever slew it finds at the pin.
- Written again at 50 ps on the data inputs, setup grows by 11.7 to 13.7 ps (tile) and 12.0 to 13.6 ps
  (top), and hold falls by as much. At 600 ps the tile's setup grows by 50.1 to 80.0 ps.
- At 50 ps on the clock port, every tile arc moves by 13.6 ps, the top's core_clk arcs by 7.2 ps and its
  ring_clk arcs by 12.7 to 14.9 ps.
- In the top of run top-grid, ``q_row[29]`` reaches tile 3 at 591 ps.

The table under Input transition gives each figure.

Build
-----

The databases were copied to a scratch folder first, since a new top build writes into ``build/ustka_attn``.
The stage rules run their content stamps on every call, so ``make -n handoff`` lists every stage from
synthesis on whether or not it is up to date. We therefore named the two final targets old with ``-o`` and
checked with ``make -n`` that only the hand-off rules were left. The run wrote into an empty folder::

    make handoff -j2 HANDOFF_DIR=$S/make HANDOFF_THREADS=1 \
      TOP=$S/db/ustka_attn TILE=$S/db/attn_tile TOP_TILE_VIEWS=$S/db/attn_tile \
      -o $S/db/ustka_attn/8_final.odb -o $S/db/attn_tile/attn_tile.lef

It took 3 min 51 s with two processes at a time and one thread each. The steps, from their logs:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - tile SDC func, slow, typical and fast
     - 18, 17, 16
   * - tile SDC shift, slow, typical and fast
     - 17, 15, 16
   * - top LEF
     - 40
   * - top Liberty, slow, typical and fast
     - 34, 35, 37
   * - top SDC func, slow, typical and fast
     - 35, 33, 36
   * - top SDC shift, slow, typical and fast
     - 34, 40, 33
   * - copies of GDS, netlists, tile LEF and Liberty, SPEF
     - a few seconds in all

The GDS, LEF, Liberty, netlist and SPEF files are byte for byte those of an earlier ``make handoff`` of the
same databases, on which the LEF and Liberty read-backs below were made.

The outputs, 153 MB for the tile and 446 MB for the top (``du -h``):

.. list-table::
   :header-rows: 1

   * - View
     - attn_tile
     - ustka_attn
   * - GDS
     - 35,124,350 B (views stage)
     - 135,914,098 B (final stage, SRAMs are empty cells)
   * - LEF
     - 86,428 B (views stage)
     - 62,312 B (hand-off LEF script)
   * - Liberty slow, typical, fast
     - 382,108, 381,324, 381,169 B (views stage)
     - 247,883, 247,576, 247,395 B
   * - netlist
     - 3,317,358 B
     - 6,304,772 B
   * - SPEF per corner
     - 39,987,098 B, three copies
     - 108,183,291 B, three copies
   * - SDC func, slow, typical, fast
     - 2,593, 2,603, 2,582 B
     - 5,594, 5,596, 5,583 B
   * - SDC shift, slow, typical, fast
     - 2,575, 2,587, 2,579 B
     - 4,418, 4,450, 4,449 B

The platform has one set of extraction rules (``rcx_patterns.rules``, one density model), so the three SPEF
files of each level are the one extraction of its final layout, and the target says so in its output.

LEF
---

The top's LEF script printed::

    lef: 293 signal pins on the west edge (M4), 9 on the north edge (M5)
    lef: VDD pins 71 on M8, 72 on M9
    lef: VSS pins 72 on M8, 72 on M9
    lef: keep-out 403.296 0.000 433.296 30.000 um, no cell or signal pin, 0 signal wire shapes
    lef: keep-out M5 6 VDD strap pieces, 18 VDD via shapes, 6 VSS strap pieces, 18 VSS via shapes
    lef: keep-out M6 3 VDD strap pieces, 36 VDD via shapes, 3 VSS strap pieces, 33 VSS via shapes
    lef: keep-out M7 6 VDD strap pieces, 48 VDD via shapes, 5 VSS strap pieces, 40 VSS via shapes
    lef: keep-out M8 5 VDD strap pieces, 55 VDD via shapes, 5 VSS strap pieces, 50 VSS via shapes
    lef: keep-out M9 5 VDD strap pieces, 25 VDD via shapes, 5 VSS strap pieces, 25 VSS via shapes
    lef: keep-out V5 324 VDD via shapes, 324 VSS via shapes
    lef: keep-out V6 252 VDD via shapes, 210 VSS via shapes
    lef: keep-out V7 4326 VDD via shapes, 4025 VSS via shapes
    lef: keep-out V8 5680 VDD via shapes, 6400 VSS via shapes

Read back with ``read_lef`` of the technology LEF and both hand-off LEFs in OpenROAD, and a walk over each
master's pins and obstructions:

.. code-block:: text

    == macro ustka_attn: BLOCK, 433.296 x 432.000 um, 304 pins
      pins signal M4 west: 293
      pins signal M5 north: 9
      pins VDD M8 shapes: 71
      pins VDD M9 shapes: 72
      pins VSS M8 shapes: 72
      pins VSS M9 shapes: 72
      obstruction M1: 2 rectangles          (M2 to M4 the same)
      obstruction M5: 14 rectangles
      obstruction M6: 8 rectangles
      obstruction M7: 13 rectangles
      obstruction M5 inside the south-east 30 x 30 um: 12 rectangles
      obstruction M6 inside the south-east 30 x 30 um: 6 rectangles
      obstruction M7 inside the south-east 30 x 30 um: 11 rectangles
    == macro attn_tile: BLOCK, 96.768 x 71.280 um, 544 pins
      pins signal M5 south: 542
      pins VDD M6 shapes: 7
      pins VSS M6 shapes: 7
      obstruction M1: 1 rectangles          (M2 to M5 and the four Vt layers the same)
      obstruction M6: 167 rectangles

M1 to M7 of the top are obstructed outside the keep-out by two rectangles each. Inside it, M1 to M4 are
open, and M5 to M7 carry the pieces of the core grid's straps, which the LEF obstructs shape by shape. The
M8 and M9 straps cross the keep-out too, as supply pins.

Liberty
-------

Each Liberty view was written in its own openroad run with that corner's libraries alone, the tiles through
``attn_tile_<corner>.lib`` and the SRAMs through the fakeram views, on ``read_spef`` of the final layout, from
the functional SDC and its scan-input exceptions without ``set_driving_cell``. Every run printed::

    liberty: input ports at 0.0 to 0.0 ps transition

Read in OpenSTA, each view holds one cell. The top has 149 setup and 157 hold arcs (no setup on
``scan_in[0]`` to ``[7]``, no arc on ``scan_en``), 142 clock-to-output arcs and a clock-tree arc pair for
each clock. The tile has 406 setup, 406 hold and 134 clock-to-output arcs. Both list VDD and VSS as plain
inputs of 0 fF. ``report_lib_cell`` crashed OpenSTA (segmentation fault) after the pin list on every view
that ``write_timing_model`` wrote, ``build/attn_tile/attn_tile_slow.lib`` included, and not on a kit cell or a
fakeram view.

Input transition
----------------

Setup and hold are single values and clock-to-output tables have only a load axis, so the views hold at
the transition at which they were written, 0 ps at every input, clocks included. We wrote the slow views
again with ``set_input_transition`` to see how far that reaches:

.. list-table::
   :header-rows: 1

   * - Transition at
     - attn_tile
     - ustka_attn
   * - data inputs, 50 ps
     - setup +11.7 to +13.7 ps, hold -11.7 to -13.7 ps
     - setup +12.0 to +13.6 ps, hold -10.5 to -14.9 ps
   * - data inputs, 600 ps
     - setup +50.1 to +80.0 ps, hold -50.0 to -79.1 ps
     - not written
   * - clock port, 50 ps
     - every arc +13.6 ps, clock tree +13.7 to +15.1 ps
     - core_clk arcs +7.2 ps, ring_clk arcs +12.7 to +14.9 ps

In the top, ``q_row[29]`` reaches tile 3 with 591 ps of transition (run top-grid), where the tile's view is
about 50 to 80 ps short on setup.

SDC
---

The hand-off SDC is one file for each mode and corner, ``<design>.<mode>.<corner>.sdc`` with the corner
``slow``, ``typical`` or ``fast`` as in the Liberty and SPEF names. Each is the project's SDC evaluated on the
final database in an openroad session with that corner's libraries and the extracted wires alone, as
sign-off times each mode and corner in a session of its own. ``at_mean_arrival`` there gives the register
nearest the corner's mean clock arrival. Its late arrival is added to each ``-max`` input delay and its
early arrival to each ``-min``, and subtracted likewise from output delays. What remains is plain SDC. It
sources no file, its comments stand as in the project's SDC, each exception with its reason, and it sets
``set_propagated_clock [all_clocks]`` ahead of the port delays. The header names the register and its
arrivals, for example in ``ustka_attn.func.fast.sdc``::

    #   core_clk at kv_value[444]$_DFF_P_/CLK: early 317.90, late 359.98
    #   ring_clk at u_ring.status_shift_q[23]$_SDFF_PN0_/CLK: early 93.98, late 107.91
    set_input_delay -clock core_clk -max 829.98 [get_ports {fab_wr_valid fab_wr_addr[*] fab_wr_data[*] fab_rd_ready}]
    set_output_delay -clock core_clk -min -317.90 [get_ports {fab_wr_ready fab_rd_valid fab_rd_data[*] fab_rd_last}]

At slow the top's core_clk register is ``kv_key[429]$_DFF_P_/CLK``, early 512.89 and late 581.79 ps. The
late arrival is 222 ps later than at fast, so one file can't hold at every corner.

Each file was read back in ``sta`` with the kit's libraries of its corner, the fakeram views and the
hand-off tile Liberty of the corner for the top, ``read_verilog`` and ``link_design`` of the hand-off
netlist, ``read_spef`` of the corner's SPEF and ``read_sdc`` of the file, then ``report_checks``,
``report_worst_slack`` and ``report_tns``. The second figure of each cell is the project's SDC on the
database in the openroad session that wrote the file:

.. list-table::
   :header-rows: 1

   * - Design, mode, corner
     - Setup WNS (ps), hand-off and project SDC
     - Hold WNS (ps), hand-off and project SDC
     - Setup TNS (ps), hand-off and project SDC
   * - attn_tile func slow
     - 55.84, 55.84
     - 16.57, 16.58
     - 0, 0
   * - attn_tile func typical
     - 289.36, 289.36
     - 15.48, 15.48
     - 0, 0
   * - attn_tile func fast
     - 330.59, 330.59
     - 10.30, 10.30
     - 0, 0
   * - attn_tile shift slow
     - 4743.18, 4743.17
     - 14.67, 14.67
     - 0, 0
   * - attn_tile shift typical
     - 4819.89, 4819.89
     - 13.97, 13.97
     - 0, 0
   * - attn_tile shift fast
     - 4860.83, 4860.83
     - 9.27, 9.27
     - 0, 0
   * - ustka_attn func slow
     - -27.76, -27.76 (``g_lane[3].u_tile/q_row[29]``)
     - 20.08, 20.08
     - -474.76, -474.83
   * - ustka_attn func typical
     - 87.54, 87.54
     - 20.38, 20.38
     - 0, 0
   * - ustka_attn func fast
     - 141.24, 141.24
     - 12.02, 12.02
     - 0, 0
   * - ustka_attn shift slow
     - 780.64, 780.64
     - 20.08, 20.08
     - 0, 0
   * - ustka_attn shift typical
     - 833.24, 833.24
     - 24.31, 24.31
     - 0, 0
   * - ustka_attn shift fast
     - 860.07, 860.07
     - 14.86, 14.86
     - 0, 0

Hold TNS was 0 in every case. At every corner the hand-off SDC gives the project's WNS to within 0.01 ps and
the top's setup TNS at slow to within 0.07 ps, since the files give the arrivals to 0.01 ps. At slow these are
sign-off's figures of both runs (tile +55.8 ps setup, top -27.8 ps setup).

``report_parasitic_annotation`` found 290 unannotated drivers in the tile and 148 in the top at every
corner, all of them the clock tree's ``clkload`` cells. ``check_setup`` was clean in the functional mode of
both levels, and listed 908 unconstrained endpoints in the tile's shift mode and 2,111 in the top's at every
corner (scan and data pins of registers such as ``query_active`` behind ``u_active_gate`` and the SRAM write
registers). The project's SDC in the sessions that wrote the files gave the same counts.

Not checked
-----------

- No hand-off view was read by a tool outside this kit's OpenROAD and OpenSTA, and the GDS was not read back.
- The LEF pins carry no antenna figures, since ``write_abstract_lef`` writes none.
- The read-back of the SDC files is by hand. ``make handoff`` prints the project's figures but does not
  compare them with the written file.
