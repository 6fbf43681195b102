# Ustka-ATTN

Ustka-ATTN is the window attention unit of the lidar segmentation NPU. It runs dense INT8 softmax
attention inside 64-point patches of a 256-point chunk, one 16-dimension head at a time, and returns INT8
rows in point order. It is built on ASAP7 at 1.0625 GHz as sixteen query-lane tiles (`attn_tile`,
hardened once and placed sixteen times) under a control top (`ustka_attn`) that holds the fabric port,
the sequencer, the K/V broadcast, the normalizer, the control ring and ten SRAM macros.

![ustka_attn, routed](runs/ustka_attn.png)

The routed top after its ECO (433.3 x 432.0 um, run top-grid), without the M8 and M9 supply straps: four
rows of four tiles, the SRAM spine between the inner rows, and the 30 x 30 um keep-out at the south-east
corner. The routed tile alone is in `runs/attn_tile.png`.

**Status: the tile is signed off, the top is not.** The tile's whole sign-off run ends in SIGNOFF PASS
(run tile-hold16, made again on the current RTL). The top is built by make from synthesis through its ECO to
GDS, and its whole sign-off run ends in SIGNOFF OPEN with 26 checks passed (run top-grid), among them the
bench on both netlists, equivalence, rtl, crossings, LVS, DRC, static IR drop (1.77%), mutants and coverage.
Three checks stay open: setup misses by 27.8 ps at SS on 47 endpoints of the query broadcast into tile 3,
435 pins exceed the slew limit at SS, and 22 clock pins behind the fabric's stage clock gate read up to
69.8 ps of slew at TT against 60. Flat timing misses setup by 156.3 ps at SS and hold by 10.3 ps at FF.
`signoff/pending` lists every open item with its figure.

**RTL freeze.** The RTL is frozen from the row-by-row result gather on (the last change, called for by the
top's global-route timing in run top-remap: -798.4 ps with the sixteen lanes merged as one chain, -197.4 ps
after the change). From here an RTL change needs a reason from a report, a review row or a failing test,
named in its commit. Two have followed: the gather rewritten with constant selects, which Icarus needs for
the four-state reset check, and the divider's one-bit stages as packed vectors, which the rtl check needs
to pair their registers by name (run top-grid).

## Targets

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Clock | core_clk 0.941 ns, ring_clk 5.0 ns | tile setup +55.8 ps (SS, extracted), hold +10.3 ps (FF), sign-off | tile-hold16 |
| | | top, after the ECO (sign-off): setup -27.8 ps at SS, hold +12.0 ps at FF; flat timing -156.3 ps and -10.3 ps | top-grid |
| Throughput | 256 cycles per patch-head | 256 | bench `workload` |
| Fixed latency | at most 30 cycles, read to accumulator | 23 cycles (RTL assertion); 1,163 cycles doorbell to first row at the ports | bench, all runs |
| Lanes | 12 or 16 | 16 | |
| Cells | about 467,000 placed | 16 x 31,276 (routed tile) + 52,041 (routed top) = 552,457, 18% over; 459,470 logic cells without taps and fill (sign-off) | tile-hold16, top-grid |
| Tile utilization | 58% | 58.7% at the floorplan, 64.5% routed (sign-off) | tile-hold16 |
| Channels between tiles | at most 12 um | 11.7 um in a row, 11.9 um between rows, 2.6 um in row 0 | floorplan check |
| Keep-out | 30 x 30 um at the south-east corner | clear, tile 15 ends 3.3 um west of it | floorplan check |
| SLVT share | at most 35% of cells | tile 0.4%, top 0.2%, whole design 0.40% (2,195 of 552,457) | `make check-vt-mix`, top-grid |
| Tile flop fanout | at most 32 sinks after cloning | worst 28 on the routed tile | `make check-tile-fanout` |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.54%, top 1.77% VDD and 1.64% VSS (sign-off); 2.31% over both levels | tile-hold16, top-grid |
| Port budgets | fab_* 470 ps, done 420 ps, ring_* 2.0 ns | in the SDC by `at_mean_arrival`; met at every corner and mode, port skew within its limit (sign-off) | top-grid |
| Power | | tile 17.0 mW on the workload (sign-off); top 382.6 mW with its 16 tiles and the SRAMs, estimate (sign-off) | tile-hold16, top-grid |

Figures that rest on the fakeram timing model are estimates, because it has one typical view for every
corner.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `attn_pkg.sv` holds sizes and formats |
| `tb/` | the top-level testbench, the four-state reset bench, and behavioural models for our own simulations |
| `model/` | the bit-exact Python model, its bound check, and the generator of `tests/cases/` |
| `tests/` | model tests (`tests/model`) and the bench's vectors (`tests/cases`, generated) |
| `constraints/` | SDC per level and mode (`func`, `shift`), in ps and fF |
| `flow/` | the Tcl flow: `flow/lib` shared procedures, `flow/attn_tile` and `flow/ustka_attn` per stage |
| `scripts/` | own checks (fanout, Vt mix, scan shift, four-state reset, IR split, floorplan) and the layout picture |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`) and the design review |
| `runs/` | the run table and a record of each run that decided something |

## Building and testing

Tools: the `signoff` command (the project's sign-off, required), OpenROAD and OpenSTA, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. `build/` may be a link to a folder elsewhere.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests and the bound check, `signoff run --only lock,design,bench,coverage` at both levels with mutants over all modules at the top,
the tile's flow through global placement with its floorplan, scan and fanout checks and early sign-off, the
four-state reset check, early sign-off of the synthesized top, and the top's floorplan check on early tile
views. The top's scan chains are judged only on a placed top, outside CI.

Other targets:

| Target | What it does |
| --- | --- |
| `make tile` | the tile from RTL to GDS and its hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make tile-slack` | the tile's slack by stage, written to `runs/tile-slack.rst` |
| `make top` | the top from RTL to GDS, reading the tile's views, with its netlist and SPEF for flat timing |
| `make top-power-sources` | the supply bumps in `signoff/ustka_attn.toml`, from the top's grid |
| `make signoff` | both levels from RTL to GDS, the whole sign-off run of each, then `make checks-signoff` |
| `make checks-signoff` | every own check on both levels' final databases; starts no flow stage |
| `make check-flat-timing` | flat timing of both levels in sta, func and shift at ss, tt and ff; table in `build/checks/flat_timing/flat_timing.rpt` |
| `make checks` | the project's own checks that apply to what is built |

A stage is redone when the content of its inputs changes. Every stage saves its database under
`build/<level>/`.
