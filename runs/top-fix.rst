top-fix: a post-route round that keeps the wires, and the cause of the incremental route's violations
=====================================================================================================

This record adds one stage to the top's flow, ``fix`` (``flow/ustka_attn/fix.tcl``, commit cd049cf), between
the ECO and the final database, and runs it on the ECO's routed database of run top-resist. Everything before the stage is
that of run top-resist (flow of commit b2481de, ECO of commit 45770a8, tile of run tile-hold16).

The round times the ECO's wires from the SPEF that the ECO wrote, gives an SRAM on an overloaded clock leaf a
buffer of its own, repairs setup by Vt swaps only, sizes up the drivers of pins over the slew limit, repairs
hold to 2 ps, legalizes the new and resized cells with every other cell locked, and routes again only the
nets whose pins changed.

Why incremental routing failed
------------------------------

Every earlier attempt at an incremental ECO route, from run top-remap on, ended in broken connectivity or in
hundreds of thousands of violations, and the ECO took up every wire and routed the top again in full. The first run of this stage did
the same: 1,392,748 violations at 30% of the first pass. In a scratch folder, each change of that run was
applied alone to the ECO's database and routed to a tenth of the first pass (six threads):

.. list-table::
   :header-rows: 1

   * - Change to the routed database
     - Violations at 10% of the first pass
   * - fill taken out and placed again
     - 22
   * - three Vt swaps
     - 22
   * - 105 buffers sized up and legalized, fill placed again, 209 nets taken up, incremental global route
     - 144
   * - the new M6 straps (below), and the 725 nets with M6 wires there taken up
     - 914
   * - a dry run of the stage, saved before its detailed route (all of the above, the straps over the whole
       band, extracted; twelve threads)
     - 484,265

Besides the SRAM's clock buffer and three hold buffers, the last row adds extraction: the stage, like the ECO,
extracted the routed wires in its own session before routing. Extraction takes the router's patches out of the wires that it reads (the
final stage already extracts only after saving for this reason), and the router then finds a violation at
every patch. The stage now reads the SPEF that the ECO wrote after saving its database, and extracts only
once its own is saved. With the same repairs and no extraction before routing, its third run routed to 0
violations (below).

Grid reinforcement, tried after routing and left to the grid stage
------------------------------------------------------------------

The station rows at the top of the north logic band, under tile row 2, read 2.16% static drop on VSS in run
top-resist. The IR solver script that sign-off writes was run on copies of the final layout, one rail at a
time, with each group of layers made ten times less resistive (VSS, worst 15.1 mV):

.. list-table::
   :header-rows: 1

   * - Layers made ten times less resistive
     - Worst drop on VSS (mV)
   * - none
     - 15.1
   * - M1 and M2 rails with V1
     - 11.5
   * - V2 to V4 and the M3 and M4 pads
     - 12.5
   * - M5 with V5
     - 11.5
   * - M6 with V6
     - 14.3
   * - M7 with V7
     - 14.4
   * - M8 and M9 with V8
     - 13.9

The six rows under the tiles are 90% cells (157 to 175 um of each 180 um row between x 120 and 300 um), at
the ends of the band's M5 straps (268.7 um VDD, 268.9 um VSS) and 4 to 6 um above the band's only M6 pair
(262.7 to 264.0 um). Two ways of shortening that path were tried on copies of the layout:

.. list-table::
   :header-rows: 1

   * - Change
     - VDD
     - VSS
     - Signal nets in the way
   * - none (run top-resist)
     - 2.01%
     - 2.16%
     -
   * - an M6 pair over the six rows, full width
     - 1.88%
     - 1.69%
     - 1,161 (M6)
   * - the same pair over the two inner tile columns only
     - 1.88%
     - 1.69%
     - 725 (M6)
   * - M5 straps between the existing ones, from the band's M6 pair up
     - 1.89%
     - 1.64%
     - 4,733 (M3 to M5)

With the pair drawn in the post-route round and the 725 nets' wires taken up (and extraction no longer in the
way), detailed routing went from 40,478 violations after the first pass to 7,978, 5,922 and 4,790 after the
fourth, with 4,433 at 70% of the fifth, and was stopped. With the 725 nets also given new global routes, the
second pass still read 22,439 at 70%, and it was stopped too. The M6 tracks over the station rows carry the
band's horizontal buses, and the pair closes 1.3 um of them over 205 um. The pair now belongs in the grid stage
(``flow/ustka_attn/pdn.tcl``), where it is drawn before placement and routing; it is not in this run's
database, and the drop of this run is that of run top-resist.

The round
---------

The stage ran in 81 minutes (4,837 s, twelve threads) on the ECO's database of run top-resist. Read from the
ECO's SPEF, it starts from the same figures as that run's sign-off: setup -0.9 ps at SS, hold -3.9 ps at FF,
74 pins over the slew limit at SS and 13 clock pins over 60 ps at TT.

- Clock pins. The 13 pins are sinks of ``clkbuf_leaf_54_core_clk_regs`` (BUFx12), which also drives the
  clock pin of the Q SRAM ``g_buf[1].u_q_ram`` (25 fF of the net's 45 fF). A larger leaf helps little: in a
  session on the final database and its SPEF, the worst sink read 85.1 ps with BUFx12, 84.2 ps with BUFx12f,
  80.3 ps with BUFx16f and 78.1 ps with BUFx24. With the SRAM taken off the leaf, it read 33.1 ps. The round
  gives the SRAM its own BUFx12, fed from the leaf's input.
- Setup. Two Vt swaps (L to SL) on the ``skid_valid_q`` path, which keep the cells' layout.
- Slew. Four passes of driver sizing took the 74 pins to 14 (87 cells resized), and repair_design and
  sizing after hold repair to 12.
- Hold. Three hold buffers, on the three endpoints behind ``g_buf[0].u_k_ram.wdata``.
- Legalization moved 70 cells (15.2 um in all) with the other 42,374 locked; 144 nets changed, and the wires of
  140 were taken up.

Detailed routing kept every other wire and took 76.3 minutes. The violation count at the end of each pass::

    2889 654 387 170 81 68 68 27 6 6 6 0

The first two passes walk the whole die (12.3 and 12.4 minutes); passes 6 to 8, at 68 to 27 violations, took
12.0, 10.6 and 7.9 minutes.

On the round's own extraction (``7_fix``), setup and hold are met at SS, TT and FF, and no clock pin is over
60 ps at TT (worst 59.0 ps). 21 pins are over the slew limit at SS, worst 396.6 ps, against 74 and 494.0 ps.
Fifteen of them were over it before the round. Their drivers are the largest of their kind (the
normalizer's ``row_acc`` AO221x2 gates, five of them, and two BUFx24 nets), or their wires run round a tile on
M2 and M3, so that neither sizing nor repair_design's buffering, which models the net by its Steiner tree,
mends them. Six are new: two flops (``kv_value[179]``, ``q_row[347]``) on nets whose other pins were over
before, and four pins at 320.3 to 322.4 ps.

Sign-off
--------

The whole sign-off run of the final database (``signoff run signoff/ustka_attn.toml --record -j 8``, about 35
minutes) ends in SIGNOFF FAIL with 25 checks passed. slack and clocks fail only on their pending rows, which
nothing failed under any more ("remove the row"); every timing and clock item in them passes. ir and
electrical are open. drc, lvs, routing (0 router violations), rtl, equiv, gatesim, bench, coverage, mutants,
power, levels and the die-area goal pass. The two rows are removed, and ``signoff run --only slack,clocks``
on the same database was run again (``build/signoff/s12_check``).

.. list-table::
   :header-rows: 1

   * - Check
     - run top-resist
     - run top-fix
   * - setup at SS
     - -0.9 ps, 2 endpoints
     - +5.3 ps (``u_fabric_if.skid_valid_q`` to ``skid_addr_q[8]``)
   * - hold at SS / TT / FF
     - met / met / -3.9 ps, 3 endpoints
     - +23.6 / +9.6 / +0.1 ps (at TT and FF ``u_fabric_if.run_entry_q[1]`` to
       ``u_broadcast.qb1_row_q[102]/SI``)
   * - slew at SS / TT / FF
     - 74 / 12 / 10 pins, worst 494.0 ps
     - 21 / 11 / 8 pins, worst 396.6 ps at ``place10112/A``
   * - clock-pin slew at TT
     - 85.1 ps on 13 of 8,741 pins
     - 59.0 ps, none of 8,741 pins over 60 ps
   * - static drop, VDD / VSS
     - 2.01% / 2.16% (IR check alone)
     - 2.03% / 2.16%, both in the station rows under tile row 2
   * - router violations, DRC
     - 0, pass
     - 0, pass
   * - cell area
     - 6,281.3 um2
     - 6,284.5 um2
   * - power (estimate)
     - 384.9 mW
     - 384.9 mW

The hold slack at FF is 0.1 ps, on a path whose launch register (``u_fabric_if.run_entry_q[1]``) is a sink
of the leaf that the round took the SRAM off. Its slack before the round was not read.

Flat timing
-----------

``make check-flat-timing`` on the final netlists and SPEF of both levels passes in both modes at SS, TT and
FF. core_clk in the functional mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
   * - SS
     - +4.8
     - +22.9
   * - TT
     - +134.3
     - +9.6
   * - FF
     - +177.6
     - +0.1

``make check-flat-compare`` gives the ten worst paths of each mode and corner beside the figures of the
tiles' views. Paths inside the top agree within 0.1 ps. The worst flat setup at SS is into tile 4
(``u_result.beat[0]``, +4.8 ps flat against +100.7 ps on the view). At FF the paths inside and into the outer
tiles 0, 1 and 13 read 8.7 to 10.9 ps under their views, as in run top-resist; the worst of them is +2.6 ps
(``g_lane[13].u_tile/key[5]``).

Own checks
----------

``make checks-signoff`` on the final databases: tile fanout (no flop over 32 sinks), Vt mix (2,205 of 542,860
cells SLVT, 0.41%), the four-state reset check, scan shift through every chain of both levels, the IR split
(0.540% tile + 2.163% top = 2.703%, within the 3% per rail), flat timing and its comparison, and the
floorplan check. The IR split passes on the sum, while the top alone stays over its 2% share.

Cells
-----

``make report-cells``: 42,444 standard cells at the top (run top-resist 42,440), with 5,814 hold buffers and
771 buffers and inverters on clock nets; with sixteen tiles, 542,860 against the planned 467,000.

Left open
---------

- Slew on 21 pins. A buffer part of the way along these nets, or their long runs on M7 over the tiles, is
  the fix that remains; neither driver sizing nor repair_design mends them.
- Static drop. The M6 pair is in the grid stage from commit 241dcfc. A top built with it, from the grid
  stage on, has not been run.
- The route and ECO stages of commit 241dcfc (route capped at ten passes and writing its SPEF, an ECO that
  routes only its changed nets, with the full route as fallback) have not been run. This round showed the
  incremental route closing from 2,889 violations to 0 in 76 minutes with 140 nets taken up and 70 cells
  changed. The ECO changes about 2,700 nets.
