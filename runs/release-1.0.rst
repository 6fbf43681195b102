release-1.0: one clean make signoff of both levels
==================================================

This record is of the release build: ``make signoff`` run once in a fresh clone of the repository with an
empty ``build/``, followed by the hand-off views and ``signoff run --release`` on both configurations.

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
354 pins over the slew limit. Its repair resized 458 cells and added 53 buffers for slew (repair_design), sized
up 345 drivers in four passes, which left 9 pins, and added 529 hold buffers for 493 endpoints; 8 pins stayed
over the slew limit. Legalization locked 41,056 cells, and 2,652 nets changed or moved. The global route's
incremental end had already taken up the wires of those nets ("wires of 0 changed nets taken up"), and the
wires of 44 nets at the route stage's 71 violations were taken up as well.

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
the five nets on ``query_valid$_SDFF_PN0_`` and routed again. The second run went past that point and ended
its first pass with 51,904 violations, against 35,301 in the first pass of the route stage's full route; its
first tenth of the die read 21,750, against 3,672 in the stopped run, so the stopped run's markers are
counted again. With 2,652 nets changed, spread over the die, the incremental route is as large as a full
one.
