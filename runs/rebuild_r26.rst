The 1.0 GHz grade rebuilt with the shared scripts of both grades (run r26)
==========================================================================

The 1.1 GHz grade changed scripts that the 1.0 GHz grade also runs: the
Makefile (``LEVEL``), ``flow/clock_post.tcl`` (the wide-leaf rule),
``flow/eco.tcl`` (the setup swaps), the views, the sign-off scripts and the
floorplan check. The new steps act only where the grade sets a variable of
its own (``CLOCK_LEAF_WIDE_SPAN``, ``ECO_SETUP_SLACK``), so the 1.0 GHz
grade's layout must not move.

Run r26 is ``make final`` in a clone of commit 3c8f3fc, 8 threads, started
from a copy of r24's build folder. The clone's fresh file dates made every
stage run again from synthesis, so it rebuilt the layout from the RTL in
1 h 56 min, side by side with the grade's run g3 at 7 threads.

Every stage's database matched run r25, the clean build of release 1.1
(the sha1 prefixes that ORFS prints for each stage):

.. list-table::
   :header-rows: 1

   * - stage
     - r25 (release 1.1)
     - r26
   * - ``3_3_place_gp``
     - ``fdd8b98b9b129bd6a28b``
     - ``fdd8b98b9b129bd6a28b``
   * - ``3_5_place_dp``
     - ``e96c3e0400c4046733da``
     - ``e96c3e0400c4046733da``
   * - ``4_1_cts``
     - ``721ac21b4fddd6110633``
     - ``721ac21b4fddd6110633``
   * - ``5_2_route``
     - ``cdbffe6dae1b3c975622``
     - ``cdbffe6dae1b3c975622``

The ECO chose the same twelve swaps (``5_4_eco_changes.tcl`` equal to
r24's), and the final database is r24's, sha1
``20556b9a47fc6866bdcc9130961115fd62d28744``. The GDS differs only as every
rebuild's does, since its header carries the date (r25's differs from r24's
as well). The global-route database of r26 (``9ae742e8``) is not compared,
because its hash differs between identical runs.

Not run in r26: sign-off and the views of the 1.0 GHz grade. Its final
database is r24's, and ``make views`` from that database gave ``views/``
byte for byte with the new view scripts.
