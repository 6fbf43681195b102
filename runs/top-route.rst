top-route: the top rebuilt with the decoded normalizer select, global routing and the clock nets
==============================================================================================

This build takes the top from synthesis again, with the normalizer's decoded lane select (20,140 cells
after synthesis) and the tile-hold16 views. Floorplan, power grid and placement scripts are those of run
top-cts. Three faults were found on the way to detailed routing, and each was fixed before the next run.

Global-route overflow at 0.15
-----------------------------

With 0.15 of every layer held back, global routing had not cleared its overflow after 30 extra iterations
(45 minutes), disabled the non-default rule of ``clknet_0_core_clk`` and started 30 more, and the run was
stopped. On the same clock-tree database, 0.10 cleared it after 16 extra iterations (15.7 minutes), at 20 to
29% usage on M2 to M6 and 6% on M7. The flow now holds back 0.10. Placement is repeatable at six threads:
the clock-tree database rebuilt from the floorplan was identical, byte for byte, to the first one.

Clock nets routed as signals
----------------------------

The global-route log read ``Found 0 clock nets``: the router takes clock nets from the clocks that the timer
knows, and the stage read the SDC only after routing (so that the port budgets count from the mean arrival
on estimated wires). The clock tree was therefore routed as signal nets, on any layer and without its
non-default rule. On those wires, at FF, the worst hold was -265.9 ps, into ``g_lane[6].u_tile``, whose clock
pin had 800 ps of slew and arrived at 593 ps against 357 ps at the launching register. The stage now defines
the SDC's clocks before it routes. The router then found 920 clock nets, and the worst hold at FF became
-112.2 ps.

The macro tree's clusters
-------------------------

The worst hold was still into tile 6, whose clock pin arrived 83 ps after the top's registers at FF. The
tree builder had clustered the macro tree's 23 sinks (16 tiles and 7 clock gates) four to a leaf over up to
193.5 um, and ``clkbuf_leaf_3_core_clk`` drove four tiles through 71 fF of load. The clock-tree stage now
allows at most two sinks within 40 um to a leaf, which gave 21 leaves. After the tree, on placement wires:
setup -35.7 ps at SS (the scan input into tile 2 only), hold met at the 10 ps margin, with 3,640 hold
buffers.

Setup on global-route wires
---------------------------

On global-route wires the worst setup was -492.4 ps at SS (TNS -15.1 ns), on the result gather from the
tiles' ``res_acc`` outputs to ``u_normalizer.sel_acc_q``. The same path read +9.2 ps on placement wires. Its
nets were much longer than their bounding boxes: ``net15312``, 84 um from corner to corner, carried 41.8 fF
on global-route wires against 15.0 fF estimated from placement, so the router took about 230 um for it. The
gather's buffers stand in the channels between tile rows, and a path from there to the spine crosses a tile
row, over which only M6 and M7 are free.

Detailed route
--------------

With the clusters and the clock nets fixed, global routing ended with no overflow after 15 extra iterations
(14.5 minutes, 20 to 29% usage on M2 to M6, 6% on M7). On its wires: setup -396.5 ps at SS (TNS -15.3 ns),
hold -92.1 ps at FF (TNS -9.5 ns), the worst hold into ``g_lane[1].u_tile`` with its clock pin 77 ps after
the launching register at FF. Detailed routing on twelve threads took 69 minutes: 24,826 violations after
the first pass, 216 after the fifth, and one left at the end, a metal spacing on M4 at the pin of
``g_buf[1].u_t_ram`` (``rdata[0]``). The route stage now keeps such a database for the ECO.

ECO
---

On the routed top, extracted: setup -542.6 ps at SS (TNS -13.6 ns), hold -98.9 ps at FF (TNS -10.7 ns),
1,617 slew violations. The worst setup path is again the result gather: ``u_normalizer.select_q[21]`` drives
14 loads through 51.8 fF, and the AND-OR gate ``_24427_`` (AO22x1) drives 67.4 fF with 665 ps of slew. The
repair resized 906 cells and put 344 buffers on 1,373 nets for slew, resized 296 cells for setup and left
-243.6 ps on 11 endpoints of the gather (RSZ-0062), and inserted 4,244 hold buffers. Legalizing them moved
cells by 0.5 um on average and 37.1 um at most, so 11,552 nets were to be routed again. The incremental global
route of those nets ran for 100 minutes on one thread without ending, and was stopped. Locking the cells
that the repair did not touch around legalization, so that only new and resized cells move, is the next
step.

The gather cannot be mended by sizing: from the tiles' ``res_acc`` pins to ``u_normalizer.sel_acc_q`` it
crosses up to half the die in one cycle, and the tile's abstract blocks M1 to M6 over its whole outline
(its own routing uses 410 um of M6), so a horizontal route can cross a tile row only in the 12 um channels.

Whole sign-off run before the ECO
---------------------------------

While the ECO's incremental global route ran (over 40 minutes on one thread, with 11,552 nets to route
again), the final stage's script was run on the detailed-route database in a scratch folder, streamed with
the tile GDS, and the whole sign-off run was made on it (``signoff run signoff/ustka_attn.toml -D
layout_db=... -D layout_gds=...``). It is not recorded in ``runs/signoff.csv``: its database is not the one
that ``make`` builds, which goes through the ECO. What it showed:

- Passed: lock, design, size, bench (16 of 16), coverage, constrained, exceptions, sdc, equivalence of the
  final netlist with the synthesized one, structure, placement, macros, grid, parasitics and corners. The
  pending rows of the last six were removed.
- Setup at SS -542.6 ps (237 endpoints), at TT -216.8 ps, at FF -34.3 ps, all on the result gather; hold at
  FF -98.9 ps (594 endpoints, into the tiles), at SS -31.3 ps (46 endpoints, scan shift paths in the
  sequencer's capture registers).
- Electrical: 2,693 pins over the 320 ps slew limit at SS and 109 over capacitance, on the K/V broadcast
  registers' outputs and the gather.
- Clocks: clock-pin slew 74.4 ps at TT on two of 7,617 pins, against 60.
- Routing: the one M4 spacing violation left by detailed routing.
- Crossings: the eight scan inputs into the tiles counted as asynchronous, since the functional SDC drops
  their setup check. They are now listed as static.
- LVS: the 16 tiles are not at their places in the streamed GDS, so no connection was traced. The tile GDS is
  merged by ``flow/lib/stream.py``; its placement of the mirrored and rotated copies is the first suspect,
  and was not examined.
- gatesim and rtl: every bench test fails on both the synthesized and the final netlist from the first edge
  of reset: ``fab_wr_ready`` and ``fab_rd_valid`` stay high while ``core_rst_n`` is low, and rows are
  drained with no head pending. In the random runs of the rtl check 133 of 133 outputs and 5,901 of 6,179
  registers differ. The final netlist is equivalent to the synthesized one, so the fault lies between the RTL
  and the synthesized top, or in how the top's netlist is simulated; it was not found. The tile's netlist
  passes both checks in its own run.
- Power and IR were not measured, since the workload fails on the netlist.
- DRC (31 minutes): the same 16 misplaced tiles, and front-end spacing markers in the top cell that stock
  blocks do not have (ACTIVE.S.2A 3,315, ACTIVE.S.2B 310, LIG.LISD.S.6 1,003, and others), the first near
  (250, 81) um. They were not read further.
- levels: the tile's own whole run (tile-hold16) predates the normalizer change, a file of the design's list,
  so it no longer stands for the tile. The tile's whole run was made again on the same tile build afterwards
  and ends in SIGNOFF PASS with the figures of tile-hold16 (setup +55.8 ps, hold +10.3 ps, 17.05 mW).
- Figures of the run: 20,114 synthesized cells in the top, standard-cell area 5,252.4 um2, wire length
  1.514 m, 46,128 timed endpoints.
