top-remap: the top's mapping fault, the tile abstract's M6, the GDS merge and the gather's row modules
=====================================================================================================

This build takes the top from synthesis again. Four faults of run top-route were found and fixed before it:
one in synthesis, one in the tile's abstract, one in the GDS merge and one in the structure of the result
gather.

Synthesis dropped an inversion behind every flop
------------------------------------------------

In run top-route every bench test failed on the synthesized top from the first edge of reset
(``fab_wr_ready`` high while ``core_rst_n`` was low). The netlist shows why::

    OA211x2_ASAP7_75t_L _26471_ (.A1(_11797_), .A2(_11793_), .B(core_rst_q), .C(core_rst_n), .Y(_00708_));
    DFFHQNx1_ASAP7_75t_L \fab_wr_ready$_DFF_P_ (.CLK(core_clk), .D(_00708_), .QN(fab_wr_ready));

DFFHQNx1 stores its input and drives the inverse, so the port is high in reset. dfflibmap had mapped the flop
as ``.D(D), .QN(~Q)``, and the inverter on its output was lost in ABC, whose log read ``genlib library reader
cannot detect the invertor gate``. The top's script gave ABC the flop library along with the logic
libraries (the tile's script gives the logic libraries only), and with it ABC found no inverter or buffer at
all. With the logic libraries only, ABC maps 6,824 inverters and 1,713 buffers, the sizing commands that
had been left out run again, and the gate-level bench on the synthesized top passes 12 of 12 tests.

The netlists of run top-route were therefore wrong, and all of its timing figures describe another
function. With the correct netlist, placement took 3 minutes instead of 21 and met setup.

The tile's abstract on M6
-------------------------

The tile's abstract blocked M1 to M6 over its whole outline, while the tile itself uses M6 only for its
supply straps and 410 um of signal wire. ``flow/attn_tile/views.tcl`` now writes the abstract twice, with
and without ``-bloat_occupied_layers``, and replaces the M6 obstruction of the first with the 167 drawn M6
rectangles of the second. M1 to M5 stay blocked whole. The Liberty views and the tile database are
unchanged.

Tiles off their sites in the GDS
--------------------------------

``flow/lib/stream.py`` read the DEF with the technology and cell LEFs only, so KLayout did not know the size
of ``attn_tile`` or of the SRAMs, and placed every flipped copy at its DEF origin without the offset of its
height or width. Tile 12 (FS at 5.184, 4.860 um) was drawn from y = 4.86 um down to -66.42 um. The script
now also reads the macros' LEFs; in a trial merge of the top-route DEF, the tile copies then cover their DEF
boxes (tile 12 from 4.86 to 76.14 um), and the FN SRAMs move by their 16.72 um width. The GDS is written
without a timestamp, so that a rerun of the merge gives the same file; the tile's whole sign-off run was
made again on its new GDS and ends in SIGNOFF PASS with unchanged figures.

The result gather as one chain
------------------------------

With the correct netlist, global routing ended with no overflow after 26 extra iterations (34 minutes), and
setup read -798.4 ps at SS (TNS -38.5 ns) on the result gather::

    u_normalizer.select_q[1]$_DFF_P_/QN   713.4
    _32922_/Y (AO22x1)                   1135.0
    _32932_/Y (AO221x1)                  2063.8
    u_normalizer.sel_acc_q[41]$_DFF_P_/D 2280.5   slack -798.4

ABC had merged the lanes' AND gates into the OR and built it as a chain of AO221 cells, two lanes to a
cell, in lane order. The placer put each cell beside its two tiles, so the chain ran through the channels of
all four tile rows: (160, 349), (265, 349), (253, 268), (252, 162), (247, 80) um, and then to
``sel_acc_q``. Each tile row's merge is now a module of its own, ``attn_result_gather``, which synthesis
reads separately and keeps as a hierarchy level, and the normalizer ORs the four rows. After placement the
row modules' cells lie in the channel at the pin edge of their row (median y 351, 268, 163 and 79 um), and
``sel_acc_q`` in the spine (median 276, 226 um). The bench passes 16 of 16 tests on the RTL, and the
gate-level bench 12 of 12 on the synthesized top.

Repair on global-route wires
----------------------------

With the row modules, global routing ended with no overflow after 9.8 minutes, and setup read -197.4 ps at
SS (TNS -4.4 ns), hold -109.9 ps at FF (TNS -2.4 ns). The worst setup path again starts at a select
register, ``u_normalizer.select_q[68]``, now only through one row module and the final OR4, but the SDFHx1
drove 33 fF with 437 ps of slew and an INVx1 behind it 28 loads: placement wires had hidden the length of
those nets. The worst hold paths are scan paths between registers whose clocks differ by up to 223 ps at FF
(``u_normalizer.tag_bank_q[2][0]`` at 334 ps, ``u_fabric_if.heads_done_q[13]`` at 557 ps).

The global-route stage now repairs again on its own wires. repair_design resized 1,105 cells and put 469
buffers on 683 nets (1,719 slew violations), after which only the scan ports missed setup (-31.0 ps, two
endpoints). Hold repair added 1,392 buffers, many at the SRAM data inputs. The incremental route of the
changed nets then stopped with ``GRT-0116 Global routing finished with congestion``, so the stage routes the
design again in full after the repair (10.8 minutes, no overflow). The stage took 43 minutes in all.

On the new wires: setup -74.0 ps at SS (TNS -284.3 ps), of which the scan input into tile 14 (-74.0 ps,
no setup check in sign-off's functional mode), ``q_row[67]`` into tile 3 (-39.9 ps) and the gather
(-23.8 ps); hold -76.1 ps at FF (TNS -1.0 ns), on the status registers between the fabric interface and the
ring and on scan paths. These are left to the ECO on the routed top.

Detailed route
--------------

Detailed routing on twelve threads took 44.6 minutes (46.7 for the stage): 20,694 violations after the
first pass, 3,596 after the second, and one left from the 11th optimization pass to the last. It is again a
metal spacing on M4 at ``g_buf[1].u_t_ram`` ``rdata[0]``, (149.168, 214.800) um. The two 256x32 SRAMs are
stacked with no gap (the lower one ends at y = 214.8 um, where the upper one starts), and the upper one's
lowest pin lies at that shared edge, beside the lower one's obstruction. Routing cannot clear it; the
floorplan must leave a gap between the two, which needs a new build from the floorplan.

On extracted wires, before the ECO: setup -55.3 ps at SS (TNS -175.6 ps), on ``q_row`` into tile 3 (a BUFx5
drives 88 fF and the tile pin sees 783 ps of slew) and on the gather (-39.7 ps from
``u_normalizer.select_q[68]``); hold -9.1 ps at FF (TNS -137.4 ps, the flow's margin being 10 ps); 1,079
slew violations.

ECO
---

The ECO resized 586 cells and put 74 buffers on 518 nets for slew, resized 10 for setup and inserted 804
hold buffers. With the untouched cells locked, legalization changed 2,594 nets (11,552 in run top-route),
and their incremental global route ended. Detailed routing then reported ``checkConnectivity break`` on
5,324 nets, from ``_00000_`` on, far more than were changed, and stopped with a segmentation fault after 22
minutes. The cause was not found. There was no time for another round in this build, so the final stage's
script was run on the detailed-route database in a scratch folder, and the whole sign-off run below is on
that database, not on the one that ``make`` builds.

Whole sign-off run without the ECO
----------------------------------

The final stage's script was run on the detail-routed database in a scratch folder and streamed with the
tile GDS. The first merge of that run still drew the four FS tiles of row 0 below the die: KLayout reads a
relative LEF path from the DEF's folder and skips a file that it cannot find. ``flow/lib/stream.py`` now
makes the macros' LEF paths absolute and fails on a missing one, and the whole sign-off run was made on the
merge that followed (``signoff run signoff/ustka_attn.toml -j 10 -D layout_db=... -D layout_gds=...``). It
is not recorded in ``runs/signoff.csv``, since its database is not the one that ``make`` builds.

- Passed: lock, size, placement, structure, design, equivalence, grid, parasitics, corners, bench (16 of
  16), exceptions, constrained, sdc, macros, coverage. gatesim (24 of 25 items), LVS (7 of 8), power (4 of
  5) and crossings (6 of 7) failed only on their stale pending rows, which are now removed.
- Slack: setup -55.3 ps at SS on ``q_row[67]`` into tile 3, 7 of 22,918 endpoints, TNS -154.4 ps; the
  ``scan_out[1]`` budget -21.9 ps; hold -9.1 ps at FF on 49 endpoints (TNS -137.4 ps), from
  ``done`` into ``u_fabric_if.heads_done_q[0]``.
- Electrical: 1,150 pins over the 320 ps slew limit at SS (worst 602 ps at ``_28327_/Y``) and 29 over the
  92.16 fF capacitance limit.
- Clocks: clock-pin slew 320.1 ps at TT at ``tile_rst_q[12]`` and two other pins, against 60 ps; port
  skew 157.9 ps at SS at ``u_ring.status_hold_q[19]``, the register before ``scan_out[1]``, against
  47.1 ps.
- IR: 4.03% on VDD (28.2 mV at 235.2, 268.7 um) and 3.80% on VSS (26.6 mV at tile 12), against the top's
  share of 2%.
- rtl: in the random runs, 1,018 of 6,618 registers' next states and the ``ce_in`` of four SRAMs differ
  from the RTL, and 1,125 RTL registers and 1,039 netlist registers have no partner. The bench passes on
  both netlists, so the pairing of registers is the first suspect; it was not examined.
- Routing: the one M4 spacing violation at the abutting 256x32 SRAMs.
- DRC (32 minutes, on 388 of the die's 1,936 windows): no marker outside the 15 rules that stock blocks
  break too; the front-end markers of run top-route are gone with the tiles on their sites. Its pending row
  is removed.
- levels: the tile's whole run was older than the normalizer's change to the row gather, a file of the
  design's list, so the tile's whole run was made again afterwards.
- Figures: 40,459 placed cells in the top, 5,785.5 um2 of standard cells, 459,483 logic cells at both
  levels, 1.383 m of wire, 383.0 mW on the workload (an estimate, since the SRAMs have a typical view only).

Own checks on the same database
-------------------------------

- Scan shift (``make check-scan-top``): nine chains, 7,867 or 7,868 flops in chains 0 to 7 through the
  tiles and 88 in chain 8; 2,304 scan output bits compared over 8,124 cycles, SCAN SHIFT PASS.
- Flat timing (``make check-flat-timing`` with the scratch netlist and SPEF, 540,885 cells): func setup
  -114.4 ps at SS and hold -19.5 ps at FF on core_clk, that is 59.1 ps and 10.4 ps worse than sign-off's
  figures from the tile's views. In shift mode ring_clk hold reads -5.1 ps at SS, and the path_delay group
  reads about -4.3 ns from ``scan_en``, which the shift SDC holds at 1 by case analysis; the script's
  reading of that mode is suspect and was not diagnosed.

Mutants
-------

The top's mutant check passes its bar, with one survivor: ``u_sequencer.late_q`` stuck at 0 in the
condition ``frame_end & !late_q & !late_start`` (``rtl/attn_sequencer.sv``, line 173), which loads the
frame registers at a frame end while ``late_q`` is set. No test yet tells the two apart; a late-start case
that changes the gather's buffer or pass between the late frame end and the next one is the likely missing case, not confirmed.
It was not written in this run, and the survivor stands as a known miss.
