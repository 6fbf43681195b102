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

The route stage started at 04:44 UTC. This record was written while it ran, and nothing after the global
route is known here. How many of the 70 slew pins are tile inputs, and what flat timing reads into the tiles
at this stage, were not measured. The global route took 90 minutes longer than build-3's. The CI run and
a gate-level simulation ran beside it for about 50 of its minutes, so the two times do not compare
directly.
