build-3: the third clean make signoff
=====================================

``make signoff`` in a fresh clone of commit 46e17c6 (tile outlines obstructed on M2 alone), with ``build/`` a
link to an empty folder, at the environment and thread counts of the first two builds (runs/release-1.0.rst):
the tile's stages at eight threads, the top's at six and its routing stages at twelve.

How the build ran
-----------------

The build does not fit in one working session (about eight hours, runs/release-1.0.rst, Flow time), so it
ran in two make invocations in the same clone and build folder. The flow's stamps hold the content of each
stage's inputs, so a stage is redone only when an input changed.

- 22:42 to 23:13 UTC on 26 December: ``make signoff`` from the empty folder. The tile was built from RTL
  (16.5 min of stages) and its whole sign-off run ended in SIGNOFF PASS, 27 checks. The proofs ended as
  expected. The top ran synthesis to the clock tree and its global-route stage started. The session then
  ended, and with it the make.
- 00:24 on 27 December: ``make signoff`` again in the same clone and folder, still at commit 46e17c6. Nothing
  up to the top's clock tree was redone. The tile's sign-off run and the proofs, which have no stamp, ran
  again: SIGNOFF PASS, 27 checks, and every proof as before. The top's global-route stage ran from the start.
- 00:54 and 01:47, during the global-route stage: the clone was moved to commits f81d8d3 and be235e7. They
  change only stages that had not yet run (the ECO, the post-route round and the final stage: SLVT swaps for
  slew misses before any resize, runs/top-vt.rst) and the final stage's stamp, and records. The scripts of
  every stage that had run, and their stamped inputs, are those of commit 46e17c6.
- 06:15: the ECO's route was stopped in its fallback full route (below), the clone was moved to commit 4a563f9,
  which obstructs the tile-edge strips' inner 0.1 um in the ECO (section The strip bands), and ``make signoff``
  was started again. It redid the tile's sign-off run and the proofs, which have no stamp, and the ECO from its
  repair on; every stage before it was kept.

The tile's final DEF, GDS, LEF, Liberty views and netlist are byte for byte those of run tile-hold16 and of
the first two builds.

The top
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Ended (UTC)
     - At its end
   * - synthesis, floorplan, grid, placement, clock tree
     - 0.4, 0.1, 3.8, 3.5, 2.0
     - 23:13
     - clock tree: setup -12.3 ps at SS, hold met, 4,658 hold buffers; each SRAM on its own clock buffer
   * - global route (restarted at 00:28)
     - 120.6
     - 02:28
     - first estimate: setup -117.1 ps at SS, hold -8.9 ps at FF; after the second full route both met;
       at the end setup and hold met at SS and FF, 38 pins over the slew limit on global-route wires
   * - route stage (to the router's end, 52 passes)
     - 93.8
     - 04:01
     - 2 violations, both on ``kv_key[1212]`` on M4 at tile 9's west edge, 7 nm short of the tile's
       obstruction; violations after the first eleven passes 35,753 12,701 10,912 2,700 1,298 809 405 266
       166 103 64, then 26, 9, 9, 3, 3, and 2 from the seventeenth pass to the last
   * - ECO, repair (before its route)
     - 2.2
     - 04:04
     - on the route stage's SPEF: setup met at SS, hold -2.1 ps at FF (-4.2 ps in all); 613 drivers of
       slew misses swapped to SLVT, 68 cells resized and 18 buffers added by repair_design, 146 drivers sized
       up, 25 hold buffers; 3 pins over the slew limit left whose drivers cannot grow; 504 nets changed, and
       the one net at the route stage's violations taken up; SLVT share 1.5%
   * - ECO, route, first session
     - 19.3
     - 04:24
     - 1,317 signal nets without wires; ``[ERROR DRT-1231] Pin q_row\[260\]$_DFF_P_/SE does not have access
       point`` at 90% of the first pass (15.6 min, 11,846 violations by then); the pin was noted and the stage
       ended with status 3 to be run again
   * - ECO, route, second session: incremental route (at most 24 passes)
     - 63.9
     - 05:32
     - the wires of 3 of that cell's 5 nets taken up first; 6,525 violations at half of the first pass, against
       16,263 at the same point in the first build's ECO; violations after each pass 14,948 1,740 1,166 428
       197 91 37 33 33, then 1 in each of the twelve counts that followed: ``Metal Spacing`` on M4 between tile 6 and
       ``q_row[258]``, box (223.085, 292.608) - (223.128, 292.632)
   * - ECO, route, second session: second incremental route
     - 36.2
     - 06:09
     - the wires of ``q_row[258]`` and, again, of the noted cell's 5 nets taken up; violations 117 after the
       first pass, 3, then 2 in each count to the last: both ``Metal Spacing`` on M4 between tile 6 and
       ``q_row[258]``, at y 292.608 and 284.640 um, x 223.085 to 223.128 um
   * - ECO, route, second session: full route (the fallback)
     - stopped
     - 06:16
     - the wires of all 44,961 signal nets taken up; stopped by hand, since it could not end before the
       session did and the violation that sent it there has the cause below

The route stage's two violations and the ECO route's last one are of one kind. Tile 6's west edge lies at x
222.048 um and its abstract obstructs M1 to M5 from 1.08 um in (223.128), so each is an M4 wire of the top that
ends in the 1.08 um strip that the abstract leaves open along the edge, 43 nm short of the obstruction (7 nm at
tile 9 in the route stage). The technology LEF asks 72 nm between a wire and M4 metal 25 nm wide or more, and
the obstruction is one shape far wider than that. The tile's grid has no M4 straps; whether any of its own M4
wires near the edge is 25 nm wide or more (a clock net's non-default rule, say) was not read. The floorplan obstructs the strips on M2
only, and the same kind of violation on M2 ended the first build's ECO route (runs/release-1.0.rst).

The route stage's database shows what the wire at tile 9 is. ``kv_key[1212]`` comes up the channel west of
the tile on M3 (x 112.464 um), crosses into the strip on M4 at y 122.4 um, and runs north on M3 at x 114.660 to
114.678 um, inside the strip, 1.05 um from the tile's edge, for 37 um. The VIA34 that joins them spans x 114.649 to
114.689 um on M4, so its M4 enclosure ends 7 nm from the obstruction, under even the 24 nm minimum spacing.
So the router uses the open strip as a channel on M3, and the M3 tracks that lie within a via's reach of the
obstruction are the ones that give these violations. The router's own check (``drt::check_drc`` in the box
round it) reads the same two markers on the saved database. An obstruction of the strip's inner 0.1 um on M3
and M5 would keep vias off those tracks and leave the rest of the strip open; it was not tried, since it changes
the floorplan and with it every stage of the top.

The strip bands (commit 4a563f9)
--------------------------------

The ECO now obstructs the inner 0.1 um of each strip on the layers that run along it, M3 and M5 in a west or
east strip and M4 in a north one (80 obstructions over the 16 tiles), and takes up the wires of every net
that comes within 90 nm of them, which covers the 72 nm that M4 and M5 ask beside wide metal
(``tile_strip_bands`` and ``nets_near_bands`` in ``flow/ustka_attn/reroute.tcl``). A via can then land in a
strip only on a track whose enclosure stays 107 nm or more from the tile's obstruction. On the route stage's
database the net finder named ``kv_key[1212]`` among 192 nets, and the ECO stage on a copy of it (three threads,
3.6 min) repaired as before (504 nets changed) and took up the wires of 162 more nets near the bands.

After the resume
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Ended (UTC)
     - At its end
   * - ECO, repair, at commit 4a563f9
     - 4.2
     - 06:24
     - as the first run (504 nets changed, one net at the route stage's violations), and 80 strip bands
       obstructed with the wires of 162 nets near them taken up
   * - ECO, route, first session
     - about 20
     - 06:45
     - DRT-1231 on ``q_row\[260\]$_DFF_P_/SE`` at 90% of the first pass, as in the first run; noted, and the
       stage ended to be run again
   * - ECO, route, second session
     - running
     -
     - violations after the first four passes 19,018 2,174 1,269 448, against 14,948 1,740 1,166 428 in the
       first run, which had 162 nets fewer to route
