build-4: the fourth clean make signoff
======================================

``make signoff`` in a fresh clone of commit e0cfeeb, with ``build/`` a link to an empty folder, at the thread
counts of the earlier builds (tile stages at eight threads, the top's at six, its routing at twelve). It is the
first build whose tile views give each data input a max_transition of 320 ps (doc/plan.rst, Slew at the tile
pins), so that the top's repairs and sign-off hold the tile pins to a slew. It started at 14:14 UTC on 27
December and was still in the top's global-route stage when this record was written.

- Tile: stages from RTL, then its whole sign-off run, SIGNOFF PASS, 27 checks. Its final GDS is byte for byte
  build-3's, and its slow view is byte for byte the one written from build-3's tile with the limits (407
  input pins, the design's inputs less the clock).
- Top, placement stage (243 s): the first repair_design found 1,592 slew violations and inserted 4,215
  buffers in 1,593 nets, against 1,323 and 3,549 in build-3; the second found 886 and inserted 1,884, against
  533 and 1,164. The extra are nets into tile pins, which the views now limit.
- Top, clock tree (88 s): setup -33.9 ps at SS (tns -851.4 ps), hold met; build-3 had -12.3 ps there.
