Ustka-ATTN integration notes
============================

``ustka_attn`` is the window attention unit of the lidar segmentation NPU, hardened as one partition:
sixteen ``attn_tile`` tiles in four rows about an SRAM spine, with the fabric port, sequencer, broadcast,
normalizer, control ring and ten SRAM macros in the top. The NPU places two copies. The function, ports
and registers are in the Ustka-ATTN specification and the Ustka-ATTN interface. Figures measured on a
build name their run, and the sign-off table at the end holds the timing, drop, power and clock arrival
figures of the current runs.

Outline and pins
----------------

The outline is 433.296 x 432.000 um with its origin at the lower left corner, fixed at RTL freeze. The
core area is inset by 1.08 um on every side. Everything below is for the copy placed R0, as we built and
checked it.

Signal pins sit on two edges, with nothing on the east and south edges. Each is a 0.024 x 0.480 um shape on
the die boundary. We read the pins below from the final database of run top-grid. They follow from the
floorplan script, so they stay as long as the tile outline and the floorplan settings do.

.. list-table:: Pins by edge and layer
   :header-rows: 1
   :widths: 14 10 12 64

   * - Edge
     - Layer
     - Pins
     - Ports
   * - West
     - M4
     - 293
     - Fabric write and drain ports, ``done``, ``core_clk``, ``core_rst_n``, ``scan_en``, core scan chains
       0 to 7
   * - North
     - M5
     - 9
     - Control ring, ``ring_clk``, ``ring_rst_n``, scan chain 8
   * - East, south
     -
     - 0
     -
   * - Over the outline
     - M9
     - 72 VDD, 72 VSS
     - Supply straps (see Power)

On the west edge the pins stand every 0.336 um (seven M4 tracks), level with the spine, the write port to
the south and the drain port to the north. Bits run from bit 0 in the south. Centres are:

.. list-table:: West edge, south to north
   :header-rows: 1
   :widths: 50 10 20 20

   * - Ports
     - Pins
     - First y (um)
     - Last y (um)
   * - ``fab_wr_valid``, ``fab_wr_ready``
     - 2
     - 160.476
     - 160.812
   * - ``fab_wr_addr[0]`` to ``[11]``
     - 12
     - 161.148
     - 164.844
   * - ``fab_wr_data[0]`` to ``[127]``
     - 128
     - 165.180
     - 207.852
   * - ``core_rst_n``
     - 1
     - 208.188
     -
   * - ``scan_in[0]`` to ``[7]``
     - 8
     - 208.524
     - 210.876
   * - ``scan_en``
     - 1
     - 211.212
     -
   * - ``core_clk``
     - 1
     - 211.548
     -
   * - ``scan_out[0]`` to ``[7]``
     - 8
     - 211.884
     - 214.236
   * - ``fab_rd_ready``, ``fab_rd_valid``, ``fab_rd_last``, ``done``
     - 4
     - 214.572
     - 215.580
   * - ``fab_rd_data[0]`` to ``[127]``
     - 128
     - 215.916
     - 258.588

The north pins stand every 0.816 um in the channel between tile columns 1 and 2. From west to east, with
their x centres:

.. list-table:: North edge, west to east
   :header-rows: 1

   * - Port
     - x (um)
   * - ``ring_rst_n``
     - 212.796
   * - ``ring_in``
     - 213.612
   * - ``ring_shift``
     - 214.428
   * - ``ring_capture``
     - 215.244
   * - ``ring_clk``
     - 216.060
   * - ``ring_update``
     - 216.876
   * - ``ring_out``
     - 217.692
   * - ``scan_in[8]``
     - 218.508
   * - ``scan_out[8]``
     - 219.324

Clocks
------

The partition has two clock pins and builds its own tree from each, with clock gates inside. It generates
no clock and sends none out.

.. list-table::
   :header-rows: 1
   :widths: 14 28 30 28

   * - Clock
     - func
     - shift
     - Source
   * - ``core_clk``
     - 0.941 ns (1.0625 GHz)
     - 10 ns (100 MHz)
     - In func the NPU's core clock, which also clocks the DMA fabric's registers at the write and drain
       ports. In shift the tester
   * - ``ring_clk``
     - 5.0 ns (200 MHz), asynchronous to ``core_clk``
     - 10 ns (100 MHz), still asynchronous
     - In func the clock of the NPU's control ring. In shift the tester

Every port but ``scan_en`` belongs to one clock, and ``scan_en`` is constant in each mode, so no path
crosses between the clocks at the boundary. Inside, only the configuration and status words cross, through
toggle handshakes (the Ustka-ATTN specification, Crossings). The SDC sets 28 ps of setup and 8 ps of hold
uncertainty on every clock, and derates every delay by 5% each way.

The port budgets below count from the mean arrival of each clock at the partition's own port registers,
not from the clock pin. The NPU therefore balances its tree so that its registers at these ports are
clocked at that arrival. The sign-off table gives the mean arrival at each corner. The two copies may share
both clocks.

Port budgets
------------

Each figure is the external delay on the NPU's side of the port: for an input, the arrival after the clock
edge, and for an output, the time needed before the next edge. The minimum is 0 ps on every port. Every
input is driven by a ``BUFx2_ASAP7_75t_L`` and every output drives 4 fF.

.. list-table:: Maximum external delay (ps)
   :header-rows: 1
   :widths: 48 14 19 19

   * - Ports
     - Clock
     - func
     - shift
   * - ``fab_wr_valid``, ``fab_wr_addr``, ``fab_wr_data``, ``fab_rd_ready`` (in), ``fab_wr_ready``,
       ``fab_rd_valid``, ``fab_rd_data``, ``fab_rd_last`` (out)
     - ``core_clk``
     - 470
     - 3,000
   * - ``done`` (out)
     - ``core_clk``
     - 420
     - 3,000
   * - ``core_rst_n`` (in)
     - ``core_clk``
     - 470
     - 3,000
   * - ``scan_in[0]`` to ``[7]`` (in), ``scan_out[0]`` to ``[7]`` (out)
     - ``core_clk``
     - 470
     - 3,000
   * - ``scan_en`` (in)
     - ``core_clk``
     - held at 0
     - held at 1
   * - ``ring_in``, ``ring_shift``, ``ring_capture``, ``ring_update``, ``ring_rst_n`` (in), ``ring_out``
       (out)
     - ``ring_clk``
     - 2,000
     - 3,000
   * - ``scan_in[8]`` (in), ``scan_out[8]`` (out)
     - ``ring_clk``
     - 2,000
     - 3,000

The fabric, ``done`` and ring figures in func are the targets of the Ustka-ATTN partition hand-off
(Targets). The func figures of the scan ports and ``core_rst_n``, and every shift figure, are our own, since
the targets give none. In func the setup check from ``scan_in[0]`` to ``[7]`` into the tiles is false,
because ``scan_en`` is held at 0 (see Scan). Its hold check stays.

Resets
------

Both resets are active low and synchronous to their own clock, and each is timed as an input of that
clock (see Port budgets). The NPU's reset controller must therefore assert and release each reset on its
own clock, and that clock must run while the reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum low time
   * - ``core_rst_n``
     - ``core_clk``
     - 24 cycles, with ``ring_clk`` running
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 cycles

The partition needs no order between them. Each may be asserted alone, at any time. At power-up both must
be applied, and a reset of both at once returns the copy to its power-up state. What a reset of one domain
does to the other is in the Ustka-ATTN specification (Clocks, modes and resets), and what it does to
transfers in flight is in the Ustka-ATTN interface (Where requests meet). Two consequences matter for the
NPU:

- After a core reset the host must send a table again before the first head of each buffer. The SRAMs
  are not cleared, beats in flight at the reset may be lost or written in part, and nothing marks a table
  as complete.
- After a core reset alone the core uses the default configuration until the ring's next word arrives,
  within one round trip of the crossing. Settings written before the reset are not lost, because the ring
  keeps them and sends them again.

Control ring with two copies
----------------------------

The two copies can share one ring, with the first copy's ``ring_out`` wired to the second copy's
``ring_in`` and the same commands to both. The register on ``ring_in`` and the one on ``ring_out`` load on
every ``ring_clk`` edge, not only on a shift, so the two registers between the copies add places to the
chain only when shifts come close together. Through one access the chain is:

.. list-table::
   :header-rows: 1

   * - Spacing of shifts
     - Places from the first copy's ``cfg[0]`` to the second copy's ``st[31]``
   * - Every cycle
     - 98
   * - Every second cycle
     - 97
   * - Three or more cycles apart
     - 96

A change of spacing inside one access repeats or drops the bits in transit between the copies, so the ring
master keeps the spacing constant through an access. We derived this from the port timing of one copy in
the Ustka-ATTN interface (Control ring) and confirmed it with a scratch simulation of two ``attn_ring``
stations in series. The testbench drives one copy only.

Scan
----

The flow inserts full scan with muxed scan flops and stitches nine chains per copy. Chains follow the clock
domains, and no chain ends on a synchronizer's first stage. The scan flop has only an inverted output, so
every stage inverts, and a chain with an odd number of flops returns its input inverted.

.. list-table:: Chains of run top-grid (``make check-scan-top``)
   :header-rows: 1
   :widths: 10 14 20 14 14 28

   * - Chain
     - Clock
     - Pins
     - Flops
     - Inversions
     - Made of
   * - 0 to 7
     - ``core_clk``
     - ``scan_in[c]``, ``scan_out[c]``, west edge
     - 7,867 each
     - 7,867
     - Both chains of tile 2c, then of tile 2c + 1 (1,731 and 1,732 flops in each tile), then 941 top
       flops
   * - 8
     - ``ring_clk``
     - ``scan_in[8]``, ``scan_out[8]``, north edge
     - 88
     - 88
     - The ring flops

The check writes the same list, with each chain's ports, length and inversions, to
``build/checks/ustka_attn.chains``. The chain lengths follow the netlist, so a rebuild after an RTL change
can move them.

The rules for ``scan_en`` are:

- In functional operation ``scan_en`` is held at 0 throughout. Chain c enters tile 2c straight from
  ``scan_in[c]``, and the setup check of that path is false only because no scan flop takes its scan input
  then. The scan inputs may toggle freely while ``scan_en`` is 0.
- In shift ``scan_en`` is 1 and both clock pins run at the shift rate from the tester. ``scan_en`` is also
  the test enable of every clock gate, so every gated register shifts.
- Sign-off holds ``scan_en`` constant in each mode and times no change of it, so the test controller
  changes it only while both clocks are stopped.

A full load of a core chain takes 78.7 us at the shift rate.

Power
-----

A copy has one supply domain, VDD and VSS, with no power switch and no retention. Its supply pins are its
M9 straps, 72 for each rail, 1.8 um wide and vertical over y from 1.071 to 430.929 um. VDD straps are centred
at x = 6.08 + 6.0 k um and VSS straps at x = 3.08 + 6.0 k um, for k = 0 to 71. M8 carries horizontal straps
of the same width and spacing, which the hand-off LEF gives as supply pins too. Below them M7, M6 and M5
straps bring the supply down to the M1 and M2 rails, to the tiles' M6 straps and to the SRAMs' M4 straps.
Their widths and pitches, and the reason for each, are in the Ustka-ATTN specification (Sizes and margins).

The static drop is shared out as the specification gives it. The limit of 3% per rail counts both levels,
1% inside a tile and 2% in the top, and counts every SRAM at 3 mW. The two shares use the whole limit, so
none of it is left for the NPU's grid above the M9 straps. The NPU must feed the straps at least as well as
the analysis assumed, or solve the drop again with its own supply:

- Each rail has a 16 um bump every 50 um in both directions, in the copy's own coordinates. VDD bumps are
  centred at (25 + 50 i, 25 + 50 j) um and VSS bumps at (50 + 50 i, 50 + 50 j) um, and only bumps that lie
  whole on the outline count, 72 for VDD and 64 for VSS.
- Each bump feeds every M9 strap of its rail that lies under it, at three points along the strap, as an
  ideal supply. ``make top-power-sources`` writes these points into the sign-off configuration from the
  grid.
- Sign-off solves the drop at TT on the power of the ``workload`` run, so its percentages are of the TT
  supply.

Keep-out
--------

The 30 x 30 um keep-out for the die's thermal and process monitor covers x from 403.296 to 433.296 um and
y from 0 to 30 um. The floorplan keeps cells and macros out of it with a hard placement blockage, and the
rows stop at its edge, so it holds no cell, tap or rail. Tile 15 ends 3.3 um west of it.

Since run top-query the floorplan also obstructs M1 to M9 over the keep-out, so the supply grid is cut at its
edge and no signal wire is routed there (runs/top-query). Since run top-resist the supply sources of the
top's sign-off leave out the bump that fell on it (``scripts/power_sources.tcl``). The hand-off LEF
leaves the keep-out out of its obstructions and obstructs only the shapes drawn there. Each copy carries
its own keep-out, and the NPU decides which copy's corner holds the monitor.

Routing layers
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 28 16 40

   * - Level
     - Signals
     - Clock
     - Supply
   * - ``attn_tile``
     - M1 to M6 (M2 to M6 routed)
     - M4 to M6
     - M1 and M2 rails, M5 straps, M6 straps as its pins
   * - ``ustka_attn``
     - M1 to M7 (M2 to M7 routed)
     - M4 to M7
     - M1 and M2 rails, M5, M6, M7, M8 and M9 straps

The tiles leave M7 free, and the top feeds the outer tile rows over the inner ones on M7. The tile's
abstract blocks M1 to M5 whole and M6 where it is drawn, and the SRAMs block M1 to M4. M8 and M9 carry no
signal of the partition, only the straps, which cover the whole outline and leave 1.2 um between
neighbours. So the partition leaves no signal layer free above it. The hand-off LEF gives M8 and M9 only as
supply pins, so the NPU's router sees the gaps between the straps as open. We have not checked wires of the
NPU there.

What rests on the SRAM model
----------------------------

The ten SRAMs are the kit's fakeram macros (``fakeram_256x128`` eight times, ``fakeram7_256x32`` twice).
They come as an abstract (16.72 x 84.0 um and 8.36 x 42.0 um, pins on M4, M1 to M4 blocked) and one Liberty
view at TT, which every corner uses. They have no layout. So these are estimates:

- SRAM timing at SS and FF. Every path into or out of an SRAM at those corners uses the typical view, with
  its delays derated by 10% each way and its setup checks by 10% more. The hold repair at the SRAM inputs
  rests on the same view.
- SRAM power. The sign-off power and the static drop count each SRAM at the specification's figure (see
  Power), not at a figure of a real macro.
- The SRAMs in the layout. The GDS holds each SRAM as an empty cell of its macro name, so DRC and LVS
  check nothing inside them.

In the NPU's layout a real macro with the same pins replaces each empty cell, and its own views replace
these estimates. A macro with another outline or pin side needs the spine of the floorplan laid out again
(the Ustka-ATTN specification, Floorplan).

Hand-off views
--------------

``make handoff`` writes the views of each level into ``build/handoff/<design>/`` from that level's routed
database, so they carry the open items of the runs in the sign-off table.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Contents
   * - GDS
     - The routed layout, with the tiles' layouts merged and the SRAMs as empty cells
   * - LEF
     - The abstract. For the top it holds the outline, the signal pins, the M8 and M9 straps as the VDD and
       VSS pins, and obstructions on M1 to M7 over the whole outline but the keep-out, where only the shapes
       drawn there are obstructed
   * - Liberty
     - Timing models of the func mode at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), from
       the routed layout and its parasitics, with the tiles on their own views and the SRAMs on their
       typical view
   * - Netlist
     - Gate-level Verilog of the routed level. The top's holds the tiles and SRAMs as instances, and the
       tile's netlist is in the tile's folder
   * - SPEF
     - One file per corner. The kit has one set of extraction rules, so each is the same extraction of the
       final layout
   * - SDC
     - One file per mode and corner (``<design>.<mode>.<corner>.sdc``), func (from ``ustka_attn.func.sdc``
       and ``ustka_attn.func.scan.sdc``) and shift (from ``ustka_attn.shift.sdc``). The port delays are
       resolved to numbers from the clock arrival at that corner, so each file reads without the sign-off
       command's procedures and gives the project SDC's slack at its own corner

The Liberty views were written with a 0 ps transition on every input, clocks included, and their setup and
hold values are single numbers. They hold for fast edges only. Written again at 50 ps on the data pins, the
setup values rose by 12 to 14 ps and the hold values fell by 10 to 15 ps at both levels, and 50 ps on the
clock port moved every tile arc by 13.6 ps (run record handoff-readback, Input slew of the Liberty
views). The NPU must therefore time a copy's boundary paths with margin for the slew that it drives,
or flat with the netlist and SPEF.

Sign-off state
--------------

A level is signed off when its whole run ends in SIGNOFF PASS. The design is signed off when one clean
rebuild gives SIGNOFF PASS at both levels and the project's own checks pass, as the Ustka-ATTN partition
hand-off (Hand-off) defines it. Until then the hand-off goes on from the best routed database, and every
open item stands in ``signoff/pending`` with its figure.

Release 1.0 is not signed off. Its top is run top-split, run top-resist's routed database taken through the
post-route round of commit caa84e5, the best routed top to reach sign-off (runs/top-split.rst): its whole run
ends in SIGNOFF OPEN, with static drop and slew open. Its grid predates the station-row M6 pair. The hand-off
views of release 1.0 come from that database and from run tile-hold16's, and were read back once
(runs/release-1.0.rst, Hand-off views). No clean ``make signoff`` has yet ended with a sign-off of the top: the
one at commit 7ae59f3 stopped in the top's ECO, and the one at commit 2d29a37 stopped in the top's global route
(runs/release-1.0.rst).

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Item
     - ``attn_tile``, run tile-hold16
     - ``ustka_attn``, run top-split
   * - Verdict
     - SIGNOFF PASS; ``--release`` SIGNOFF PASS
     - SIGNOFF OPEN, with 27 checks passed (ir and electrical open, both in ``signoff/pending``)
   * - Setup, worst at SS
     - +55.8 ps
     - +5.4 ps
   * - Hold, worst at FF
     - +10.3 ps
     - +0.8 ps
   * - Slew
     - passes
     - 9 pins over the limit at SS, worst 381.6 ps (3 at TT, 3 at FF)
   * - Clock pin slew at TT
     - passes
     - 59.0 ps, at most 60 ps
   * - Static drop (TT)
     - 0.54%
     - 2.03% VDD, 2.16% VSS
   * - Power on ``workload`` at TT
     - 17.0 mW
     - 384.9 mW with the tiles and SRAMs, an estimate (see the SRAM model)
   * - Mean arrival of ``core_clk`` at the port registers, SS, TT, FF
     -
     - 553.5, 416.4 and 338.9 ps
   * - Mean arrival of ``ring_clk`` at the port registers, SS, TT, FF
     -
     - 179.5, 129.2 and 100.8 ps
   * - Flat timing across both levels (``make check-flat-timing``)
     - on the netlists and parasitics of both runs
     - passes in both modes at SS, TT and FF (core_clk setup +5.4 ps at SS, hold +0.8 ps at FF)
   * - Own checks on the final databases (scan shift, floorplan, Vt mix, tile fanout, four-state reset,
       IR split)
     - pass
     - pass (``make checks-signoff``); the IR split passes on the sum, 0.54% + 2.16% = 2.70% of the 3%
