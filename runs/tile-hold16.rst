tile-hold16: the tile with a wider hold margin
==============================================

Run tile-main left +4.5 ps of hold at FF in sign-off, and flat timing is known to read a block's hold a few
ps worse than the block alone. This build repairs hold with a 16 ps margin in place of 8, from the floorplan
on, with the same netlist (27,812 cells at synthesis). The whole sign-off run on it gave::

    figures: synth_cells=27812 die_area_um2=6897.6 core_area_um2=6539.3 cell_area_um2=4193.3
    wire_length_um=1.1331e+05 power_mw=17.045 period_ns=0.941 setup_slack_ns=0.055839 hold_slack_ns=0.010304
    ir_drop_pct 0.54, clock_latency_ns 0.180, drc_violations 0, router_violations 0, placed_cells 31,276

That run failed only record, whose figures differ from those of tile-main (cell area 4,193.3 against 4,080.4
um2, wire length 113,310 against 107,961 um), and mutants, whose only failure was the stale pending row. With
the row gone, the whole run with ``--record`` ended in SIGNOFF PASS (26 checks passed, the figures above
written to ``signoff.csv``). The wider margin cost 1,548 cells (29,728 placed in tile-main, 31,276 here), nearly all of them hold
buffers, and 2.8% of cell area. Setup lost 1 ps.

The slack by stage is in ``tile-slack.rst``. Detailed-route slack comes from the flow's own extraction, now
with the platform's via resistances, and agrees with sign-off on setup (+55.8 ps). Its hold reads 2 ps worse
at FF (+8.3 against +10.3 ps).

Mutants
-------

With ``extremes`` added to the tile's runs beside ``workload``, the draw catches 28 of 30 (93.3%, bar 85%) and
17 of 20 in control logic. The new tie heads of ``extremes`` catch the lost clear of accumulator 8, and its
first head the two Booth rows of the high scale half. Five survivors remain in the whole draw, and each looks
equivalent at the top's ports:

- The mark-pipeline resets (the draw's 90, 93 and 101: the pass-first pipeline, the group-last copies and the
  pass-last reset copy, three in control logic) and the lost
  ``scale_first`` reset. The broadcast's valid flops are reset two cycles before the tile's reset arrives, so
  no key reaches the tile while stale marks drain, and the next pass rewrites what they touch.
- Accumulator 2, bit 26 of the shift select inverted. Its two choices differ only at magnitudes of 2^26 and
  more, and a pass reaches at most 64 x 8,170 x 128 = 66,928,640.

For each, a bench build with the mutated tile and a monitor of every top output, over 22 runs (reset_core
seeds 1 to 16, reset_both seeds 3 to 6, workload and extremes), matched the unmutated build in every cycle.
Only a bench of the tile alone, driving keys into a tile reset, could show them, and the top never does so.
