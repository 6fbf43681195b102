Ustka-ATTN runs
===============

Each row is one build of a level, taken as far as the stage named. Setup figures are the worst slack at
the SS corner with 5% OCV and 28 ps of uncertainty, hold is the worst at FF, both from the flow's own
reports unless the row says sign-off. Overflow is global-route overflow, DRC is the router's violation
count after detailed routing, and area is the standard-cell area after the stage. A short record of each
run that decided something is beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - tile-abc780
     - attn_tile
     - hand-off views, sign-off without function checks
     - +30.2 (sign-off)
     - 0
     - +4.7 (sign-off)
     - 0
     - 0
     - 5,136 at synthesis
   * - tile-abc1250
     - attn_tile
     - hand-off views
     - +2.7 (global route)
     - 0
     - +7.9 (global route)
     - 0
     - 0
     - 4,041 after route

The pictures (``attn_tile.png``, and ``ustka_attn.png`` from run top-split, without the M8 and M9 straps) are rendered from each
level's GDS by ``scripts/layout_picture.py``, with device layers hidden.

.. list-table:: Current builds
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - tile-main
     - attn_tile
     - hand-off views, whole sign-off run (mutants fail)
     - +56.8 (sign-off)
     - 0
     - +4.5 (sign-off)
     - 0
     - 0
     - 4,080.4 (sign-off)
   * - tile-hold16
     - attn_tile
     - hand-off views, whole sign-off run, SIGNOFF PASS (made again with the die area goal, 27 checks)
     - +55.8 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 4,193.3 (sign-off)
   * - top-place
     - ustka_attn
     - placement, ideal clock
     - +50.4
     - 0
     - +25.1
     - 29,313 (estimate)
     - not routed
     - 127,047 with tiles and SRAMs
   * - top-cts
     - ustka_attn
     - clock tree, global route
     - -37.5 (clock tree)
     - -37.5
     - +6.6 (clock tree)
     - 0
     - not routed yet
     - 128,090 with tiles and SRAMs
   * - top-route
     - ustka_attn
     - detailed route and GDS, whole sign-off run before the ECO
     - -542.6 (sign-off)
     - -13,558
     - -98.9 (sign-off)
     - 0
     - 1
     - see runs/top-route
   * - top-grid
     - ustka_attn
     - GDS after the ECO, whole sign-off run (SIGNOFF OPEN, 26 checks pass)
     - -27.8 (sign-off)
     - -474.8 (sign-off)
     - +12.0 (sign-off)
     - 0
     - 0
     - 6,624.6
   * - top-remap
     - ustka_attn
     - detailed route and GDS (ECO crashed), whole sign-off run without the ECO
     - -55.3 (sign-off)
     - -154.4 (sign-off)
     - -9.1 (sign-off)
     - 0
     - 1
     - see runs/top-remap
   * - top-query
     - ustka_attn
     - second repair round of global routing, stopped (tile clock nets)
     - -350.4 (global route, after the full reroute)
     - -592.3
     - -183.8 (global route)
     - 0
     - not routed
     - see runs/top-query
   * - top-resist
     - ustka_attn
     - whole sign-off run (SIGNOFF FAIL: ir; open slack, clocks, electrical)
     - -0.9 (sign-off)
     - -1.3
     - -3.9 (sign-off)
     - 0
     - 0
     - 6,281 (see runs/top-resist)
   * - top-fix
     - ustka_attn
     - top-resist's ECO database through the post-route round, whole sign-off run (SIGNOFF FAIL on two stale
       pending rows; open ir, electrical)
     - +5.3 (sign-off)
     - 0
     - +0.1 (sign-off)
     - 0
     - 0
     - 6,284.5 (sign-off)
   * - release-1.0
     - attn_tile
     - clean ``make signoff``: RTL to views, byte for byte those of tile-hold16; whole sign-off run and
       ``--release``, both SIGNOFF PASS
     - +55.8 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 4,193.3 (sign-off)
   * - release-1.0
     - ustka_attn
     - clean ``make signoff`` with the grid's M6 pair: route stage (ten passes); the ECO stopped on DRT-1231,
       and ``make signoff`` with it
     - 0.0 (global route, met)
     - 0
     - 0.0 (global route, met)
     - 0
     - 71 (route stage)
     - 6,215.1 (global route)
   * - release-1.0, ECO of ebfe55a
     - ustka_attn
     - the release build's ECO again, in two sessions with the DRT-1231 restart and the hold margin by class:
       81 hold buffers, 1,818 nets changed; incremental route 32,159 to 6 violations in 121.7 min, then 10
       after a second route, all M2 spacing at tile edges; stopped in the full-route fallback
     - met (ECO repair)
     -
     - +2.2 (ECO repair)
     -
     - 10 (ECO route)
     -
   * - release-1.0, second build
     - both
     - clean ``make signoff`` at commit 2d29a37: tile rebuilt byte for byte and SIGNOFF PASS (27 checks), proofs
       as expected; top stopped in global route, second repair round, on GRT-0183 (heap underflow during 3D
       maze routing)
     - -16.2 (global route, after the second full route)
     -
     - -1.7 (same)
     - 0
     - not routed
     -
   * - top-split
     - ustka_attn
     - run top-resist's ECO database through the post-route round of commit caa84e5 (12 long nets split by a
       buffer, 163 nets changed, routed from 3,515 violations to 0 in 64.8 min), final stage, whole sign-off:
       SIGNOFF OPEN, 27 checks (ir and electrical open, 9 slew pins at SS); ``--release`` SIGNOFF FAIL on the
       same two; the top of release 1.0
     - +5.4 (sign-off)
     - 0
     - +0.8 (sign-off)
     -
     - 0
     - 6,285.7 (sign-off)
   * - build-3
     - both
     - third clean ``make signoff`` (commit 46e17c6, resumed at 4a563f9 and 29781c0), over three sessions in
       one clone: tile rebuilt byte for byte, SIGNOFF PASS again; top through every stage (route stage 2
       violations, ECO and post-route round routed clean) to its whole sign-off run (``--record``): electrical
       open (6 slew pins at SS, worst 343.4 ps), ir under the limit (1.87%, 1.68%) with its stale pending row
       failing it, the rest passed; with the row removed, SIGNOFF OPEN, 28 passed, electrical open; own
       checks: flat setup -80.9 ps at SS into tile 0's ``res_beat[1]``, the rest pass (runs/build-3.rst)
     - +33.5 (sign-off); flat -80.9
     - 0
     - +2.1 (sign-off)
     - 0
     - 0
     - 6,220.8 (sign-off)
   * - build-4
     - both
     - fourth clean ``make signoff`` (tile views with a 320 ps limit on each input), first from commit
       e0cfeeb, then again on a new machine from commit c19ad2f with the same flow: tile SIGNOFF PASS, top
       through global route (setup and hold met at SS and FF, 70 pins over the slew limit on global-route
       wires, 38 on tile inputs), route stage 1 violation, ECO 14 slew pins left, ECO route unfinished
       (three DRT-1231 stops; machine replaced in the fourth session) (runs/build-4.rst)
     - met (route wires, before ECO)
     - 0
     - +2.0 (ECO)
     - 0
     - 1 (route stage)
     -
   * - top-vt
     - ustka_attn
     - probes: SLVT twins for the drivers of slew misses on routed wires; on top-split's final database 9 pins
       at SS to 4 with setup and hold unchanged, and on the release build's route database an ECO that
       changes 990 nets in place of 1,818
     -
     -
     -
     -
     -
     -
   * - eco-route
     - ustka_attn
     - probes of the ECO's detailed route on the release build's databases (fill, incremental global route,
       taken-up nets, cells changed), and the global-route estimate against the routed wires by endpoint class
     -
     -
     -
     -
     -
     -
