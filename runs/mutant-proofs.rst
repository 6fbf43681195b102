mutant-proofs: the surviving mutants proved at the top's ports
===============================================================

The mutants check was run again on the current RTL, the query broadcast's second stage included: the tile's
draw catches 28 of 30 (93.3%, 17 of 20 in control logic), and the top's passes its bar with one survivor, in
control logic (19 of 20). The survivors were then taken up with proofs. The top's survivor is ``late_q`` stuck at 0 in
the load enable of ``frame_buf_q`` alone, not in every frame register as run record top-grid describes it.

The mutants check takes no proof of the project's own: it replaces a mutant only when its own proof, from a
start of zeros at the design's ports, closes within about a minute, so the survivors below stay in its count.
Its own analysis shows that each tile survivor reaches the tile's outputs for some input, so none is
equivalent at the tile's ports. We judge them at the top's ports instead: the tile is used only inside the
top, its bench is the top's, and the plan defines it only as the top drives it. The proofs in ``formal/``
(``make formal``) take the top's drive of a tile as assumptions and prove that drive at the top. Each proof
also runs on a bad input, a mutant or a drive that really differs, and fails there.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Proofs (engine, seconds)
     - Status
   * - Top 101, ``late_q`` stuck at 0 in the load enable of ``frame_buf_q``
     - ``sequencer_late`` (k-induction, z3, 6): from a start of zeros every output of the sequencer equals the
       mutant's in every cycle, and ``tbl_release_buf`` whenever ``tbl_release`` shows, the only case in which
       the fabric interface reads it. Bad input: a key stage that copies the gathered head's buffer.
     - equivalent at the top's ports
   * - Tile 17, accumulator 2, select of shift stage 1 at bit 26 inverted
     - ``accum_bit26`` (k-induction, z3, 16): the update agrees with up to 64 products of 21 bits since a clear,
       for any p and V. ``tile_clear_hold`` (pdr, 176): every hold load falls within 64 products of the last
       clear. ``top_pass_env`` (pdr, 213): the top sends every tile passes of 64 keys in a row. Bad inputs: the
       select inverted at bit 21, and passes of 65 keys.
     - equivalent at the top's ports
   * - Tile 4, 90, 93, 101: lost resets of the scale copies, the pass-first pipeline and the group-last copies,
       and the pass-last reset copy stuck at 1
     - ``tile_reset_drain`` (pdr, 14 to 22): the marks and the reset tree of each mutant equal the design's
       whenever a key reaches the tile. ``top_pass_env``: no key reaches a tile while its reset is low or in the
       30 cycles after. Bad input: keys two cycles after a reset. ``tile_state_flags`` (pdr, 680 to 799 s per
       mutant) shows, for all four, that every datapath register up to the accumulators agrees whenever its flag is up, and
       ``result_flags`` (pdr) the same for the hold and output registers. Still open: the accumulators'
       flags (``accum_flags``, pdr undecided) and that the flags rise under the top's drive (``live_*``, pdr
       undecided).
     - marks proved; that the datapath registers which stale marks load are rewritten before use is not proved

The accumulator bound needs nothing of p or V: 64 signed 21-bit products lie in [-2^26, 2^26 - 64], where bits
26 and 27 agree, and a rescale keeps a value in that range.

``make formal`` runs the five proofs that close (about 15 minutes at two threads) and is part of
``make signoff``; ``make formal-open`` runs the two that do not close yet.
