release-1.0: the release builds and release 1.0
================================================

Release 1.0 is not signed off. It goes out from the best routed top, run top-split (runs/top-split.rst), and
run tile-hold16's tile, with the hand-off views of those databases (section Release 1.0). Two clean ``make
signoff`` builds were run for it, each in a fresh clone with an empty ``build/``:

- the first, at commit 7ae59f3, stopped in the top's ECO, and its ECO was run again at commit ebfe55a without
  closing its route (sections The first build to Trial, below);
- the second, at commit 2d29a37, which gives each SRAM its own clock buffer, repairs at global route the slew
  that repair_design leaves, and routes the route stage to its end, stopped in the top's global route on the
  router's error GRT-0183 (section The second build).

Both rebuilt the tile as in run tile-hold16 (DEF, LEF, Liberty views and netlist byte for byte) and signed it
off again. Neither reached a sign-off of the top.

The first build
---------------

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
abstract leaves open along its edges; the floorplan then obstructed the whole tile outline on M1 to M4 (runs/
eco-route), and since the second build on M2 alone (section The second build). The ECO was stopped in its fallback, since a full reroute (about two hours) and the post-route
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


Release 1.0
-----------

Release 1.0 is made from the final databases of run top-split (top) and run tile-hold16 (tile) in
``build/``, with the repository at commit 213f745 (its flow, hand-off scripts, constraints and sign-off
configurations; ``signoff/pending`` got the new figures of the two open rows during the steps below). Neither clean build reached a sign-off of the top, so these
are the best routed databases that have one. The steps, on a machine of 15 cores and 47 GB, beside the second
build below:

.. list-table::
   :header-rows: 1

   * - Step (UTC, 26 December)
     - Minutes
     - Result
   * - post-route round and final stage of run top-split, in a scratch copy (18:53 to 20:06)
     - 72.5
     - 9 pins over the slew limit at SS on the round's wires, setup and hold met (runs/top-split.rst)
   * - ``signoff run signoff/ustka_attn.toml --record -j 6`` (20:08 to 20:51)
     - 43.2
     - SIGNOFF OPEN, 27 checks passed; open: ir, electrical
   * - ``make handoff`` (20:52 to 20:55; both final targets named old with ``-o``, as in runs/handoff-readback)
     - 3.2
     - every view written; the figures it printed are below
   * - ``signoff run signoff/attn_tile.toml --release -j 4 --out build/signoff/release/attn_tile``
       (20:47 to 21:01)
     - 13.9
     - SIGNOFF PASS, 28 checks passed, record within its tolerances (15 figures)
   * - ``signoff run signoff/ustka_attn.toml --release -j 6 --out build/signoff/release/ustka_attn``
       (20:58 to 21:42)
     - 43.8
     - SIGNOFF FAIL, 28 checks passed; failed: ir, electrical; record within its tolerances (16 figures)
   * - ``make checks-signoff`` (20:58 to 21:11)
     - 12.9
     - OWN CHECKS PASS
   * - ``make report-cells``, the layout picture
     - 2
     - the README's tables and picture

The release bars count an item on the pending list as failed, so the top's ``--release`` verdict is FAIL on the
two items that its whole run leaves open:

- electrical: 9 pins over the slew limit at SS (worst 381.6 ps at ``place12773/A``), 3 at TT and 3 at FF;
- ir: 2.026% on VDD and 2.163% on VSS, at most 2%, on the grid without the station-row M6 pair.

``make checks-signoff`` printed, for the final databases of both levels:

.. code-block:: text

    whole design with 16 tiles: 2205 of 542872 cells SLVT (0.41%)
    RESET XCHECK PASS
    SCAN SHIFT PASS                      (tile, then top)
    attn_tile    ir_drop_pct 0.540
    ustka_attn   ir_drop_pct 2.163
    sum          ir_drop_pct 2.703 (limit 3.0)
    FLAT TIMING PASS
    tile utilization 59.7%
    scan chains: 9, top flops per chain 1081 1081 1082 1082 1081 1082 1082 1082 88 of 8741
    floorplan and scan checks passed
    OWN CHECKS PASS

Flat timing, worst core_clk slack in ps (``build/checks/flat_timing/<mode>.<corner>.result``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS, TT, FF
     - Hold SS, TT, FF
   * - func
     - +5.4, +133.2, +177.0
     - +24.1, +10.3, +0.8
   * - shift
     - +6410.5, +6503.1, +6561.2
     - +24.1, +10.3, +0.8

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` wrote 153 MB for the tile and 477 MB for the top into ``build/handoff/``. Its own lines:

.. code-block:: text

    lef: 293 signal pins on the west edge (M4), 9 on the north edge (M5)
    lef: VDD pins 71 on M8, 72 on M9
    lef: VSS pins 72 on M8, 72 on M9
    lef: keep-out 403.296 0.000 433.296 30.000 um, no cell or signal pin, 0 signal wire shapes
    liberty: input ports at 0.0 to 0.0 ps transition            (slow, typical and fast)
    sdc: project SDC at slow: setup wns 5.38 ps, tns 0.00 ps, hold wns 24.14 ps, tns 0.00 ps, 0 unconstrained endpoints
    sdc: project SDC at typical: setup wns 141.66 ps, tns 0.00 ps, hold wns 10.29 ps, tns 0.00 ps, 0 unconstrained endpoints
    sdc: project SDC at fast: setup wns 189.89 ps, tns 0.00 ps, hold wns 0.77 ps, tns 0.00 ps, 0 unconstrained endpoints
    handoff: the platform has one set of extraction rules, so each corner's SPEF is the one extraction of the final layout

(the func files of the top; the shift files read 755.84, 813.51 and 843.95 ps of setup with 2,111
unconstrained endpoints, and the tile's files the figures of runs/handoff-readback). The top's files: GDS
141,387,368 B, LEF 61,074 B, Liberty 247,884, 247,571 and 247,373 B (slow, typical, fast), netlist 5,700,442 B,
SPEF 117,213,128 B per corner, SDC 5,551 to 5,570 B (func) and 4,402 to 4,419 B (shift). The tile's are those
of run tile-hold16, byte for byte.

Each view was read back once, with the scripts of runs/handoff-readback in a scratch folder:

- The LEFs in OpenROAD (``read_lef`` of the technology LEF and both hand-off LEFs, a walk over pins and
  obstructions): ``ustka_attn`` a BLOCK of 433.296 x 432.000 um with 304 pins, 293 signal pins on M4 at the
  west edge and 9 on M5 at the north edge, VDD on 71 M8 and 72 M9 shapes, VSS on 72 and 72, and two
  obstruction rectangles on each of M1 to M7 (the outline less the keep-out, whose grid the floorplan cuts
  since run top-query). ``attn_tile`` as in runs/handoff-readback: 96.768 x 71.280 um, 542 signal pins on M5 at
  its south edge, 7 VDD and 7 VSS shapes on M6.
- The Liberty views in OpenSTA: each holds one cell, the top with 165 inputs and 144 outputs and the tile
  with 416 and 137, at all three corners. ``report_lib_cell`` then crashed OpenSTA (segmentation fault), as
  it did on every view that ``write_timing_model`` wrote in runs/handoff-readback.
- Each SDC in ``sta`` with that corner's kit libraries, the fakeram views and the hand-off tile Liberty of the
  corner, ``read_verilog`` and ``link_design`` of the hand-off netlist, ``read_spef`` of the corner's SPEF and
  ``read_sdc`` of the file. Every one of the twelve gave the project SDC's WNS to within 0.01 ps, with TNS 0:

.. list-table::
   :header-rows: 1

   * - Design, mode
     - Setup WNS slow, typical, fast (ps)
     - Hold WNS slow, typical, fast (ps)
   * - attn_tile func
     - 55.84, 289.36, 330.59
     - 16.57, 15.48, 10.30
   * - attn_tile shift
     - 4743.18, 4819.89, 4860.83
     - 14.67, 13.97, 9.27
   * - ustka_attn func
     - 5.38, 141.67, 189.90
     - 24.14, 10.29, 0.77
   * - ustka_attn shift
     - 755.84, 813.51, 843.95
     - 15.68, 10.29, 0.77

``report_parasitic_annotation`` found 290 unannotated drivers in the tile and 162 in the top at every corner,
all of them ``clkload`` cells of the clock trees, which drive no wire.

README against what the runs printed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The README's status, targets and cell tables were written from the lines above and from sign-off's
``report.json`` of run top-split (setup +5.382 ps at SS, hold +0.769 ps at FF, clock-pin slew 58.976 ps, drop
2.026% and 2.163%, 42,456 placed standard cells, power 384.94 mW). Against the README before this release,
which gave run top-fix's figures, the top's setup, hold, slew, cell and drop figures changed; the tile's did
not.

The second build
----------------

Commit 2d29a37 changes the top's flow where the first build and the probes of runs/eco-route showed the
route-stage wires breaking what global routing had estimated as met:

- at the clock tree, each SRAM gets a clock buffer of its own, of the leaf cell, beside the nearest register
  leaf and fed from its input, in place of hanging on that leaf with 25 registers;
- at the end of global routing, the drivers of pins that repair_design leaves over the slew limit grow, and
  nets that stay over with their largest driver are split by a buffer, as in the post-route round;
- the route stage routes to the router's own end instead of ten passes, and the ECO keeps the route stage's
  wires when it takes none up.

A scratch clock-tree run on the first build's placement had given each of the ten SRAMs its buffer (5.4 to
50.3 um from the leaf) and ended with the first build's slack (setup -12.3 ps at SS, hold met), with 4,658 hold
buffers against 4,825.

``make signoff`` ran in a fresh clone of commit 2d29a37 with ``build/`` a link to an empty folder, from 18:59
UTC, with the environment and thread counts of the first build:

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Result
   * - tile, RTL to views (18.3 min of stages)
     - 19:17
     - DEF, GDS, LEF, Liberty views and netlist byte for byte those of run tile-hold16
   * - tile's whole sign-off run, beside the top
     - 19:30
     - SIGNOFF PASS, 27 checks passed
   * - ``make formal``, beside the top
     - 19:21
     - every proof PASS, every planted bad variant FAIL, as the files expect
   * - top synthesis to clock tree (0.4, 0.1, 5.4, 3.7 and 1.6 min)
     - 19:31
     - clock tree: setup -12.3 ps at SS, hold met; each SRAM on its own clock buffer
   * - top global route: first full route (51.0 min), first repair round, second full route (49.3 min)
     - 21:31
     - first estimate setup -136.5 ps at SS, hold -7.9 ps at FF; after the second full route -16.2 ps and
       -1.7 ps; then the stage stopped (below)

The stage stopped in the second repair round's first ``repair_design``, the one that the flow ran before this
commit too, before any of the new slew steps::

    [ERROR GRT-0183] Net u_broadcast.qb1_row_q\[199\]: heap underflow during 3D maze routing.
    Error: groute.tcl, 88 GRT-0183

and ``make signoff`` ended there with status 2, 2 h 32 min after it started. So the second build reached no
routed top either. This is the router's own error, the one that the trial with ``repair_design -slew_margin
30`` met in the first repair round (runs/eco-route). Both runs that stopped on it have the tile-outline
obstructions of commit 7bfbb79. The first build, which has not, passed every call of the stage, and the trial
with the slew margin alone passed its first repair round's before it was stopped. That points at the
obstructions but does not prove it, since the runs differ in other ways too.

GRT-0183 from the saved database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage saves ``6_groute_repaired.odb`` after its first repair round, before the second full route. Three
scratch sessions (three threads each, side by side) read it and ran the rest of the stage as commit 2d29a37
has it (the second full route with the stage's layers, adjustment and ``-resistance_aware``, the SDC, then the
second repair round with the new slew steps and its incremental route), with the floorplan's tile-outline
obstructions on M1 to M4 kept, kept on M2 only, or taken out:

.. list-table::
   :header-rows: 1

   * - Tile-outline obstructions
     - Second full route: extra iterations, minutes
     - Second repair round
     - Pins over the slew limit at the end (global-route wires)
     - Setup, hold at the end
   * - M1 to M4 (as built)
     - 30 of 30, 51.7
     - passed; 205 drivers sized up, 2 hold buffers
     - 20
     - met, met
   * - M2 only
     - 24, 37.2
     - passed; 195 drivers sized up, 2 hold buffers
     - 28
     - met, met
   * - none
     - 20, 34.4
     - passed; 193 drivers sized up, 1 setup endpoint, 2 hold buffers
     - 26
     - met, met

So GRT-0183 did not come back from the saved database, with the obstructions or without: it depends on more
than the database, and its cause stays unknown. What the obstructions do change is the congestion. On M1 to M4
the west and east strips take 2.16 um, 15%, of the open width of each 12 um channel between the tiles of a row
on M3, and the second full route cleared its overflow only in its thirtieth and last extra iteration, where one
more would have stopped the stage with overflow. The floorplan now obstructs the tile outlines on M2 alone, the
layer of the ECO route's spacing violations at the strips, and leaves M3 and M4 open there.

In all three the new slew steps ran: the drivers of 193 to 205 pins grew, no net needed a split, and the stage
ended with 20 to 28 pins over the slew limit on global-route wires, against 209 at the end of the first
build's stage. The step's own count right after resizing read 0 in all three, and the count after the round's
incremental route and a new estimate read 20 to 28; on which nets the difference lies was not read.
