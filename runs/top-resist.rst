top-resist: detailed route, slew on routed wires, and the top's sign-off on the current RTL
===========================================================================================

This build takes the top from synthesis with the RTL and flow of commit b2481de: the second query broadcast
stage, the long clock branches buffered, the keep-out closed to wires, slew repair after every hold repair,
the top's hold margin of 12 ps, and a global route that weighs layer resistance. Its tree and global route
are recorded under run top-query, where the stage ended with setup and hold met at SS and FF on
global-route wires. The tile is that of run tile-hold16. The ECO of this record adds one step (commit 45770a8):
the drivers of pins still over the slew limit on extracted wires get larger cells.

Detailed route
--------------

The route stage took 95 minutes (5,698 s) at twelve threads and left 1 violation. The router's count at the
end of each pass::

    27562 10805 9335 1972 824 340 172 140 60 55 22 9 9 1 1 1 ... 1   (52 passes)

From the fourteenth pass on, 38 passes (about 35 minutes) kept the same M2 spacing violation at tile 9's
pin ``kv_value[1179]``.

On the extracted wires of the routed top (``7_eco_before``), before any repair:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - Worst path
   * - SS
     - -6.9 (TNS -33.6)
     - met
     - ``u_fabric_if.skid_valid_q`` to ``skid_addr_q[8]``, launched 91 ps later than it is captured
   * - FF
     - met
     - -14.4 (TNS -75.3)
     - the K buffer's write data into the other buffer's Q SRAM (``g_buf[0].u_k_ram.wdata[75]`` to
       ``g_buf[1].u_q_ram``)

and 811 pins over the slew limit of 320 ps at SS, the worst 612.2 ps at ``_29760_/Y``.

Slew on routed wires
--------------------

At the end of the global-route stage, after slew repair had run last, 235 pins were still over the limit
on global-route wires. The worst is typical::

    kv_value[149]$_DFF_P_/QN  SDFHx1   ->  _29744_/Y  INVx1   38.9 fF  501.1 ps
        loads: g_lane[5].u_tile/kv_value[21] (y 271.1 um)  g_lane[1].u_tile/kv_value[21] (y 354.2 um)

A K/V station's last inverter drives the same pin of the two tiles of a column, 87 um apart across the
lower tile. On the placement estimate (Steiner tree) the same pin reads 234.7 ps. repair_design models a
net by its Steiner tree, so it does not see a slew that comes from the routed path: in the stage's last
round it reported 219 slew violations, "inserted 1 buffers in 219 nets", and left them.

The ECO therefore gives each driver of a pin still over the limit the next larger cell of its function and
Vt, pass by pass, after each slew repair (clock nets and macro outputs are left alone). Tried on the
global-route database in a scratch session, one pass resized 233 drivers (the stations' INVx1 to INVx2) and
left 2 pins, both on a net that a BUFx24 already drives. In the ECO:

.. list-table::
   :header-rows: 1

   * - Step
     - Pins over the limit
   * - extracted route, before repair
     - 811 (793 by repair_design's count)
   * - after repair_design (455 resized, 42 buffers)
     - 308
   * - after four passes of driver sizing (309 resized)
     - 10
   * - after setup and hold repair, repair_design and sizing again
     - 10

The ten left are buffers that repair_design placed on long nets, and two flops, whose drivers are already
the largest of their kind.

ECO repair
----------

On the extracted wires the repair found 13 setup endpoints at SS and 487 hold endpoints at FF (to the
12 ps margin), and inserted 584 hold buffers. 2,672 nets changed or moved, so the whole top was routed
again from its guides.

Incremental ECO routing, tried again
------------------------------------

On run top-grid's routed database, in a scratch folder at three threads:

- With the wires of 213 nets taken up and nothing else changed, the router's first pass read 65
  violations at a tenth of the die, against 29 on the untouched database. The router takes up and mends
  wires without trouble, but its first pass still walks the whole die.
- With the repair of that database's ECO applied (1,165 cells new, moved or resized, the old fill kept in
  place, 1,238 gaps filled), and the wires taken up of the 2,271 changed nets, of the cells beside the changed
  ones and of the 4,480 nets whose M1 to M3 wires or V1 and V2 cuts lie over a changed cell (5,804 nets in
  all), the first pass read 226,028 violations at a tenth of the die.

Wires over the new cells are therefore not the cause of the violations that the earlier trials met, and
the cause is still not found. The ECO keeps the full reroute.

Sign-off
--------

The whole sign-off run of the final database (``signoff run signoff/ustka_attn.toml --record -j 10``, 28
minutes) ends in SIGNOFF FAIL with 25 checks passed: ir failed, and slack, clocks and electrical are open.
drc, lvs, routing, rtl, equiv, gatesim, bench, coverage, mutants, power, levels and the die-area goal pass.

.. list-table::
   :header-rows: 1

   * - Check
     - run top-grid (old RTL)
     - run top-resist
   * - setup at SS
     - -27.8 ps, 47 endpoints (``q_row`` into tile 3)
     - -0.9 ps, 2 of 25,166 endpoints (``u_fabric_if.skid_valid_q`` to ``skid_addr_q[8]``)
   * - hold at FF
     - +12.0 ps
     - -3.9 ps, 3 of 25,174 endpoints (the K buffer's write data into ``u_fabric_if.stage_data_q[117]/SI``)
   * - slew at SS / TT / FF
     - 435 / 19 / 12 pins, worst 591.6 ps
     - 74 / 12 / 10 pins, worst 494.0 ps at ``_32869_/C``
   * - clock-pin slew at TT
     - 69.8 ps on 22 of 7,616 pins
     - 85.1 ps on 13 of 8,741 pins (``u_fabric_if.tbl_busy_q[0]/CLK``)
   * - static drop, VDD / VSS
     - 1.77% / 1.64%
     - not computed (a supply source inside the keep-out) / 2.16%; 2.01% / 2.16% once the sources were
       written again
   * - cell area
     - 6,624.6 um2
     - 6,281.3 um2
   * - power (estimate)
     - 382.6 mW
     - 384.9 mW

Setup and hold both read met at the end of the ECO's repair, on the route stage's wires. The ECO's full
reroute gave back what the repair had won (``7_eco``: setup -0.9 ps at SS, hold -3.9 ps at FF), as in run
top-grid.

Slew after the reroute
~~~~~~~~~~~~~~~~~~~~~~

The reroute moved the slew misses to other nets. The worst five are repeaters that the ECO's
repair_design added (``wire22116`` and its neighbours, BUFx2 in SLVT) in the channel above tile 6, each
driving a single pin in the middle logic band 120 um below, across the tile::

    _32869_/C  494.0 ps  BUFx2_SL at (275.8, 344.5)  M2 93.5 um, M3 97.0, M4 7.5, M5 20.9, M6 1.1, M7 7.4
    _32821_/A  455.4 ps  BUFx2_SL at (264.9, 85.6)   M2 42.5 um, M3 76.6, M5 63.0, M6 51.3
    _32871_/C  454.5 ps  BUFx2_SL at (275.2, 344.5)  M2 85.2 um, M3 112.6, M4 3.8, M5 8.7

M1 to M5 are closed over a tile, so each of these nets runs round the tile on M2 and M3, in the channel
beside it, and was sized on the wires of the route before. Two of the stations' inverters (``kv_value[371]``,
``q_row[521]``) are again over the limit after the reroute, at 393.4 and 386.8 ps. No repair step runs after
the ECO's reroute, so a slew that only its wires show is not repaired.

Static drop
~~~~~~~~~~~

The IR check stopped on VDD: the supply sources of ``signoff/ustka_attn.toml`` still had a bump over the
south-east keep-out, where the floorplan now cuts the M9 straps. ``scripts/power_sources.tcl`` now leaves
out a bump that lies on the M9 obstruction of the keep-out and keeps only points that lie on a strap; the
table was written again (567 VDD points, 9 fewer, and 528 VSS points, as before). The IR check alone on the
same database (``--only ir``) then read 2.013% on VDD at (184.7, 267.6) and 2.163% on VSS at (141.6, 267.3),
against the top's 2% share and run top-grid's 1.77% and 1.64%. Both lie in the row of stations just below
the tiles of row 2 (y 267 um), where the Q2 stage added 1,125 flops to the K/V stations.

Clock pins
~~~~~~~~~~

Every clock pin over 60 ps at TT is a sink of one leaf buffer (``clkbuf_leaf_54_core_clk_regs``, BUFx12, 25
sinks, all within 7 um of it), read in a session on the final database and its SPEF::

    u_fabric_if.tbl_busy_q[0]/CLK        85.1 ps   6.7 um
    g_buf[1].u_q_ram.we/CLK              83.7 ps   5.9 um
    u_fabric_if.run_entry_q[1]/CLK       82.4 ps   2.5 um
    ...
    u_normalizer.bank_buf_q[0]/CLK       60.5 ps   2.0 um   (13 pins)

The nearest sink already reads 60.5 ps, so the leaf's own output is at the limit, from its load or its input,
and not from the wires to the sinks. The 22 pins behind the fabric's stage clock gate that failed in run
top-grid are within the limit: the tree buffers that branch now (14 buffers, 77 registers).

Flat timing
-----------

``make check-flat-timing`` on the final netlists and SPEF of both levels (six sessions, about 3.5 minutes
each):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - core_clk setup (ps)
     - core_clk hold (ps)
   * - func SS / TT / FF
     - -0.9 / +134.9 / +177.9
     - +24.3 / +8.5 / -3.9
   * - shift SS / TT / FF
     - +6,411.2 / +6,504.2 / +6,562.5
     - +24.3 / +8.5 / -3.9

ring_clk and the path-delay groups pass everywhere. The check fails on the same two misses as sign-off, at the
same endpoints and to the tenth of a picosecond (``make check-flat-compare``; func at SS and FF)::

    check   flat ps  view ps  diff ps  kind        flat endpoint
    setup      -0.9     -0.9      0.0  top         u_fabric_if.skid_addr_q[8]$_DFFE_PP_/D
    setup      -0.4     -0.4     -0.0  top         u_fabric_if.skid_addr_q[6]$_DFFE_PP_/D
    hold       -3.9     -3.9     -0.0  top         u_fabric_if.stage_data_q[117]$_DFF_P_/SI
    hold       -3.7     -3.7      0.0  top         u_fabric_if.stage_data_q[127]$_DFF_P_/SI
    hold       -1.1     -1.1      0.0  top         u_fabric_if.stage_data_q[126]$_DFF_P_/SI
    hold        0.3     11.5    -11.2  into tile   g_lane[13].u_tile/key[5]$_DFF_P_/D
    hold        2.5     12.6    -10.1  in tile     g_lane[13].u_tile/query_next[126]$_DFF_P_/SI

Run top-grid's -156.3 ps of flat setup into tiles 14 and 15 is gone with the Q2 stage, and so are its in-tile
hold misses in tiles 1 and 2. Inside and into the outer tiles (0 and 13) flat hold still reads about 10 ps
under the tile's view at every corner, so at FF the tile's own hold slack (+10.3 ps in run tile-hold16) is
nearly used up there (+2.5 ps flat), and the top's margin of 12 ps (the specification, Hold margins) left
+0.3 ps into tile 13. Both are within what run top-grid measured for those lanes (22.9 and 33.1 ps).

Own checks
----------

``make checks-signoff`` ran every check on the final databases (13 minutes) and failed three:

- check-flat-timing, on the two misses above;
- check-ir-split, since the whole run's report has no IR figure for the top (its IR check stopped on the
  source in the keep-out);
- check-floorplan, which stopped with "scan: no clock port found for u_fabric_if.stage_row_q[3]": the walk
  that the flow uses to find a flop's clock port stops after 20 cells, and on the final database that
  register is 21 cells from ``core_clk``. The check now walks up to 200 cells, and passes on the final
  database (9 chains, 8,741 top flops, keep-out clear).

Tile fanout (worst 28), Vt mix (whole design 0.41% SLVT), the four-state reset check and scan shift through
all chains of both levels pass.

Cells
-----

``make report-cells`` on the final database: 42,440 standard cells at the top against 52,041 in run top-grid,
of which 5,811 hold buffers (18,366), 7,196 repair buffers (6,631), 295 port buffers and 770 buffers and
inverters on clock nets; with sixteen tiles, 542,856 standard cells against the planned 467,000.
