top-query: the query stations, the clock branches, and the tiles' clock nets
===========================================================================

This build takes the top from synthesis again with the second query broadcast stage (Q2) and the fixes that
run top-grid's sign-off and flat timing called for. It reached the second repair round of global routing,
where hold at FF read -183.8 ps on the tiles' clock nets, and was stopped there. No detailed route, ECO or
sign-off run was made of it, so run top-grid stays the latest whole run of the top.

Query broadcast
---------------

In run top-grid one Q1 copy per half drove ``q_row`` of eight tiles across about 200 um. Sign-off read setup
-27.8 ps at SS into tile 3, whose pin saw 591 ps of slew, and flat timing -156.3 ps into tile 15, because the
tile's view is written at 0 ps of input slew. Side by side, for the worst flat setup paths at SS::

    check   flat ps  view ps  diff ps  kind        flat endpoint
    setup    -156.3     24.6   -180.9  into tile   g_lane[15].u_tile/query_row[70]$_DFF_P_/D
    setup    -121.7     63.7   -185.4  into tile   g_lane[14].u_tile/query_row[80]$_DFF_P_/D
    setup     -86.7    -27.8    -58.9  into tile   g_lane[3].u_tile/query_row[29]$_DFF_P_/D

The query bus now has the K/V structure: Q2 is one copy per tile column and half, placed under the column's
inner tile (the specification, Query load). The bench passes 16 of 16 with 256 cycles per patch-head, the
assertions ``query_before_keys`` and ``query_once`` hold in every run, and a copy with the load delayed by 24
cycles fails the first. The change was reviewed against the requirements and the plan (rows C1 to C5).

Stations
--------

The review found that the station step had placed nothing in run top-grid::

    place: stations set by lane 10:0/0 11:0/0 4:0/0 5:0/0 6:0/0 7:0/0 8:0/0 9:0/0

Synthesis ends each flop's QN on an inverter, and the step walked back through buffers only. It now passes
inverters and holds every net on the way to three pins. This build placed 402 stations under each inner
tile and 401 under tile 11.

Synthesis
---------

The first synthesis of this build stopped in ABC::

    Library with only 2 cell classes cannot be used.
    ERROR: ABC failed with status B

ABC merges the logic libraries in the order given, and with the buffer and inverter library first the merged
library lost both classes. Earlier builds had read a merged library that another order had left in the temp
folder, whose cache ignores the order. Both levels now list the simple gates first and turn the cache off.
The tile's netlist came out byte for byte the same (27,812 cells), and so did its routed database.

Keep-out and clock branches
---------------------------

- The floorplan now puts routing obstructions on M1 to M9 over the keep-out. The grid generator cut every
  strap there: the placed database holds no supply shape in the keep-out, and the bump table kept its 576
  VDD and 528 VSS points.
- Registers more than 30 um from their clock driver are grouped within 20 um and buffered (the stage clock
  gate's leaves drove 22 clock pins up to 69.8 ps at TT in run top-grid). The tree stage buffered 14
  branches with 77 registers. Clock-pin slew after routing was not measured in this build.

Tree and global route
---------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Note
   * - clock tree
     - -12.3
     - 0.0
     - placement wires, only ``scan_in[7]`` into tile 14, which the scan-input exceptions drop; 4,183 hold
       buffers by the log
   * - global route, first estimate
     - -562.3
     - -21.7
     - 34 minutes and 21 extra iterations to clear overflow (13 minutes in top-grid), 1,643,341 um of wire
       (1,484,490)
   * - after the first repair round
     - +2.3
     - not read
     - 725 buffers for slew, 813 hold buffers by the log
   * - after the full reroute
     - -350.4
     - -183.8
     - TNS -50.7 ns at FF; hold repair ran 40 minutes in its first pass and was stopped

The worst setup path of the first estimate is a K/V B1 to B2 net in the logic band, whose last buffer
shows 1,133 ps of wire delay. The worst hold paths after the reroute all end at tile 1::

    Startpoint: g_lane[0].u_tile
    Endpoint: g_lane[1].u_tile
     241.4  241.4   clock network delay (propagated)     tile 0
     535.9  535.9   clock network delay (propagated)     tile 1
       -183.8   slack (VIOLATED)

The Q2 stations add 1,125 flops and their nets to logic bands that are 12 um high, and the first global route
took more than twice as long to clear overflow. This congestion bears on the tiles' clock nets below.

The tiles' clock nets
---------------------

Flat timing of run top-grid put every in-tile hold miss in tile 1 (-10.3 ps at FF, 481 endpoints) and 2
(-2.3 ps), and the top-to-tile misses into tile 1 (-9.5 ps). The causes, measured term by term on
``key[127]`` to ``query_next[126]/SI`` against the tile's own sign-off (+12.6 ps):

- The top drove tile 1's clock pin through 48.6 fF and about 7.4 kOhm of wire from a delay buffer 106 um
  away. At FF the pin saw 555 to 563 ps of slew and 177 ps of wire delay. The net feeds both of the tile's
  tree roots, so the last common pin lies in the top, and the 5% derate on that wire (19.95 ps) is never
  credited back. The slew itself costs another 2.87 ps.
- Into the tile, the view reads hold 33.1 ps better than flat (``kv_key[137]`` to ``key[9]``), of which 32.8
  ps is the tile's insertion at 555 ps of clock slew (141.1 ps) against 0 ps (108.3 ps).
- Lanes whose clock pin stands 20 to 42 um from its driver (4 to 10 and 14) read in-tile hold within 1.2 ps
  of the tile's sign-off, and their view-minus-flat difference into the tile is at most 11.3 ps.

The ten worst flat hold paths at FF beside the sign-off figures of the same endpoints (``make
check-flat-compare`` on run top-grid's netlists)::

    check   flat ps  view ps  diff ps  kind        flat endpoint
    hold      -10.3     12.6    -22.9  in tile     g_lane[1].u_tile/query_next[126]$_DFF_P_/SI
    hold       -9.7     13.2    -22.9  in tile     g_lane[1].u_tile/query_next[72]$_DFF_P_/D
    hold       -9.5     23.6    -33.1  into tile   g_lane[1].u_tile/key[9]$_DFF_P_/D
    hold       -9.2     13.5    -22.7  in tile     g_lane[1].u_tile/query_scale[0]$_DFF_P_/SI
    hold       -9.2     13.7    -22.9  in tile     g_lane[1].u_tile/query_next[71]$_DFF_P_/D
    hold       -9.1     13.8    -22.9  in tile     g_lane[1].u_tile/u_result.hold_acc[98]$_DFF_P_/SI
    hold       -9.0     13.9    -22.9  in tile     g_lane[1].u_tile/scale_next[6]$_DFF_P_/SI
    hold       -8.9     14.0    -22.9  in tile     g_lane[1].u_tile/u_result.hold_acc[348]$_DFF_P_/SI
    hold       -8.8     14.0    -22.8  in tile     g_lane[1].u_tile/query_next[28]$_DFF_P_/SI
    hold       -8.6     14.3    -22.9  in tile     g_lane[1].u_tile/u_result.hold_acc[92]$_DFF_P_/SI

In this build the tree builder again put the sixteen tiles and the clock gates on a macro tree of 23 sinks
with two leaf buffers and 436 um of average sink wire. Repair of the clock nets and the latency balancing
left the outer tiles' pins 84 to 165 um from their drivers (tile 0 165.3 um, tile 12 154.7 um, tile 1 88.4
um). Global routing took tile 1's net from the middle of the SRAM band west along the logic band in steps on
M2, M3 and M6, up a column channel on M7 and back east along the row channel, some 300 um in all. After the
full reroute the estimate clocked tile 1 at 535.9 ps at FF, against 241.4 ps for tile 0 and about 343 ps for
the stations that drive it.

Trials on this build's placed top, judged at the tree and at the first global route:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - A
     - one tile per macro cluster, 20 um
     - the tree builder stopped with signal 11
   * - B
     - ``-distance_between_buffers 40``
     - same tile nets as the build
   * - C
     - a clock buffer 4.5 um outside each far tile's pin, and one in the logic band under the inner tile for
       each outer tile (17 buffers)
     - every tile pin within 5 um of its driver; setup -6.9 ps and hold 0 at the tree; first global-route
       estimate hold -58.5 ps at FF, tile 15 clocked at 411 ps against 340 ps for its stations
   * - D
     - C, with clock routing on M5 to M7 only
     - global routing ended with 414 overflow, 409 of it on M6 (GRT-0116)
   * - E
     - ``-obstruction_aware -balance_levels``
     - same tile nets as the build
   * - F
     - without ``-repair_clock_nets``
     - hold repair after the tree stopped at the buffer limit (RSZ-0060, 10,533 buffers)

Two more trials took the tiles off the macro tree and fed each from a register tree net, through a buffer
4 um outside its pin and a second one halfway where the net's driver stood more than 50 um away, and removed
the 20 buffers left driving nothing. The net was chosen by its arrival against the target, which is the
arrival at the tile's stations less the tile's insertion (169.3 ps at SS, the mean of its view's clock tree
arcs). Arrivals at SS on placement wires:

.. list-table::
   :header-rows: 1

   * - Trial
     - Choice of net
     - Tile pins (ps)
     - Targets (ps)
   * - J
     - arrival nearest the target less 20 ps, one ps weighed as one um
     - 512 to 596
     - 415 to 445
   * - K
     - arrival plus an estimate of the feed's delay (30 ps, 35 more for a second buffer, 0.35 ps/um)
     - 489 to 559
     - 435 to 465

In K the feeds came from nets at 286 to 381 ps, and the wires of 100 to 190 um from those nets to the far
tiles added about 200 ps. Setup and hold both read 0 after the tree stage's repair. Global routing with 20% of
the nets routed as critical (trial H, on the build's tree) read hold -74.1 ps at FF on its first estimate,
against -21.7 ps for the build. Global routing that weighs each layer's resistance (trial G,
``-resistance_aware``, on the build's tree) read setup -124.1 ps at SS (the normalizer's select, a known
long path) and hold -7.3 ps at FF (top registers of the sequencer), with no tile among the worst hold paths,
no overflow, and 1,573,000 um of wire against 1,643,341, in 46 minutes against 34. The flow's global route
now uses it.

The build that followed, from the same RTL with the resistance-aware global route and the top's hold margin
of 12 ps, went through global routing:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Note
   * - clock tree
     - -12.3
     - 0.0
     - only ``scan_in[7]`` into tile 14; 4,825 hold buffers by the log
   * - global route, first estimate
     - -148.0
     - -9.0
     - 45.6 minutes, no overflow
   * - after the first repair round
     - +9.0
     - +12.0
     - 230 hold buffers and 14 slew buffers by the log
   * - after the full reroute
     - -46.9
     - 0.0
     - 43.1 minutes, no overflow; the worst path is a K/V B1 to B2 net (``kb1_key_q[125]`` to
       ``kv_key[509]``), the next -3.8 ps
   * - global route, end of stage
     - 0.0
     - 0.0
     - after the second repair round; 110 minutes for the stage

Against this build's -350.4 ps and -183.8 ps at the same point, the tiles' clock nets no longer set hold, and
the stage ended with setup and hold met at SS and FF on global-route wires. Its detailed route, ECO and
sign-off are recorded in runs/top-resist.rst.

None of these was carried into the flow. The next step is a tile clock distribution built on purpose: each
tile fed from a buffer beside its pin, the feeds reached through the channels with repeaters no more than
about 40 um apart, and their latency set to the register tree's arrival less the tile's insertion, so that
no tile's clock depends on how a congested global route detours.

ECO routing
-----------

The ECO of run top-grid routes the whole top again, and its reroute gave back 28 ps that its repair had won.
On run top-grid's routed database, in a scratch folder at four threads, a round that took up only the wires of the 1,676 changed nets
and of the cells beside the 855 new, moved or resized ones (3,452 nets) was tried twice:

- With the fill placed again, the detailed route's first pass read 500,205 violations at a fifth of the die
  after 17 minutes. The decaps carry M1 shapes, and a new fill put them under routed wires.
- With the old fill kept wherever no changed cell stands (173,687 of 174,612 fill cells, the 844 gaps filled
  with 4,083 plain filler cells), the first pass read 387,518 violations at a tenth of the die.
- The same router on the untouched routed database read 29 violations at a tenth of the die, and the full
  route of the ECO in run top-grid read 3,422.

The cause of the violations was not found, so the ECO keeps the full reroute as its fallback, with these
figures in the script. The ECO now repairs hold to the flow's margin (10 ps in this build, 12 ps since, as
the specification derives it under Hold margins), since the 30 ps of run top-grid had added 11,713 of the
top's 18,366 hold buffers and served no sign-off check.

Cells
-----

``scripts/cell_classes.tcl`` on run top-grid's final databases (``make report-cells``):

.. list-table::
   :header-rows: 1

   * - Class
     - Tile
     - Top
     - 16 x tile + top
   * - logic, with synthesis inverters and clock gates
     - 27,089
     - 26,046
     - 459,470
   * - hold buffers
     - 2,766
     - 18,366
     - 62,622
   * - repair buffers
     - 203
     - 6,631
     - 9,879
   * - port buffers
     - 541
     - 295
     - 8,951
   * - clock tree buffers and inverters
     - 677
     - 703
     - 11,535
   * - standard cells
     - 31,276
     - 52,041
     - 552,457
   * - tap cells
     - 899
     - 16,804
     - 31,188

At the top, 8,114 hold buffers stand in front of scan inputs and 990 in front of SRAM inputs, and the longest
chain holds 16. The log line of hold repair (RSZ-0032) understated what went in by 7 to 65 times in the
global-route and ECO stages, so the counts above come from the databases. The 30 ps margin of the ECO
accounts for 11,713 of the hold buffers. The hold cells HB1xp67 to HB4xp67 are barred by the ``*xp*``
don't-use pattern, so hold repair can use only BUFx2, which gives about 12 ps at FF against 31 to 34 ps for
HB4xp67; freeing them was not tried.

Other runs
----------

- The tile's whole sign-off run was made again on the same database with the limits that gained the die
  area goal: SIGNOFF PASS, 27 checks, die 6,897.6 um2 against 6,898, setup +55.8 ps, hold +10.3 ps.
- ``make handoff`` was run on the databases of runs top-grid and tile-hold16 (run record handoff-readback).
- ``.ci/run`` passed on a clean clone of commit 58d64de in 31.7 minutes at four threads.

Not done
--------

Detailed route, ECO, final database, sign-off, flat timing and the own checks of this build; clock-pin slew
after routing.
