top-vt: SLVT twins for slew misses on routed wires
==================================================

Every stage that repairs slew on routed wires (the ECO, the post-route round) used to resize a driver that
left a pin over the limit. A resized cell is legalized again and its nets lose their wires, and their new wires
can read worse than the old ones. This record is of two probes on saved databases that try the SLVT twin of
the driver first, since it has the same layout apart from the implant and keeps every wire. The flow change
that follows from them is in ``flow/ustka_attn/slew.tcl`` (``swap_slew_drivers_vt``), ``eco.tcl``,
``fix.tcl`` and ``final.tcl``.

Why a resized driver came back worse
------------------------------------

In run top-split the post-route round gave ``place12773/A``'s net (``u_broadcast.vb1_value_q[51]``, four loads,
321.5 ps on the ECO's wires) an INVx4 for its INVx3, and after the round's route the pin read 381.6 ps. The two
SPEF files (the ECO's and the round's) give that net:

.. list-table::
   :header-rows: 1

   * - SPEF
     - Driver
     - Wire capacitance
     - Resistance segments
     - Sum of segment resistances
   * - ECO (``7_eco.spef``)
     - INVx3_ASAP7_75t_L
     - 43.07 fF
     - 35
     - 3,642 ohm
   * - post-route round (``7_fix.spef``)
     - INVx4_ASAP7_75t_L
     - 43.49 fF
     - 146
     - 6,287 ohm

The new wire is as long as the old one, but it was routed in many more pieces on lower layers, so its
resistance is 1.7 times as high. A larger driver does not buy that back.

Probe 1: the final database of run top-split
--------------------------------------------

A session on top-split's ``7_fix.odb``, timed on its own ``7_fix.spef`` at SS, FF and TT with the sign-off SDC,
swapped the drivers of the pins over the limit to their SLVT twins in passes (the final stage of this commit,
``flow/ustka_attn/final.tcl``, run with the block folder pointed at a copy, 6 minutes at four threads):

- Pass 1: 9 pins over the limit, 8 drivers, 7 swapped (``_29720_``, ``_30995_``, ``_30095_``, ``place12364``,
  ``place13759``, ``place13880``, ``place13600``; the eighth, ``wire22119``, was SLVT already).
- Pass 2: 4 pins over, 3 drivers, none with an SLVT twin left.
- Left over the limit: ``place12773/A`` 370.0 ps, ``kv_value[179]$_DFF_P_/D`` 364.2, ``q_row[397]$_DFF_P_/D``
  362.1, ``_32832_/A`` 324.3 ps. Each was 12 to 15 ps better, but none is within reach of a Vt swap.
- Worst setup and hold at every corner unchanged to 0.1 ps: SS +5.4 / +24.1, FF +190.2 / +0.8, TT +141.7 /
  +10.3 ps.

Five of the nine pins went under the limit with no wire changed. Of the four that stay, two were over on the
ECO's wires before the round (``place12773/A`` at 321.5 ps, ``q_row[397]`` at 324.5) and were resized by it;
an SLVT swap there would have left their wires alone.

Probe 2: the ECO on the release build's route database
------------------------------------------------------

The ECO stage (``flow/ustka_attn/eco.tcl``) up to its saved database, on the route stage's database, SPEF and
violation report of the release build (its first build in runs/release-1.0.rst, route stage of ten passes), once as
at commit 2d44ccd and once with the SLVT swaps first and the nets' signatures by footprint. Four threads each,
about two minutes each.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 2d44ccd
     - SLVT first
   * - Pins over the slew limit on the route stage's wires (SS and FF)
     - 834 (repair_design's count)
     - 866 (the timer's count)
   * - After the SLVT swaps
     -
     - 438 (832 drivers swapped)
   * - Cells resized and buffers added by the first repair_design
     - 458, 53
     - 166, 24
   * - Drivers given a larger cell (four passes)
     - 345
     - 254
   * - Hold endpoints found, hold buffers added
     - 64, 81
     - 60, 76
   * - Pins over the limit when the ECO saves its database
     - 8
     - 5
   * - Cells locked for legalization
     - 41,056
     - 41,433
   * - Nets changed or moved, to be routed again
     - 1,818
     - 990
   * - SLVT share
     - 0.3%
     - 1.8% (limit 35%)

The two counts of the first line differ in kind (repair_design's count against the timer's over both
corners); the two columns start from the same database. With the swaps first, the ECO routes 46% fewer nets
again. The routes of either ECO were not run.

What was not run
----------------

- No detailed route was run after either ECO, and no sign-off run was made on either probe's database.
- Whether the post-route round, with the swaps first, leaves fewer slew misses than in run top-split was not
  measured: that needs the round's own route (about an hour).
