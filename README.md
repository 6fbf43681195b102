# Ustka-ATTN

Ustka-ATTN is the window attention unit of the lidar segmentation NPU. It runs dense INT8 softmax
attention inside 64-point patches of a 256-point chunk, one 16-dimension head at a time, and returns INT8
rows in point order. It is built on ASAP7 at 1.0625 GHz as sixteen query-lane tiles (`attn_tile`,
hardened once and placed sixteen times) under a control top (`ustka_attn`) that holds the fabric port,
the sequencer, the K/V and query broadcast, the normalizer, the control ring and ten SRAM macros.

![ustka_attn, routed](runs/ustka_attn.png)

The routed top of run top-fix (433.3 x 432.0 um), without the M8 and M9 supply straps. The sixteen tiles are
outlined in blue, the ten SRAMs in orange and the 30 x 30 um keep-out at the south-east corner in red. The
routed tile alone is in `runs/attn_tile.png`.

## Status

**Not signed off.** The tile is signed off and the top is not.

- The tile's whole sign-off run ends in SIGNOFF PASS, 27 checks, on the limits with the die area goal (run
  tile-hold16, made again on the same database).
- The latest whole sign-off run of the top, run top-fix, ends in SIGNOFF FAIL with 25 checks passed. slack
  and clocks failed only on their pending rows, under which nothing failed any more; with the rows removed
  both pass (`signoff run --only slack,clocks` on the same database). ir and electrical are open. It is run
  top-resist's database (the RTL with the second query broadcast stage, flow of commit b2481de, ECO of commit
  45770a8) taken through the new post-route stage `fix` of commit cd049cf, which keeps every wire that it does
  not change. Setup, hold and clock-pin slew are met at every corner, and flat timing passes. Open:
  - electrical: 21 pins over the slew limit at SS (worst 396.6 ps), most on nets whose drivers are already the
    largest of their kind or whose wires run round a tile on M2 and M3 (74 pins, worst 494.0 ps, in run
    top-resist). Since commit b21fa6a the post-route round puts a buffer between such a net's driver and its
    far loads; a dry run of the round on run top-fix's ECO database split 12 nets, and no routed database has
    it yet;
  - ir: 2.03% on VDD and 2.16% on VSS, at most 2%, in the station rows under tile row 2. This database
    predates the M6 pair that the grid stage now draws over those rows (commit 241dcfc).
  `make checks-signoff` passes on the final databases of both levels, flat timing among them (worst core_clk
  setup +4.8 ps at SS, hold +0.1 ps at FF). The IR split passes on the sum (0.54% + 2.16% of 3%). The record
  is runs/top-fix.rst.
- A clean `make signoff` was run once, in a fresh clone with an empty `build/` (run release-1.0, commit
  7ae59f3, runs/release-1.0.rst). It did not finish:
  - The tile was rebuilt from RTL byte for byte as in run tile-hold16, and its whole sign-off run ended in
    SIGNOFF PASS (27 checks). `signoff run --release` on it also ended in SIGNOFF PASS. The proofs of
    `make formal` ended as expected.
  - The top was built with the grid pair, through global route (setup and hold met at SS and FF, 110 min)
    and the route stage (71 violations after ten passes, 75 min). Its ECO then stopped inside the detailed
    route with the router's error DRT-1231 (a pin without access point, on an untouched net), 3 h 43 min
    after the start, and `make signoff` ended there. The top's sign-off run, `make checks-signoff` and the
    hand-off views were not reached.
  - Commit 6f7d507 routes again on DRT-1231 with the wires of the named pins' nets taken up. The build was
    resumed at the ECO with it (not a clean run): the rerun went past the pin, but its route read 19,542
    violations after eight passes, where the route stage's full route read 278, and it was stopped. With
    this flow a clean `make signoff` takes about 7.7 hours (runs/release-1.0.rst, Flow time).
  - Commit ebfe55a routes the ECO in a session of its own, starts it again in a new session on DRT-1231, and
    repairs hold to 12 ps only into the tiles (2 ps elsewhere: 81 hold buffers in place of 529). On the same
    build the restart got past the pin, and the incremental route went from 32,159 violations to 6 in 121.7
    min, then stalled at 10 on M2 wires that end 13 nm short of a tile's obstruction at its edge. The ECO was
    stopped in its full-route fallback. Probes showed that any detailed route of the routed top after a change
    takes about as long as a full route (runs/eco-route.rst). The floorplan now obstructs the tiles' whole
    outlines on M1 to M4.
  - On the release build's clock-tree database, the drop solver script that sign-off writes read 1.867% on
    VDD and 1.758% on VSS, within the 2%. That is an estimate from a scratch session, not a sign-off figure.
    No sign-off run has measured the drop of a layout with the pair, and ir stays in `signoff/pending`.
- Mutants: the tile's draw catches 28 of 30 and the top's all but one, both above their bars. The top's
  survivor and the tile's accumulator survivor are proved equivalent at the top's ports (`make formal`). For
  the tile's four reset survivors only the marks are proved; that the registers stale marks load are
  rewritten before use is not, and stands as a known weakness (runs/mutant-proofs.rst).
- Release 1.0 has not been made: the one clean `make signoff` stopped at the top's ECO, before any sign-off
  of the top, and the ECO run again at commit ebfe55a did not close its route.
- With the current flow a clean `make signoff` does not fit a working session: the route stage, the ECO's
  route and the post-route round each route the top about as long as a full route. The global-route estimate
  misses routed hold at the SRAM inputs by 8.9 ps at the median and routed slew by a factor of 1.3 on long
  nets, and the ECO repairs that gap (runs/eco-route.rst).

`signoff/pending` lists every open item with its figure and cause. The figures below come from runs
top-fix (recorded in runs/signoff.csv with this README) and tile-hold16 (its sign-off made again at commit
58d64de, on the same database).

**RTL freeze.** The RTL is frozen from the row-by-row result gather on. An RTL change needs a reason from a
report, a review row or a failing test, named in its commit. Three have followed: the gather with constant
selects (for Icarus), the divider's one-bit stages as packed vectors (for the rtl check), and the second
query broadcast stage (for run top-grid's slew and setup into the tiles, reviewed in rows C1 to C5 of the
design review).

## Targets

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Clock | core_clk 0.941 ns, ring_clk 5.0 ns | tile setup +55.8 ps (SS), hold +10.3 ps (FF), sign-off | tile-hold16 |
| | | top setup +5.3 ps at SS, hold +0.1 ps at FF (sign-off); flat timing passes, worst core_clk setup +4.8 ps at SS and hold +0.1 ps at FF | top-fix |
| Throughput | 256 cycles per patch-head | 256 | bench `workload` |
| Fixed latency | at most 30 cycles, read to accumulator | 23 cycles (RTL assertion); 1,163 cycles doorbell to first row at the ports | bench, all runs |
| Lanes | 12 or 16 | 16 | |
| Cells | about 467,000 placed | 542,860 standard cells, 16% over (table below) | tile-hold16, top-fix |
| Die area | tile 6,898 um2, top 187,184 um2 (RTL freeze) | tile 6,897.6 um2, top 187,184 um2 (sign-off, goal met) | tile-hold16, top-fix |
| Tile utilization | 58% | 58.7% at the floorplan, 64.5% routed (sign-off) | tile-hold16 |
| Channels between tiles | at most 12 um | 11.7 um in a row, 11.9 um between rows, 2.6 um in row 0 | floorplan check |
| Keep-out | 30 x 30 um at the south-east corner | no cell in it (floorplan check); no wire or strap since run top-query; no supply bump in sign-off's sources since run top-resist | floorplan check, top-query, top-resist |
| SLVT share | at most 35% of cells | tile 0.4%, top 0.3%, whole design 0.41% (2,205 of 542,860) | `make check-vt-mix`, top-fix |
| Tile flop fanout | at most 32 sinks after cloning | worst 28 on the routed tile | `make check-tile-fanout` |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.54% (sign-off); top 2.03% VDD and 2.16% VSS, over its share (sign-off) | tile-hold16, top-fix |
| Port budgets | fab_* 470 ps, done 420 ps, ring_* 2.0 ns | met at every corner and mode, port skew within its limit (sign-off) | top-fix |
| Power | | tile 17.0 mW on the workload (sign-off); top 384.9 mW with its 16 tiles and the SRAMs, estimate (sign-off) | tile-hold16, top-fix |

Figures that rest on the fakeram timing model are estimates, because it has one typical view for every
corner.

Cells by class (`make report-cells` on the final databases of runs tile-hold16 and top-fix):

| Cells | Tile | Top | 16 x tile + top | Plan |
| --- | ---: | ---: | ---: | ---: |
| logic, with synthesis inverters and clock gates | 27,089 | 28,368 | 461,792 | |
| hold buffers | 2,766 | 5,814 | 50,070 | |
| repair buffers | 203 | 7,196 | 10,444 | |
| port buffers | 541 | 295 | 8,951 | |
| buffers and inverters on clock nets | 677 | 771 | 11,603 | |
| standard cells | 31,276 | 42,444 | 542,860 | 28,000 / 19,000 / 467,000 |
| tap cells | 899 | 16,804 | 31,188 | |
| fill and decap | 30,554 | 170,885 | 659,749 | |

The logic is 1.1% under the plan and the excess is buffers. The top's hold buffers fell from 18,366 in run
top-grid to 5,814 (three more in run top-fix), since its ECO repairs to the flow's 12 ps (the specification, Hold margins) and no longer to
30 ps.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `attn_pkg.sv` holds sizes and formats |
| `tb/` | the top-level testbench, the four-state reset bench, and behavioural models for our own simulations |
| `model/` | the bit-exact Python model, its bound check, and the generator of `tests/cases/` |
| `tests/` | model tests (`tests/model`) and the bench's vectors (`tests/cases`, generated) |
| `constraints/` | SDC per level and mode (`func`, `shift`), in ps and fF |
| `flow/` | the Tcl flow: `flow/lib` shared procedures, `flow/attn_tile` and `flow/ustka_attn` per stage, `flow/handoff.mk` |
| `formal/` | SBY proofs of the surviving mutants and of the top's drive of a tile that they assume |
| `scripts/` | own checks (fanout, Vt mix, scan shift, four-state reset, IR split, floorplan, flat timing and its comparison), the cell report and the layout picture |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the integration notes (`integration.rst`) and the design review |
| `runs/` | the run table and a record of each run that decided something |

## Building and testing

Tools: the `signoff` command (the project's sign-off, required), OpenROAD and OpenSTA, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, tclsh, Python 3 with NumPy and pytest, and the ASAP7 platform
of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. `build/` may be a link to a folder elsewhere.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests and the bound check, `signoff run --only lock,design,bench,coverage` at both levels
with mutants over all modules at the top, the tile's flow through global placement with its floorplan, scan
and fanout checks and early sign-off, the four-state reset check, early sign-off of the synthesized top, and
the top's floorplan check on early tile views.

Other targets:

| Target | What it does |
| --- | --- |
| `make tile` | the tile from RTL to GDS and its views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make tile-slack` | the tile's slack by stage, written to `runs/tile-slack.rst` |
| `make top` | the top from RTL to GDS, reading the tile's views, with its netlist and SPEF for flat timing |
| `make top-fix` | the top's post-route round on the ECO's database, which `make top` runs before the final stage |
| `make top-power-sources` | the supply bumps in `signoff/ustka_attn.toml`, from the top's grid |
| `make signoff` | the tile from RTL to GDS and its views; then the tile's whole sign-off run and `make formal` beside the top's build to GDS; then the top's whole sign-off run and `make checks-signoff` |
| `make checks-signoff` | every own check on both levels' final databases; starts no flow stage |
| `make check-flat-timing` | flat timing of both levels in sta, func and shift at ss, tt and ff |
| `make check-flat-compare` | the ten worst flat paths of each mode and corner beside the sign-off figures |
| `make report-cells` | placed cells by class and buffers by purpose at both levels |
| `make formal` | the equivalence proofs of the surviving mutants at the top's ports (`make formal-open` for the two that do not close yet) |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode and corner) |
| `make checks` | the project's own checks that apply to what is built |

A stage is redone when the content of its inputs changes. Every stage saves its database under
`build/<level>/`.
