# Ustka-ATTN

Ustka-ATTN is the window attention unit of the lidar segmentation NPU. It runs dense INT8 softmax
attention inside 64-point patches of a 256-point chunk, one 16-dimension head at a time, and returns INT8
rows in point order. It is built on ASAP7 at 1.0625 GHz as sixteen query-lane tiles (`attn_tile`,
hardened once and placed sixteen times) under a control top (`ustka_attn`) that holds the fabric port,
the sequencer, the K/V broadcast, the normalizer, the control ring and ten SRAM macros.

![attn_tile, routed](runs/attn_tile.png)

The routed tile (96.8 x 71.3 um, run tile-main). Signal pins are on M5 along the south edge, which faces
the SRAM spine in the top.

**Status: not signed off.** The tile is routed, and its whole sign-off run passes 25 checks and fails
mutants (25 of 30 caught, bar 85%). The top is placed on its floorplan with the tile's views, and is not yet routed: its global-route
estimate shows overflow over the inner tile rows, whose cause is open. The
open items are in `signoff/pending`.

## Targets

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Clock | core_clk 0.941 ns, ring_clk 5.0 ns | tile setup +56.8 ps (SS, extracted), hold +4.5 ps (FF) | tile-main, sign-off |
| | | top setup +50.4 ps, hold +25.1 ps after placement (ideal clock) | top-place |
| Throughput | 256 cycles per patch-head | 256 | bench `workload` |
| Fixed latency | at most 30 cycles, read to accumulator | 23 cycles (RTL assertion); 1,163 cycles doorbell to first row at the ports | bench, all runs |
| Lanes | 12 or 16 | 16 | |
| Cells | about 467,000 placed | 16 x 29,728 (routed tile) + 28,080 (top after placement) = 503,728, 8% over | tile-main, top-place |
| Tile utilization | 58% | 58.7% at the floorplan, 59.7% placed | tile-main, floorplan check |
| Channels between tiles | at most 12 um | 11.7 um in a row, 11.9 um between rows, 2.6 um in row 0 | top-place, floorplan check |
| Keep-out | 30 x 30 um at the south-east corner | clear, tile 15 ends 3.3 um west of it | top-place, floorplan check |
| SLVT share | at most 35% of cells | 0.44% in the tile after global route; top 1 cell | tile-main, top-place |
| Tile flop fanout | at most 32 sinks after cloning | worst 28 on the routed tile | tile-main, `make check-tile-fanout` |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.54% (sign-off); top not measured | tile-main |
| Port budgets | fab_* 470 ps, done 420 ps, ring_* 2.0 ns | in the SDC by `at_mean_arrival`; early sign-off passes on the synthesized and placed top | CI, top-place |
| Power | | tile 16.8 mW on the workload (sign-off) | tile-main |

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

It runs the model tests and the bound check, `signoff run --only lock,design,bench` at both levels with mutants over all modules at the top,
the tile's flow through global placement with its floorplan, scan and fanout checks and early sign-off, the
four-state reset check, early sign-off of the synthesized top, and the top's floorplan check on early tile
views. The top's scan chains are judged only on a placed top, outside CI.

Other targets:

| Target | What it does |
| --- | --- |
| `make tile` | the tile from RTL to GDS and its hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make top-place` | the top through placement, reading the tile's views |
| `make signoff` | sign-off of the tile (the top's sign-off follows once it is routed) |
| `make checks` | the project's own checks that apply to what is built |

A stage is redone when the content of its inputs changes. Every stage saves its database under
`build/<level>/`.
