# Ustka-ATTN

Ustka-ATTN is the window attention unit of the lidar segmentation NPU. It runs dense INT8 softmax
attention inside 64-point patches of a 256-point chunk, one 16-dimension head at a time, and returns INT8
rows in point order. It is built on ASAP7 at 1.0625 GHz as sixteen query-lane tiles (`attn_tile`,
hardened once and placed sixteen times) under a control top (`ustka_attn`) that holds the fabric port,
the sequencer, the K/V and query broadcast, the normalizer, the control ring and ten SRAM macros.

![ustka_attn, routed](runs/ustka_attn.png)

The routed top of run build-3 (433.3 x 432.0 um), without the M8 and M9 supply straps. The sixteen tiles are
outlined in blue, the ten SRAMs in orange and the 30 x 30 um keep-out at the south-east corner in red. The
routed tile alone is in `runs/attn_tile.png`.

## Status

**Release 1.0, not signed off.** The tile is signed off and the top is not. Release 1.0 is made from the
best routed top that has reached sign-off (run top-split) and the signed-off tile (run tile-hold16): its
hand-off views, `--release` runs and own checks were run with the repository at commit 213f745 on those two
final databases. Its record is runs/release-1.0.rst.

- Tile: the whole sign-off run ends in SIGNOFF PASS, 27 checks, on the limits with the die area goal (run
  tile-hold16). Both clean `make signoff` builds (commits 7ae59f3 and 2d29a37) rebuilt it from RTL with the
  same DEF, LEF, Liberty views and netlist, and signed it off again. `signoff run --release` on it ends in
  SIGNOFF PASS, 28 checks.
- Top: run top-split is run top-resist's routed database (RTL with the second query broadcast stage, flow of
  commit b2481de, ECO of commit 45770a8) taken through the post-route round of commit caa84e5, which splits
  long nets over the slew limit (runs/top-split.rst). Its whole sign-off run ends in **SIGNOFF OPEN**, 27
  checks passed, with two checks open, both then in `signoff/pending` (the ir row has since been removed,
  since run build-3 measured under the limit):
  - electrical: 9 pins over the slew limit at SS (worst 381.6 ps at `place12773/A`, at most 320), 3 at TT
    and 3 at FF. Four were over before the round and five are new after its routing (21 pins in run top-fix);
  - ir: 2.03% on VDD and 2.16% on VSS, at most 2%, in the station rows under tile row 2. This layout
    predates the M6 pair that the grid stage now draws over those rows (commit 241dcfc), on which a scratch
    estimate read 1.90% and 1.72% at the route stage of the first clean build; no sign-off has measured it.
  Setup (+5.4 ps at SS), hold (+0.8 ps at FF), clock-pin slew (59.0 ps at TT, at most 60), DRC, LVS,
  routing, equivalence, gate-level simulation and the die-area goal pass. `signoff run --release` on it ends
  in SIGNOFF FAIL, 28 checks passed, failed on the same two items, since the release bars take nothing as
  pending.
- `make checks-signoff` passes on the final databases of both levels: flat timing in both modes at SS, TT
  and FF (worst core_clk setup +5.4 ps at SS, hold +0.8 ps at FF, as sign-off), scan shift through every
  chain, four-state reset, floorplan and scan targets, Vt mix (0.41% SLVT), tile fanout (28), and the IR
  split on the sum (0.54% + 2.16% = 2.70% of 3%).
- The hand-off views (`make handoff`) were written from these two databases and read back once in OpenROAD
  and OpenSTA (runs/release-1.0.rst, Release 1.0).
- Three clean `make signoff` builds were started, and only the third reached the top's sign-off:
  - the first, at commit 7ae59f3, stopped in the top's ECO, and its ECO run again at commit ebfe55a ended its
    incremental route with 10 violations at the tiles' edges (now obstructed on M2 by the floorplan);
  - the second, at commit 2d29a37 (own clock buffer for each SRAM, slew repair of what repair_design leaves at
    global route, route stage to its end), rebuilt and signed off the tile again and stopped in the top's
    global route, in its second repair round, on the router's own error GRT-0183 ("heap underflow during 3D
    maze routing"), which did not come back when the saved database was routed again in new sessions and
    whose cause is not known (runs/release-1.0.rst, The second build);
  - the third, run build-3 (commit 46e17c6, resumed at commits 4a563f9 and 29781c0 as the flow was mended),
    ran over three working sessions in one clone and build folder (runs/build-3.rst). It rebuilt the tile
    byte for byte and signed it off again at each make invocation, and took the top through every stage to
    its sign-off: route stage 2 violations; ECO 504 nets changed and the 162 nets near the strip bands of
    commit 4a563f9 routed again, 0 violations; post-route round (without repair_design, commit 29781c0, since
    it stopped with RSZ-0074 on this layout) 93 nets changed, 0 violations; final stage 7 SLVT swaps. The
    top's whole sign-off run on it (`--record`) ended in SIGNOFF FAIL, 26 checks passed, since ir measured
    1.87% on VDD and 1.68% on VSS, under the 2% limit, while the pending list still held its row. With the
    row removed, `make top-signoff` on the same database ends in **SIGNOFF OPEN**, 28 checks passed, open
    only on electrical (6 pins over the slew limit at SS, worst 343.4 ps, none at TT or FF). Setup +33.5 ps
    at SS, hold +2.1 ps at FF, DRC, LVS, IR and the rest pass. `make checks-signoff` on it fails flat
    timing: func at SS, core_clk setup -80.9 ps into `u_result.beat[1]` of tiles 0, 4 and
    5, where sign-off on the tile's views reads +33.5 to +127.0 ps; the top's `res_beat[1]` buffer drives
    120.4 fF over four tile pins, and the tile's views, written at 0 ps input slew, do not see the slew that
    this wire brings into the tiles' input buffers. Its IR split check first ran with no sign-off figure to
    read, since the make's own sign-off run had been ended by the out-of-memory killer beside the `--record`
    run; after `make top-signoff` it passes (0.54% + 1.875% = 2.415% of 3%). Every other own check passes.
  - the tiles' views now give each data input a max_transition of 320 ps (commit e0cfeeb, doc/plan.rst, Slew
    at the tile pins), so that the top's repairs and sign-off hold the tile pins to a slew. A fourth clean
    build (run build-4) was started from that commit, and again on a new build machine from commit c19ad2f,
    whose flow is the same. It signed off the tile again (SIGNOFF PASS, 27 checks). Its top met setup and
    hold at SS and FF at the end of global route, with 70 pins over the slew limit on global-route wires
    (build-3: 38), after 210 minutes in that stage; 38 of them are tile input pins. Its route stage left 1
    violation (a tile-edge spacing on M4), its ECO left 14 pins over the slew limit with hold +2.0 ps at FF,
    and its ECO route stopped three times on DRT-1231 and was in its fourth session when the build machine
    was replaced. The build folder went with it, and no later stage has a result (runs/build-4.rst).
  What stands in the way: on build-3's layout, the 6 slew pins (their drivers are SLVT already, so they
  need a resize or a split and another route) and the flat setup miss into the tiles' `res_beat[1]`. The
  second has a cause that no check judges: the tiles' Liberty pins carry no slew limit, and on build-3's
  final database 1,760 of the 6,528 tile input pins read over 320 ps at SS (worst 1,379.9 ps, a scratch
  session, runs/build-3.rst), where the tile was closed with BUFx4-driven inputs. The flow's repairs do not
  yet hold the tile pins to a slew. And every detailed route of the routed top after a change takes about as long as a
  full route (the first pass alone takes 14 to 16 minutes at twelve threads, runs/eco-route.rst), a clean
  build therefore takes more than one working session, and the router's DRT-1231 (a pin without access
  point in a new session, on a pin that the route stage routed) costs a restart of a routing stage each time
  it comes.
- Mutants: the tile's draw catches 28 of 30 and the top's all but one, both above their bars. The top's
  survivor and the tile's accumulator survivor are proved equivalent at the top's ports (`make formal`). For
  the tile's four reset survivors only the marks are proved; that the registers stale marks load are
  rewritten before use is not, and stands as a known weakness (runs/mutant-proofs.rst).
- The testbench's first-row check is narrower than the interface's rule (Load window). It allows three
  cycles of delay behind a table beat taken in the four cycles before a doorbell and none otherwise, where a
  table beat still in the port's registers ahead of the doorbell can delay it by six. None of the twelve runs
  sends such an order. A scratch run that sent Q, K and V first and then the table as a burst saw the first
  row 6 cycles after the figure for D_n, and the check failed there.
- The core reset's minimum of 24 cycles (the Ustka-ATTN specification, Clocks, modes and resets) rests on
  `ring_clk` running at its period. The ring crossing check (`make check-crossing`) runs on the RTL with zero
  delays, and passes from 16 cycles there. With the testbench at 24 cycles, CI's mutant run at the top
  caught 30 of 30 and 19 of 20 in control logic (the same survivor, `u_sequencer.late_q` stuck at 0).
  Sign-off's gate-level simulation with it passes, 24 of 24, on the synthesized netlist of run build-4 and
  on the netlist of its clock-tree database, which stood in for the final one (runs/crossing-reset.rst).

`signoff/pending` lists every open item with its figure and cause. The figures below come from runs
top-split and tile-hold16 (its sign-off made again at commit 58d64de, on the same database) unless a row
names run build-3, whose top figures are the ones in runs/signoff.csv with this README.

**RTL freeze.** The RTL is frozen from the row-by-row result gather on. An RTL change needs a reason from a
report, a review row or a failing test, named in its commit. Three have followed: the gather with constant
selects (for Icarus), the divider's one-bit stages as packed vectors (for the rtl check), and the second
query broadcast stage (for run top-grid's slew and setup into the tiles, reviewed in rows C1 to C5 of the
design review).

## Targets

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Clock | core_clk 0.941 ns, ring_clk 5.0 ns | tile setup +55.8 ps (SS), hold +10.3 ps (FF), sign-off | tile-hold16 |
| | | top setup +5.4 ps at SS, hold +0.8 ps at FF (sign-off); flat timing passes, worst core_clk setup +5.4 ps at SS and hold +0.8 ps at FF | top-split |
| | | top setup +33.5 ps at SS, hold +2.1 ps at FF (sign-off); flat timing fails, core_clk setup -80.9 ps at SS into tile 0's `u_result.beat[1]`, hold +2.1 ps at FF | build-3 |
| Throughput | 256 cycles per patch-head | 256 | bench `workload` |
| Fixed latency | at most 30 cycles, read to accumulator | 23 cycles (RTL assertion); 1,163 cycles doorbell to first row at the ports | bench, all runs |
| Lanes | 12 or 16 | 16 | |
| Cells | about 467,000 placed | 542,872 standard cells, 16% over (table below) | tile-hold16, top-split |
| Die area | tile 6,898 um2, top 187,184 um2 (RTL freeze) | tile 6,897.6 um2, top 187,184 um2 (sign-off, goal met) | tile-hold16, top-split |
| Tile utilization | 58% | 58.7% at the floorplan, 64.5% routed (sign-off) | tile-hold16 |
| Channels between tiles | at most 12 um | 11.7 um in a row, 11.9 um between rows, 2.6 um in row 0 | floorplan check |
| Keep-out | 30 x 30 um at the south-east corner | no cell in it (floorplan check); no wire or strap since run top-query; no supply bump in sign-off's sources since run top-resist | floorplan check, top-query, top-resist |
| SLVT share | at most 35% of cells | tile 0.4%, top 0.3%, whole design 0.41% (2,205 of 542,872) | `make check-vt-mix`, top-split |
| Tile flop fanout | at most 32 sinks after cloning | worst 28 on the routed tile | `make check-tile-fanout` |
| Static IR drop | 3% per rail (1% tile, 2% top) | tile 0.54% (sign-off); top 2.03% VDD and 2.16% VSS, over its share (sign-off, top-split); top 1.87% VDD and 1.68% VSS, within its share (sign-off, build-3) | tile-hold16, top-split, build-3 |
| Port budgets | fab_* 470 ps, done 420 ps, ring_* 2.0 ns | met at every corner and mode, port skew within its limit (sign-off) | top-split |
| Power | | tile 17.0 mW on the workload (sign-off); top 384.9 mW with its 16 tiles and the SRAMs, estimate (sign-off) | tile-hold16, top-split |

Figures that rest on the fakeram timing model are estimates, because it has one typical view for every
corner.

Cells by class (`make report-cells` on the final databases of runs tile-hold16 and top-split):

| Cells | Tile | Top | 16 x tile + top | Plan |
| --- | ---: | ---: | ---: | ---: |
| logic, with synthesis inverters and clock gates | 27,089 | 28,368 | 461,792 | |
| hold buffers | 2,766 | 5,814 | 50,070 | |
| repair buffers | 203 | 7,208 | 10,456 | |
| port buffers | 541 | 295 | 8,951 | |
| buffers and inverters on clock nets | 677 | 771 | 11,603 | |
| standard cells | 31,276 | 42,456 | 542,872 | 28,000 / 19,000 / 467,000 |
| tap cells | 899 | 16,804 | 31,188 | |
| fill and decap | 30,554 | 170,886 | 659,750 | |

The logic is 1.1% under the plan and the excess is buffers. The top's hold buffers fell from 18,366 in run
top-grid to 5,814 (5,811 after the ECO and three from the post-route round), since its ECO repairs to the flow's 12 ps (the
specification, Hold margins) and no longer to 30 ps. The 12 repair buffers that run top-split adds are the
post-route round's splits of long nets.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `attn_pkg.sv` holds sizes and formats |
| `tb/` | the top-level testbench, the four-state reset bench, the ring crossing bench, and behavioural models for our own simulations |
| `model/` | the bit-exact Python model, its bound check, and the generator of `tests/cases/` |
| `tests/` | model tests (`tests/model`) and the bench's vectors (`tests/cases`, generated) |
| `constraints/` | SDC per level and mode (`func`, `shift`), in ps and fF |
| `flow/` | the Tcl flow: `flow/lib` shared procedures, `flow/attn_tile` and `flow/ustka_attn` per stage, `flow/handoff.mk` |
| `formal/` | SBY proofs of the surviving mutants and of the top's drive of a tile that they assume |
| `scripts/` | own checks (fanout, Vt mix, scan shift, four-state reset, ring crossing, IR split, floorplan, flat timing and its comparison), the cell report and the layout picture |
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
and fanout checks and early sign-off, the four-state reset check, the ring crossing check, early sign-off of the synthesized top, and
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
| `make check-crossing` | the ring station's handshakes with each reset alone and both together at their minimum lengths; fails on any capture less than 941 ps after its held word changed |
| `make checks-signoff` | every own check on both levels' final databases; starts no flow stage |
| `make check-flat-timing` | flat timing of both levels in sta, func and shift at ss, tt and ff |
| `make check-flat-compare` | the ten worst flat paths of each mode and corner beside the sign-off figures |
| `make report-cells` | placed cells by class and buffers by purpose at both levels |
| `make formal` | the equivalence proofs of the surviving mutants at the top's ports (`make formal-open` for the two that do not close yet) |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode and corner) |
| `make checks` | the project's own checks that apply to what is built |

A stage is redone when the content of its inputs changes. Every stage saves its database under
`build/<level>/`.
