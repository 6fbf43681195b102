release-1.0: one clean make signoff of both levels
==================================================

This record is of the release build: ``make signoff`` run once in a fresh clone of the repository with an
empty ``build/``, to be followed by the hand-off views and ``signoff run --release`` on both configurations.
It stopped in the top's ECO, so release 1.0 was not made; the tile's part ended and is recorded in full. The
ECO was run again on the same build at commit ebfe55a (section The ECO at commit ebfe55a); its route did not
close either, and no top sign-off was reached.

The run
-------

- Clone of commit 7ae59f3, ``build/`` a link to an empty folder, started at 04:12 UTC with
  ``FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk PYTHON_EXE=/opt/eda/bin/python3 FLOW_THREADS=8 make signoff``
  on a machine of 15 cores and 47 GB. The tile's stages ran at eight threads, the top's at six, and the top's
  route, ECO and fix stages at twelve.
- At 04:52, during the top's global route, the clone was moved to commit e1835e8, which takes the ir row out
  of ``signoff/pending`` and changes nothing else. No stage reads that file; sign-off reads it. The drop
  solver script that sign-off writes, run in a scratch folder on this build's clock-tree database (power of
  run top-fix's sign-off, cell by cell), had read 1.867% on VDD and 1.758% on VSS (at most 2%), and a passing
  ir check fails on a row left in the list. Since the top's sign-off was never reached, the row is back in
  the list, with that estimate in its text.
- ``make signoff`` builds the tile and its views, then runs the tile's whole sign-off run and the proofs of
  ``make formal`` beside the top's build, then the top's whole sign-off run, then ``make checks-signoff``.

Tile
----

The tile was rebuilt from RTL in 15 minutes (04:12 to 04:27). Its final DEF, LEF, Liberty views and netlist are
byte for byte those of run tile-hold16; only the SPEF differs, in its header.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - synthesis, floorplan, grid, placement, clock tree, global route
     - 27, 5, 17, 49, 56, 37
   * - detailed route
     - 677
   * - final, stream, views (Liberty at SS, TT and FF, one session each)
     - 19, 2, 16 + 12 + 13 + 12

The tile's whole sign-off run ended at 04:44 in SIGNOFF PASS, 27 checks passed, with the figures of run
tile-hold16: setup +55.8 ps at SS, hold +10.3 ps at FF, 17.0 mW, die 6,897.6 um2, and every figure within
its tolerance of ``runs/signoff.csv`` (record check, 15 items). ``signoff run signoff/attn_tile.toml
--release`` on the same build also ended in SIGNOFF PASS, 27 checks passed (04:53 to 05:16, four jobs).

The five proofs of ``make formal`` ended as their files expect (04:29 to 04:37).

Top
---

The top's stages up to the clock tree gave the figures of run top-resist (clock tree: setup -12.3 ps at SS,
hold met). The grid is that of commit 241dcfc, with the station-row M6 pair.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Ended (UTC)
     - At its end
   * - synthesis, floorplan
     - 0.4, 0.1
     - 04:30
     -
   * - grid
     - 2.9
     - 04:33
     -
   * - placement
     - 2.7
     - 04:36
     - setup and hold met
   * - clock tree
     - 1.9
     - 04:38
     - setup -12.3 ps at SS, hold met
   * - global route
     - 110.2
     - 06:28
     - first estimate: setup -150.2 ps at SS, hold -8.1 ps at FF; after the full reroute -7.3 ps and met;
       at the end setup and hold met at SS and FF
   * - detailed route (``-droute_end_iter 10``)
     - 74.9
     - 07:43
     - 71 violations on 49 signal nets; violations after each of the eleven passes 35,301 12,041 10,609
       2,697 1,146 471 354 278 147 100 71
   * - ECO (first run)
     - 11.6
     - 07:55
     - stopped: ``[ERROR DRT-1231] Pin query_valid$_SDFF_PN0_/D does not have access point``, 6.4 minutes
       into the first pass of its incremental detailed route, at 50% of the die with 16,263 violations

``make signoff`` ended there with exit status 2, 3 hours 43 minutes after it started. The top's sign-off
run, ``make checks-signoff`` and the hand-off views were not reached, so release 1.0 was not made.

The ECO before its route
------------------------

On the route stage's SPEF, the ECO started from setup met at SS and hold -9.2 ps at FF (87.4 ps in all), with
354 pins over the slew limit. Its repair resized 458 cells and added 53 buffers for slew (repair_design),
sized up 345 drivers in four passes, which left 9 pins, and added 529 hold buffers for the 493 endpoints under
its hold margin (the worst, -9.2 ps, into the K SRAM); 8 pins stayed over the slew limit. Legalization locked
41,056 cells, and 2,652 nets changed or moved. No changed net had a wire left when the ECO came to take them
up ("wires of 0 changed nets taken up", after the repair and the incremental global route), and the wires of
44 nets at the route stage's 71 violations were taken up as well.

The stop
--------

DRT-1231 is an error of the router, not a violation: it stops the command, and the stage with it. The pin
is the D input of a top flop whose net the ECO did not change. Commit 6f7d507 runs every detailed route of the
ECO and fix stages through ``reroute_detailed`` (``flow/ustka_attn/reroute.tcl``): on DRT-1231 it takes up
the wires of every net on the named pins' cells and routes again, at most four times, and any other error
still stops the stage. It was seen, with a stand-in for the router in a scratch session, to rerun once on one
DRT-1231, to stop after four failing reruns, to pass any other error on, and to fail on a pin that the
database does not have.

The build was then resumed in the same clone at commit 6f7d507 with ``make top`` (08:25), which redid only the
ECO and what follows, since no earlier stage's inputs had changed. That is not a clean ``make signoff``, and its
figures are given below as what they are.

The resumed ECO
---------------

The repair gave the same counts as the first run. The route stopped on the same pin at the same point
(6.4 minutes into the first pass, 16,263 violations at 50%), and ``reroute_detailed`` took up the wires of
the five nets on ``query_valid$_SDFF_PN0_`` and routed again in the same session. The second route went past
that point. Its first tenth of the die read 21,750 violations, against 3,672 in the stopped route, so it
counts the stopped route's 16,263 markers again; less those, its first pass found about 35,600, as many as
the route stage's full route (35,301). The violation count after each pass, with the pass time:

.. list-table::
   :header-rows: 1

   * - Pass
     - ECO, incremental route of 2,652 nets (minutes)
     - Route stage, full route, for comparison
   * - 0
     - 51,904 (13.8)
     - 35,301
   * - 1
     - 24,003 (15.3)
     - 12,041
   * - 2
     - 22,513 (4.1)
     - 10,609
   * - 3
     - 21,027 (8.3)
     - 2,697
   * - 4
     - 20,243 (8.6)
     - 1,146
   * - 5
     - 19,975 (8.0)
     - 471
   * - 6
     - 19,647 (5.8)
     - 354
   * - 7
     - 19,542 (5.5)
     - 278

The violations after pass 4 are mostly shorts (9,983, on M2 to M7 and their cuts) and end-of-line keep-outs
(6,310). The full route fell by a factor of ten between its second and fifth passes, and this one by 16%, and
by 3.5% over the next three. Whether the stopped route left state in the router that the second one inherits,
or whether an incremental route of 2,652 nets spread over the die converges this slowly anyway, was not found
out: the ECO's database before its route is not saved, and a test of either needs a run of its own. The ECO
was stopped at 09:50, in its ninth pass, to give its threads to the trial below.

The ECO at commit ebfe55a
-------------------------

Commit ebfe55a splits the ECO into a repair stage and a route stage of its own, repairs hold to 2 ps beyond
the SDC with the tiles' clock pins at 18 ps of hold uncertainty (so tile inputs keep their 20 ps), and, on
DRT-1231, ends the stage and starts it again in a new session with the named cell's nets taken up
(runs/eco-route). In the release clone, moved to that commit, ``make top-eco`` at 12:33 redid only the ECO:
the stamps of every earlier stage were unchanged.

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - At its end
   * - ECO repair
     - 2.1
     - 64 hold endpoints, 81 hold buffers; 8 slew pins left; 1,818 nets changed or moved
   * - ECO route, first session
     - 12.1
     - DRT-1231 on ``query_valid$_SDFF_PN0_/D`` at 50% of the first pass; pin noted, status 3
   * - ECO route, second session, incremental route (24 passes)
     - 121.7
     - 6 violations, all M2 spacing between a top net and a tile's obstruction at its west edge
   * - the same session, second incremental route (24 passes)
     - 37.8
     - 10 violations, of the same kind
   * - the same session, full reroute (fallback)
     - stopped
     - stopped by hand at 15:27; no database saved

The DRT-1231 restart worked as planned, and the first incremental route went from 32,159 violations to 6. What
it left are M2 wires that end 13 nm short of a tile's obstruction in the 1.08 um strip that the tile's
abstract leaves open along its edges; the floorplan now obstructs the whole tile outline on M1 to M4 (runs/
eco-route). The ECO was stopped in its fallback, since a full reroute (about two hours) and the post-route
round after it could not end before the session did.

Static drop with the M6 pair, estimated
---------------------------------------

The top's sign-off was not reached, so the drop of the grid with the station-row M6 pair has no sign-off
figure. The solver scripts that sign-off wrote for run top-fix were run in a scratch folder on this build's
databases, with run top-fix's power cell by cell (384.9 mW in all; the cells of this build that carry a figure
by name hold 382.8 mW at the clock tree and 384.1 mW at the route stage):

.. list-table::
   :header-rows: 1

   * - Database
     - VDD
     - VSS
   * - run top-fix, final (sign-off)
     - 2.028%
     - 2.163%
   * - this build, clock tree
     - 1.867%
     - 1.758%
   * - this build, route stage
     - 1.901% (13.3 mV, at x 158.4, y 216.3 um, between two SRAMs)
     - 1.723% (12.1 mV, at x 39.2, y 267.3 um)

The limit is 2%. VSS is still worst in the station rows under tile row 2, but at x 39 um, west of the pair
(x 113.6 to 318.8 um), and VDD is now worst beside the SRAMs, 0.1% under the limit. The ECO and fix stages add cells, so the figure of the final layout may be higher.


Flow time
---------

Measured in this build and in runs top-resist and top-fix, at the thread counts above:

.. list-table::
   :header-rows: 1

   * - Part
     - Minutes
     - Run
   * - tile, RTL to views
     - 15
     - this build
   * - tile sign-off run, proofs (beside the top)
     - 17, 8
     - this build
   * - top, synthesis to clock tree
     - 8
     - this build
   * - top, global route with its two repair rounds
     - 110
     - this build
   * - top, route stage (ten passes)
     - 75
     - this build
   * - top, ECO with a full reroute (its fallback)
     - 121
     - top-resist
   * - top, post-route round (fix) on 140 nets
     - 81
     - top-fix
   * - top sign-off run, own checks
     - 35, 13
     - top-fix

So a clean ``make signoff`` takes about 7.7 hours with the ECO's full reroute and the final stage (4 minutes),
of which the top's build is 6.6. The ECO's incremental route would save time only if it closed within about an
hour; in this build it had 19,542 violations left after eight passes and 69 minutes. The ECO changes 2,652
nets because the route stage's wires break what global route estimated as met: hold -9.2 ps at FF (worst into
the K and Q SRAMs, 87.4 ps in all) with 493 endpoints under the ECO's hold margin, and 354 pins over the slew
limit at SS, on the route stage's SPEF.

Not run
-------

- The top's whole sign-off run, ``signoff run signoff/ustka_attn.toml --release``, ``make checks-signoff``
  and ``make handoff``: none was reached. The top's figures in the README stay those of run top-fix.
- The rest of the resumed ECO (stopped in its ninth pass), and the fix and final stages after it.
- The ECO of commit ebfe55a past its second incremental route (stopped in the fallback's full route), and
  the fix and final stages after it.
- ``make tile-slack`` on this build: the tile's databases are those of run tile-hold16, whose table
  ``runs/tile-slack.rst`` already gives.

Left open
---------

- A clean ``make signoff`` that ends. It needs the top's post-route change to be small enough to route
  incrementally, as the fix stage's 140 nets were (2,889 violations to 0 in 76 minutes): the gap between the
  global-route estimate and the routed wires for hold (worst into the SRAMs) and for slew, which the ECO
  now repairs on 2,652 nets, is the first thing to close.
- DRT-1231 on ``query_valid$_SDFF_PN0_/D`` meets any detailed route of this build's routed database in a new
  session, with or without the ECO's changes. Since commit ebfe55a the stage starts again in a new session
  with that cell's nets taken up, which got past it; the cause is not known.
- Any detailed route of the routed top after a change takes about as long as a full route (runs/eco-route),
  so the flow cannot fit a route stage, an ECO route and a post-route round in one session. The global-route
  estimate misses hold at the SRAM inputs by 8.9 ps at the median and routed slew by a factor of 1.3 on long
  nets, which is what the ECO repairs.
- Static drop and slew have no sign-off figure for a layout with the grid pair.


Trial: the ECO with the hold margin only where it was measured
--------------------------------------------------------------

The flow repairs hold to 12 ps, a margin that the specification derives from the difference between flat
timing and the tiles' views into and inside the tiles (Hold margins). On the route stage's SPEF at FF, 483
endpoints of this build are under 12 ps (a session on the route stage's database, ``find_timing_paths``):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - below 0 ps
     - 0 to 2 ps
     - 2 to 6 ps
     - 6 to 12 ps
   * - SRAM inputs
     - 20
     - 17
     - 49
     - 191
   * - top flops, D
     -
     -
     - 5
     - 30
   * - top flops, SI
     - 5
     - 4
     - 19
     - 140
   * - tile inputs
     -
     -
     -
     - 3

Only 3 of them are tile inputs, where the views and flat timing differ. The ECO's repair was run again in a
scratch folder, on copies of the route stage's database and SPEF, with 10 ps of hold uncertainty on the
sixteen tiles' clock pins and a 2 ps margin everywhere (the margin of the fix stage). The aim was that tile
inputs keep 12 ps and other endpoints get 2 ps. A later session on the same database showed that a clock
pin's uncertainty replaces the SDC's 8 ps rather than adding to it (a hold path into a tile read 8.00 ps of
uncertainty, 18.00 with 18 ps set on the pin, and 8.00 again once it was unset), so this trial held tile inputs
to 10 + 2 ps and not to 8 + 12 ps; the flow, from commit ebfe55a, sets 18 ps. The repair without the change
gave the release build's figures again, to the buffer:

.. list-table::
   :header-rows: 1

   * - ECO repair
     - Hold endpoints repaired
     - Hold buffers
     - Nets changed or moved
   * - 12 ps everywhere (the flow)
     - 493
     - 529
     - 2,652
   * - 10 + 2 ps into the tiles, 2 ps elsewhere (trial)
     - 48
     - 62
     - 1,785

The rest of the change is the slew repair (repair_design resized 458 cells and added 53 buffers; 345 drivers
were sized up), the same in both. The trial's route stopped with DRT-1231 on the same pin at the same point (15,070 violations at 50% of the
first pass), and after the rerun its passes read 49,144, 22,211, 20,885, 19,602 and 18,833, against 51,904,
24,003, 22,513, 21,027 and 20,243 with the flow's margin. So the number of changed nets is not what makes the
ECO's route this large.

A copy of the ECO's repair that printed the cell's surroundings before the repair and after legalization found
``query_valid$_SDFF_PN0_``, the fourteen cells within 1 um of it in its row and the rows above and below, and
the wires of its five nets the same at both points. The ECO does not change that pin's surroundings, and the
route stage routed it. A detailed route of the route stage's database with nothing changed, in a session of
its own (three threads, one pass), stopped the same way: 131 violations at 50% of the die, then DRT-1231 on
the same pin. So any detailed route of this routed database in a new session meets the error, whatever the ECO
changes; why the router finds no access point there was not found out.
