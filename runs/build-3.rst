build-3: the third clean make signoff
=====================================

``make signoff`` in a fresh clone of commit 46e17c6 (tile outlines obstructed on M2 alone), with ``build/`` a
link to an empty folder, at the environment and thread counts of the first two builds (runs/release-1.0.rst):
the tile's stages at eight threads, the top's at six and its routing stages at twelve.

How the build ran
-----------------

The build does not fit in one working session (about eight hours, runs/release-1.0.rst, Flow time), so it
ran in several make invocations in the same clone and build folder. The flow's stamps hold the content of each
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
     - stopped
     - about 08:00
     - violations after the first seven passes 19,018 2,174 1,269 448 257 111 62, against 14,948 1,740 1,166
       428 197 91 37 in the first run, which had 162 nets fewer to route; ended with the working session

The third invocation
--------------------

At 08:22 on 27 December ``make signoff`` was started again in the same clone and folder, at commit 4a563f9.
It kept every stage up to the ECO's repair (``7_eco_placed.odb``) and redid the tile's sign-off run (SIGNOFF
PASS, 27 checks) and the proofs, which have no stamp. At 10:53 it was started once more, at commit 29781c0,
after the post-route round had stopped (below); that commit changes only the round's script, and the stages
before the round were kept.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Ended (UTC)
     - At its end
   * - ECO, route, first session
     - 23.4
     - 08:50
     - 1,479 signal nets without wires; DRT-1231 on ``q_row\[260\]$_DFF_P_/SE`` at 90% of the first pass, as
       in both earlier sessions (15,325 violations by then); noted, and the stage ended to be run again
   * - ECO, route, second session
     - 98.0
     - 10:28
     - the wires of 3 of the noted cell's 5 nets taken up first; violations after each pass 19,018 2,174
       1,269 448 257 111 62 57 57 2 2 0; setup and hold met at SS and FF on its extracted wires
   * - post-route round, at commit 4a563f9
     - about 2
     - 10:30
     - on the ECO's extracted wires 67 pins over the slew limit at SS (worst 481.7 ps at ``_32916_/A``),
       setup and hold met at SS, FF and TT, clock pins at most 34.7 ps at TT; 23 SLVT swaps left 45 pins and
       61 resizes 8; then ``[ERROR RSZ-0074] Failed to build tree from global routes for pin
       'load_slew3389/Y' and net 'net3389' at grid (430065, 269325): found route to 1 pins, expected 17`` in
       the first repair_design, and the stage stopped
   * - post-route round, at commit 29781c0
     - 108.9
     - 12:48
     - 23 SLVT swaps, 61 resizes, 8 long nets split by a buffer, 1 hold buffer; no pin over the slew,
       capacitance or fanout limit before its route (ECO wires, with estimates for the changed nets); 48 cells
       new or resized, 93 nets changed and the noted cell's 5 nets taken up; its detailed route took 103.1
       min, violations after each pass 3,191 442 290 115 67 43 40 42 17 12 11 6 5 5 0; on its own extracted
       wires setup and hold met at SS, FF and TT, clock pins at most 34.7 ps at TT, and 12 pins over the
       slew limit at SS (worst 351.5 ps at ``_32918_/C``)
   * - final stage
     - about 6
     - 12:55
     - 7 slew-miss drivers swapped to SLVT on the round's extracted wires (12 pins to 6), kept, since setup
       and hold were unchanged at each corner: setup +33.5 ps at SS, hold +2.1 ps at FF (+19.0 at SS, +10.7
       at TT)

The round's stop at commit 4a563f9 was read in six scratch sessions on the ECO's database, each run to the end
of the round's repair at four or six threads. With repair_design straight after the first SLVT swaps; with the
incremental global route closed and opened again after each resize pass; with the first repair_design left
out (it then stopped in the second, after hold repair); and with the parasitics source set to placement or to
detailed routing once the incremental route was open, each stopped with the same line on the same net.
``net3389`` has 18 pins: ``load_slew3389`` (a BUFx12f that repair_design added in an earlier stage) drives
the scan-enable pins of 16 query and K/V registers and ``load_slew3388``. The round had not changed it. Its 27
guides in the database were listed (M1 to M3 over the driver's grid cell and across to the loads), but not
checked pin by pin, and why the router's tree reaches only one pin was not found. With no repair_design at all, the swaps, resizes and splits left no
pin over the slew, capacitance or fanout limit, with setup +32.5 ps and hold +2.2 ps, and that is the round of
commit 29781c0.

The top's sign-off and the own checks
-------------------------------------

The make's own sign-off run of the top (default folder) and ``signoff run signoff/ustka_attn.toml --record
-j 6`` (own folder) were started side by side at 12:55. The make's run was ended by the kernel's out-of-memory
killer at 13:10 (its Python process at 13.4 GB), and the make with it; two sign-off runs of the top do not fit
in this machine's 47 GB together. The ``--record`` run went on and ended at 14:00 (64 min, with DRC the last
check):

- **SIGNOFF FAIL**, 26 checks passed. ``electrical`` is open: 6 pins over the slew limit at SS (worst 343.4 ps
  at ``_28322_/Y`` and ``place12741/A``, at most 320), in func and shift, and none at TT or FF. ``ir`` fails
  only because it measured under the limit while the pending list still held its row ("nothing fails under
  the pending row ustka_attn:ir: remove the row"): 1.87% on VDD and 1.68% on VSS, at most 2%. The row is
  now removed.
- Setup +33.5 ps at SS and hold +2.1 ps at FF (the final stage's own figures, to the tenth), 50,624 endpoints,
  cell area 6,220.8 um2, wire length 1.489 m, power 384.9 mW (estimate), die area 187,184 um2 (goal met). DRC,
  LVS, routing, equivalence, gate-level simulation and mutants pass (the top's one survivor, ``late_q``, as
  before). The figures are in runs/signoff.csv.

``make checks-signoff`` (four threads, 13:44 to 14:04, beside the ``--record`` run) ended in OWN CHECKS FAIL
on two checks:

- check-flat-timing: func at SS, core_clk setup **-80.9 ps** (TT +80.3, FF +168.4; hold +25.3, +10.7 and
  +2.1 ps; shift met at every corner). The three worst paths end in ``u_result.beat[1]`` of tiles 0, 4 and
  5, where sign-off, reading the tile's views, has +33.5, +41.5 and +127.0 ps: 114, 112 and 132 ps apart.
  Each starts at the top's ``res_beat[1]`` register, whose ``place14725`` (BUFx5) drives 120.4 fF over four
  tile pins; in flat timing the step from its output to the output of the tile's first input buffer
  (``hold1826``) takes 611.0 ps at SS. The view times the tile's ``res_beat[1]`` pin with a setup figure that
  does not grow with the pin's slew (the views are written at 0 ps input slew), so the long wire's slew into
  the tile's input buffers is seen only flat. Run top-split's flat timing had +5.4 ps on the same check; how
  this net's wires changed between the two layouts was not traced.
- check-ir-split: it reads the top's IR figure from the make's own sign-off folder, which the killed run had
  emptied.

At commit 5b30b44, with the ir row removed from the pending list, ``make top-signoff`` ran again on the same
databases (14:05 to 14:43) and ended in **SIGNOFF OPEN**, 28 checks passed, open only on electrical (the same
6 pins at SS), with IR 1.875% on VDD. ``make check-ir-split`` then passed: 0.54% + 1.875% = 2.415% of 3%.

The other own checks passed: tile fanout, Vt mix (2,757 of 542,156 cells SLVT, 0.51%), four-state reset,
scan shift through every chain, the flat comparison (it lists the paths above) and the floorplan check.

The slew at the tiles' inputs
-----------------------------

Sign-off's own path report for the worst flat path (func, SS) gives the slew at the tile pin:
``g_lane[0].u_tile/res_beat[1]`` reads 1,379.9 ps, 460.5 ps of wire after ``place14725``. Neither sign-off's
electrical check nor the flow's slew repairs judge it, because the tile's Liberty views give their input
pins no ``max_transition``, so the 320 ps limit of the cell libraries does not reach them. A scratch session
on the final database (SS, the post-route round's SPEF, ``get_property slew_max_rise/fall`` on every tile
input pin) read 6,528 tile input pins, **1,760 over 320 ps** and 6,448 over 100 ps; the worst are the
``res_beat`` pins (1,379.9 ps down to 612 ps on tiles 0 to 7), then K/V, ``q_scale`` and ``q_row`` pins of
tiles 13 and 14 (up to 646 ps) and ``scan_in[0]`` of tile 6 (634.9 ps). The tile was closed with its inputs
driven by a BUFx4 (its SDC's ``set_driving_cell``), and its views are written at 0 ps input slew, so the
view-based timing of the top is right only while the top holds each tile pin near that slew. The flow does
not yet do so: that is the cause of the flat setup miss, and it is the first thing to mend in the top's
repairs (a slew limit on the tile pins in each repair round, or one written into the views).
