eco-route: the ECO's detailed route, probed on the release build's databases
==========================================================================

The ECO of the release build stopped in its detailed route on ``[ERROR DRT-1231] Pin query_valid$_SDFF_PN0_/D
does not have access point``, and the same-session rerun that followed did not converge (runs/release-1.0).
This record is of the probes that found why the route is as large as it is, and of the flow change that came
of them (commit ebfe55a). Every probe ran in a session of its own in a scratch folder, on the release build's
route-stage database (``7_route.odb``, commit 7ae59f3) or on a copy of the ECO's database before its route,
at four to seven threads, with the router's first pass read at a tenth of the die.

What the first pass finds
-------------------------

.. list-table::
   :header-rows: 1

   * - Database and change
     - Wires taken up
     - Violations at 10% of the first pass
   * - route stage, nothing changed (previous probe, three threads)
     - none
     - 37
   * - route stage, fill taken out and placed again
     - 5 (the nets of ``query_valid$_SDFF_PN0_``)
     - 71
   * - route stage, incremental global route started and ended with nothing changed
     - 5
     - 71
   * - route stage, wires of the ECO's changed nets taken up, no cell changed
     - 2,070 (the changed nets that the route stage has) + 5
     - 1,371
   * - ECO before its route (12 ps hold margin everywhere, 2,652 nets changed)
     - 49 at the route stage's violations + 5
     - 3,688
   * - the same, with every net that has M1 on or within 0.1 um of a changed cell or fill
     - 2,528
     - 5,425
   * - the ECO of commit ebfe55a before its route (1,818 nets changed)
     - 45 at the route stage's violations + 5
     - 3,290
   * - route stage's own full route from the guides, for comparison
     - all
     - 3,666

Fill placed again and an incremental global route each gave 71, against 37 for the unchanged database with
nothing taken up, so neither makes the route large. The changed nets alone, routed
again among wires that the route stage packed, give a third of a full route's first-pass violations, and
with the cells' changes the first pass finds as many as a full route does. Taking up the wires over changed
cells adds to them, so the kept wires are not what the new cells short. The ECO's database held the route
stage's guides for 44,208 of its 45,067 nets that both have; the rest are the changed nets. So the route is
large because the router's first pass over a changed, fully routed die behaves as a full route, not because
of fill, guides or wires left over new cells, and cutting the hold margin's 2,652 changed nets to 1,818 took
the first tenth only from 3,688 to 3,290.

DRT-1231
--------

In a new session, with the five nets of ``query_valid$_SDFF_PN0_`` taken up before the route, the route went
past half of the die, where the error had stopped every earlier route of this build: so did the probe on the
ECO's database at 12 ps, and the ECO's own second session below. The other probes were stopped at a tenth or
less. Why the router
finds no access point on that pin in a new session, when the route stage routed it, was not found out: pin
access gave the same figures in both (4,203 pins, 282 unique patterns, no standard-cell pin without access
point), and the pin has one preferred access point, on M2.

Two findings, read with probes on the same databases:

- Every one of the 2,652 changed nets had lost its wires by the time the ECO came to take them up, so the
  ECO's count of wires taken up (0) says nothing about how many nets it routes again.
- A clock pin's hold uncertainty replaces the SDC's 8 ps instead of adding to it: a hold path into a tile read
  8.00 ps of uncertainty, 18.00 ps with 18 ps set on the tiles' clock pins, and 8.00 ps once unset.

The change (commit ebfe55a)
---------------------------

- The ECO is two stages. ``eco.tcl`` repairs, legalizes, places fill, takes up the wires of the changed nets
  and of the nets at the route stage's violations, and saves ``7_eco_placed.odb``. ``eco_route.tcl`` routes
  it in a session of its own, then extracts and reports.
- On DRT-1231 a routing stage writes the pins to ``reports/<stage>_noaccess.txt`` and ends with status 3.
  ``flow/lib/reroute`` then starts it again, at most five times; the new session takes up the wires of the
  noted pins' cells before it routes, and a pin noted twice stops the stage. The wrapper was seen to stop after
  five runs that each ended with status 3, to fail on status 3 with no pin noted, and to pass on other
  statuses.
- The ECO repairs hold to 2 ps beyond the SDC, with the tiles' clock pins at 18 ps of hold uncertainty in
  place of 8, so every tile input is held to 20 ps as before (the specification, Hold margins).

The ECO's route at commit ebfe55a
---------------------------------

The release build's ECO was run again from the route stage's database with this change (``make top-eco`` in
the release clone at ebfe55a, which redid only the ECO, since no earlier stage's inputs had changed).

- Repair, 123 s: 354 slew pins on the route stage's SPEF, 458 cells resized and 53 buffers added for slew, 345
  drivers sized up; hold on 64 endpoints, 81 hold buffers (529 at 12 ps everywhere); 8 pins over the slew limit
  left; 41,056 cells locked; 1,818 nets changed or moved.
- Route, first session (725 s): DRT-1231 on ``query_valid$_SDFF_PN0_/D`` at 50% of the first pass, as before.
  The pin was noted and the stage ended with status 3.
- Route, second session: the five nets of that cell taken up first. The route went past the pin, and its 24
  passes took 121.7 minutes, ending with 6 violations:

  .. list-table::
     :header-rows: 1

     * - Passes
       - Violations after each (minutes)
     * - 0 to 7
       - 32,159 (14.3), 5,369 (13.3), 4,011 (3.4), 2,544 (7.4), 2,087 (6.9), 1,693 (5.7), 1,536 (5.6), 1,329 (5.7)
     * - 8 to 15
       - 1,186 (4.6), 1,065 (6.8), 682 (7.7), 382 (7.0), 267 (7.1), 48 (4.9), 29 (1.8), 29 (1.6)
     * - 16 to 23
       - 9 (9.0), 9 (2.6), 9, 6 (3.0), 6, 6, 6, 6

- The 6 were all ``Metal Spacing`` on M2 between a tile and a top net: ``inst:g_lane\[5\].u_tile
  net:q_row\[137\]`` with the box (114.6830, 303.2010) - (114.6960, 303.2190), and the same at tiles 5, 6
  and 9. Tile 5's west edge is at x 113.616 um, and its abstract obstructs M1 to M5 from 1.08 um in
  (114.696). So each is an M2 wire that ends 13 nm short of the tile's obstruction, in the 1.08 um strip
  that the abstract leaves open, against 18 nm of M2 spacing.
- The second incremental route took up the wires of the 5 nets at those violations and routed again (37.8
  minutes, 24 passes): 338 after its first pass, 65, 34, then 10 from its fourteenth pass on, all of the same
  kind at tile 5's west edge.
- The full route of the fallback then started. It was stopped by hand at 15:27, since it could not end in
  time for a sign-off in the same session. No ECO database was saved.

So the incremental ECO route of 1,818 nets took as long as a full route and stalled on one kind of violation,
and the full reroute would have taken about two hours more (117.5 minutes in run top-resist).

Global-route estimate against the routed wires
----------------------------------------------

Why the ECO changes so much: two scratch sessions timed the release build's global-route database on its
global-route estimate (``estimate_parasitics -global_routing``) and its route-stage database on the route
stage's SPEF, both with the functional SDC and its scan exceptions. For each endpoint under 40 ps of hold
slack at FF in both, the routed slack less the estimated one:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Number
     - Median (ps)
     - 5% worst (ps)
     - Worst (ps)
   * - SRAM inputs
     - 672
     - -8.9
     - -18.7
     - -29.2
   * - top flops, D
     - 3,158
     - -0.8
     - -7.3
     - -20.1
   * - top flops, SI
     - 8,574
     - -0.1
     - -3.0
     - -19.6
   * - tile inputs
     - 280
     - -1.4
     - -6.5
     - -10.1

The worst hold slack read +9.2 ps on the estimate and -9.2 ps on the routed wires, at
``g_buf[0].u_k_ram.u_macro/wd_in[5]``; 37 of the 46 endpoints under 2 ps routed are SRAM inputs. The SRAM
inputs lose 8.9 ps at the median, where the top's flops lose under 1 ps. The worst path, read in both sessions
at FF (``report_checks -path_delay min -format full_clock_expanded``), shows where:

.. list-table::
   :header-rows: 1

   * - Point on the path
     - Estimate (ps)
     - Routed (ps)
   * - launch register's clock pin (through ``clkbuf_leaf_33``)
     - 323.0
     - 310.0
   * - data path, clock pin to ``wd_in[5]``
     - 121.0
     - 111.1
   * - wire from ``clkbuf_leaf_133`` (46.6 fF) to the SRAM's ``clk`` pin, slew at the pin
     - 12.3, 35.7
     - 23.4, 56.5
   * - SRAM's ``clk`` pin
     - 392.8
     - 395.6
   * - clock reconvergence pessimism
     - -25.0
     - -23.3
   * - hold slack
     - +18.2
     - -9.2

The routed clock reaches the registers 13 ps earlier than the estimate, since the estimate gives the clock
wires more capacitance than they have (core_clk's input 11.8 fF estimated, 8.0 fF routed). The routed data
path is 10 ps faster for the same reason. The last wire to the SRAM's clock pin, though, has twice its
estimated delay, so the SRAM's clock comes later while everything that launches into it comes earlier. The leaf,
``clkbuf_leaf_133_core_clk_regs`` at (162.6, 260.4) um, drives 25 register clock pins within 11 um of it and
the SRAM's clock pin 16 um away at (177.8, 256.4) um, over 45 um of routed wire (16.8 um of it on M6, 8.6 on
M3, 7.1 on M2, 5.7 on M4) and 106 vias. Across the 598 clock nets with more than 0.5 fF of wire, the routed wire capacitance is 0.86 of the
estimate at the median (0.64 at the tenth percentile, 1.23 at the ninetieth; ``report_net`` in two more
scratch sessions). On this leaf it is the same in both (8.66 fF estimated, 8.69 fF routed), so the longer
delay to the SRAM is the branch's resistance: 15.7 um of the net's wire is on M2 and M3. It is the kind of
leaf that the post-route round gives the SRAM a
buffer of its own on when a clock pin's slew is over the limit (run top-fix's leaf 54), but here no slew is
over, so nothing splits it.

For slew (the larger of the SS and FF figures at each input pin), the pins that the routed wires put over
320 ps read 1.30 times their estimate at the median,
1.50 at the ninetieth percentile and 1.92 at most. Of the pins that the estimate put between 200 and 250 ps,
417 of 3,574 ended over 320 ps routed, and of those between 250 and 320 ps, 1,598 of 2,170. These counts
take 320 ps for every pin, while the timer's own limits (which the ECO repairs to) put 354 pins over on the
routed wires, so they show the spread of the estimate and not the count that sign-off reads.

A trial global route with the tile edge obstructions below and ``repair_design -slew_margin 30`` in every
repair round, from the release build's clock-tree database, was run in a scratch folder (6 threads). Its first
global route cleared its overflow in 25 extra iterations (the release build's took 24) in 49 minutes, and read
setup -147.3 ps at SS and hold -7.9 ps at FF (the release build's -150.2 and -8.1 ps). The first repair round
then stopped on the router's own error::

  [ERROR GRT-0183] Net u_normalizer.row_acc\[396\]: heap underflow during 3D maze routing.

inside ``repair_design -slew_margin 30``, before it reported a figure. Two more trials from the same database, one with each change alone, were started at 16:50:

- With the obstructions alone (the committed flow's global route), the first global route read the same
  -147.3 ps and -7.9 ps, and the first repair round's ``repair_design`` ended as the release build's did
  (1,395 cells resized and 593 buffers added, against 1,355 and 564), and went on into hold repair.
- With the margin alone, the first global route gave the release build's figures again (-150.2 ps, -8.1 ps),
  and ``repair_design -slew_margin 30`` ended after about 15 minutes with 2,284 cells resized and 1,503
  buffers added (3,123 slew violations found against the margin), and went on into hold repair.

So neither change alone leads to the error in the first repair round; the two together did. Both trials were
stopped there at the end of the session, with no later figure.

Tile edge obstructions (commit to follow)
-----------------------------------------

The floorplan now obstructs each tile's whole outline on M1 to M4, so that the top's router leaves the strips
at the tiles' edges alone. The tile's pins are on M5 and its supply pins on M6, which stay open. A floorplan
and grid stage with it, in a scratch folder on the release build's netlist, drew 64 obstructions and ended with
every supply shape connected. On M1 to M4 they later cost the global route up to all 30 of its extra
iterations, and the floorplan now obstructs the tile outlines on M2 alone (runs/release-1.0, The second build).

Routed signal wire capacitance against the estimate
----------------------------------------------------

The same comparison as for the clock nets above, over every signal net of the release build with more than
0.5 fF of estimated wire: ``report_net`` of each net in two scratch sessions, one on ``6_groute.odb`` with
``estimate_parasitics -global_routing`` and one on ``7_route.odb`` with the route stage's SPEF, both at SS.
``report_net`` gives no wire resistance for either, so only capacitance was compared.

.. list-table::
   :header-rows: 1

   * - Estimated wire capacitance
     - Nets
     - Routed / estimate, 10th percentile
     - Median
     - 90th percentile
     - Sum over the nets
   * - 0.5 to 2 fF
     - 11,984
     - 0.567
     - 0.837
     - 1.145
     - 0.877
   * - 2 to 5 fF
     - 3,605
     - 0.632
     - 1.083
     - 1.327
     - 1.020
   * - 5 to 10 fF
     - 2,430
     - 0.705
     - 1.073
     - 1.314
     - 1.037
   * - 10 to 20 fF
     - 3,647
     - 0.805
     - 1.138
     - 1.404
     - 1.132
   * - 20 to 40 fF
     - 5,754
     - 0.980
     - 1.232
     - 1.415
     - 1.213
   * - over 40 fF
     - 136
     - 0.893
     - 1.077
     - 1.266
     - 1.075
   * - all 27,556
     -
     - 0.639
     - 1.014
     - 1.333
     - 1.155

Short nets come out with less wire than the estimate gives them, and the long ones, of 20 to 40 fF estimated
(about 100 to 200 um), with 1.23 times as much at the median. If the resistance grows with the length as the
capacitance does, their wire delay is about 1.5 times the estimate, which matches the routed slew on long nets
(1.30 at the median, 1.50 at the ninetieth percentile, above). So the slew that routing adds comes from long
nets routed longer than their global-route estimate, and a margin for it belongs to the long nets and the slew
repair, while the short nets of the hold paths are, if anything, overestimated.

Where the first global route overflows
--------------------------------------

Each full global route of the top takes about 46 minutes, almost all of it in the extra iterations that clear
overflow (24 and 25 in the release build's two), and the top's global-route stage runs two. To see where the
overflow is, the first global route was run alone in a scratch session on the clock-tree database of the build
at commit 2d29a37 (tile-edge obstructions, SRAM clock buffers), with the stage's layers, adjustment and
``-resistance_aware``, but ``-congestion_iterations 0 -allow_congestion`` and a congestion report. It took 28
s and left 97,188 gcell overflows: 44,252 on M7, 27,852 on M2, 12,124 on M6, 12,075 on M4, 803 on M5 and 82 on
M3.

In the report (19,093 gcells, 85,096 of overflow), horizontal overflow is densest in a few gcell rows just
inside the two logic bands, next to the inner tile rows' pin edges: y 162.45 to 164.16 um, above tile row 1's
edge at 159.3 um (14,025), and y 266.19 to 267.90 um, below tile row 2's edge at 271.08 um (21,305), over x 100
to 340 um. Vertical overflow lies over the inner tile rows (y 88 to 156 and 272 to 336 um), where the outer rows'
nets cross them on M7. So the two hot spots are the broadcast and result nets that run along the logic bands to
the tiles' pins, and the outer rows' nets over the inner tiles. Clearing them is what makes the first global
route slow and routes long nets longer than their Steiner estimate. This was read from one run's report and
not yet acted on.

Unchanged wires held fixed
--------------------------

A router's first pass over a changed, fully routed die behaves as a full route (section What the first pass
finds). One way round it is to hold every wire that the ECO kept as a fixed shape, so that the router can only
route the changed nets. A scratch session (OpenROAD's Python interface, eight threads) read the ECO's database
of probe 2 in runs/top-vt.rst (SLVT swaps first, 990 changed nets) and, for each of the 43,273 signal nets with
wires, copied its wire to a shadow net, drew its 528,835 segments and 606,607 vias as special wires, took its
route guides off and marked it special (7 to 13 s). The wires were seen to come back unchanged: a decode of
866 sampled nets' wires matched before and after the copy and restore. The router then had 1,894 regular nets
to route.

- Pin access, with special nets' guides left on: ``[ERROR DRT-0218] Guide is not connected to design`` on
  held nets, so the guides must come off them.
- With the guides off: pin access 2.5 min, first pass 13.0 min, 12,692 violations after it (2,058 M2 and
  1,443 M3 shorts among them); the second pass stood at 11,278 at 30% of the die and was stopped.

The first pass costs as much as on the routed die with every wire free, and the changed nets, with no way to
push a held wire aside, leave more violations than the second pass can clear. So holding the kept wires fixed
does not shorten the ECO's route on this layout, and the flow keeps its incremental route.
