build-4: the fourth clean make signoff
======================================

``make signoff`` in a fresh clone, with ``build/`` a link to an empty folder, at the thread counts of the
earlier builds (tile stages at eight threads, the top's at six, its routing at twelve). It is the first build
whose tile views give each data input a max_transition of 320 ps (doc/plan.rst, Slew at the tile pins), so
that the top's repairs and sign-off hold the tile pins to a slew.

The first attempt, from commit e0cfeeb on 27 December, reached the top's global route before its working
session ended, and its build folder was not kept. The second attempt started on 28 December at 00:30 UTC
from commit c19ad2f, whose RTL, constraints, flow and design files are those of e0cfeeb (only the testbench,
the documents, the own checks and the sign-off configuration's pending row and crossing reasons differ).

Tile
----

Stages from RTL in 23 minutes (route 898 s), then its whole sign-off run: SIGNOFF PASS, 27 checks. The
formal proofs of the surviving mutants ran beside it and all closed; each bad input failed as it should.

Top
---

Every figure of the top below matches the first attempt, so the flow repeats at these thread counts.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - placement
     - 297 s
     - first repair_design: 1,592 slew violations, 4,215 buffers in 1,593 nets (build-3: 1,323 and 3,549);
       second: 886 and 1,884 (build-3: 533 and 1,164). The extra are nets into tile pins, which the views
       now limit.
   * - clock tree
     - 128 s
     - setup -33.9 ps at SS (tns -851.4 ps), hold met after 4,711 hold buffers at 2,414 endpoints (build-3:
       -12.3 ps)
   * - global route, first estimate
     -
     - setup -144.2 ps at SS (tns -4,376.9 ps), hold met
   * - global route, first repair round
     -
     - 781 slew violations, 54 resized, 1,371 buffers in 781 nets; setup repair; hold repair at 498
       endpoints, 7 hold buffers; slew repair, 72 violations, 123 buffers
   * - global route, full route again
     -
     - setup -589.7 ps at SS (tns -1,904.6 ps) and -363.9 ps at FF, hold met. Six core_clk paths from
       ``u_broadcast.vb1_value_q`` into ``kv_value`` registers carry most of it, with 0.8 to 1.2 ns on one
       repeater's output wire of 16 to 20 fF (``place17399/Y``, 1,228.9 ps); the seventh worst path is at
       -3.0 ps. The estimate before this route warned of 30 pins without a route (EST-0350), all on clock
       buffers. The cause of the long wires was not examined in this run.
   * - global route, second round and end
     - 210.3 min in all (build-3: 120.6)
     - 252 slew and 2 capacitance violations, 4 resized, 418 buffers; hold repair at 44 endpoints. At the
       end setup and hold are met at SS and FF, and 70 pins are over the slew limit on global-route wires
       (build-3: 38)

Of the 70 slew pins at the end of global route, 38 are tile input pins (13 ``kv_key``, 12 ``kv_value``, 11
``q_row``, 1 ``q_scale``, 1 ``kv_group_last``; most on lanes 1, 2, 12 and 13), read from the stage's
electrical report. Flat timing into the tiles at this stage was not measured. The global route took 90
minutes longer than build-3's; the CI run and a gate-level simulation ran beside it for about 50 of its
minutes, so the two times do not compare directly.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - route
     - 7,209 s (build-3: 93.8 min)
     - violations per pass 36,741, 13,348, 11,467, 2,271, 807, 441, 297, 191, 117, 57, 4, 4, 1, then 1 to the
       end; 1 left: M4 spacing between a top net and tile ``g_lane[4]``'s obstruction at (100.872, 278.640),
       the tile-edge strip kind; wire 1,530,995 um, 679,677 vias
   * - ECO
     - 235 s
     - on the route's extracted wires: setup met at SS and FF, hold -3.7 ps at FF (tns -5.8 ps), 859 pins over
       the slew limit. SLVT swap of 750 drivers (434 left), repair_design 95 buffers in 410 nets, 474
       resizes (30 left), 24 hold buffers (hold +2.048 ps), 57 more resizes: 14 pins over the slew limit.
       434 cells legalized (largest move 35.7 um); 881 nets changed or moved and the wires of 156 nets near
       80 strip bands taken up; SLVT 2.0% (898 of 45,761 cells)
   * - ECO route
     - ended unfinished
     - 1,838 signal nets without wires. Sessions 1 to 3 (340 s, 628 s, about 30 min) each stopped on the
       router's DRT-1231 (a pin without access point) at a scan flop's ``SE`` or ``SI`` pin, and the stage
       started a new session each time. Session 4 reached its tenth pass (violations 31,752, 4,355, 3,077,
       ..., 332, 272, 82) after 87 minutes

The build machine was replaced during the fourth ECO route session, and the build folder went with it. No
stage after the ECO has a result, and no later figure of this build exists. The figures above were read from
the stage logs while the build ran; those logs are not kept.
