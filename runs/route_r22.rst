Routed runs of the recovery flow (r22, r23)
============================================

Run r22 is ``make signoff`` in a clean clone of commit 2c097ea, moved to
3621fe8 (the ECO's hold swaps of any gate, see below) before its ECO stage
began, with an empty HOME and 8 threads. Synthesis and placement equal
r17's (the placed database has the same hash), so everything it changed
starts at the clock tree. The flow is the one chosen in
``recovery_r18.rst``: scan chains restitched by leaf after the tree, hold
margins by path class with the kit's delay cells, ``BUFx6f`` at every leaf,
no dummy loads.

Sign-off of r22
---------------

Sign-off passed 28 checks and failed three. Two were expected of a new
layout: the committed views and the recorded figures are still r13's. The
third is real: five leaves below the accumulator's entry gates reached 63
to 85 ps of clock-pin slew at TT against sign-off's 60 ps::

    FAIL  clocks       14 of 16 items passed, 795 s
            fail slew/func/TT: 84.97 ps (at most 60), u_accum.g_entry[7].value[114]$_DFF_P_/CLK; 53 of 8485 pins over
    FAIL  record       13 of 16 items passed, 0 s
            fail cell_area_um2: 8106.3, recorded as 8577.6 (within 172)
            fail power_mw: 43.191, recorded as 45.533 (within 0.911)
            fail wire_length_um: 4.1576e+05, recorded as 4.6836e+05 (within 9.37e+03)
    SIGNOFF FAIL scrb (not signed off): 28 passed; failed: clocks, rebuilt, record; not applicable: frozen, antenna, levels

Those leaves route through the accumulator's dense rows. Their slew was
not foreseen on placement estimates, where the worst of them read 61 ps at
SS and other leaves up to 68 ps, so no rule on estimated slew or on the
spread of the sinks picks them out. From commit e77417e the leaves below
the accumulator's entry gates keep ``BUFx16f`` (``CLOCK_LEAF_BUFFER_ACCUM``),
as in r17, where no clock pin passed 53.3 ps. Run r23 builds that flow.

.. list-table::
   :header-rows: 1

   * - figure
     - r17 (release 1.0.1)
     - r22
   * - setup at SS
     - +23.9 ps
     - +38.2 ps
   * - hold at SS and FF
     - +12.0 and +3.5 ps
     - +19.9 and +8.3 ps
   * - output hold at FF
     - n/a
     - +42.9 ps
   * - worst cell slew
     - 319.2 ps
     - 295.3 ps
   * - clock insertion at SS, mean and latest
     - 260.9 and 304.5 ps
     - 258.5 and 310.7 ps
   * - power on the workload, SRAMs, logic
     - 45.5, 27.3, 18.2 mW
     - 43.2, 27.3, 15.9 mW
   * - ``cell_area_um2``
     - 8,577.6 um2
     - 8,106.3 um2
   * - hold cells
     - 6,133
     - 1,496
   * - routed wire
     - 468,356 um
     - 415,760 um
   * - static IR drop at 4 mW a SRAM
     - 1.12%
     - 1.20%
   * - SLVT cells
     - 194 (0.3%)
     - 87 (0.2%)
   * - scan chains
     - 40 of 211 to 236
     - 40 of 198 to 236

The ECO's own session read hold at +5.0 ps before its swaps and +7.1 ps
after them. The swaps were of inverters that drive the queue's place
registers, which the earlier ECO left alone because it slowed only
buffers, and the hold cells are now RVT delay cells that it cannot slow.

The hand-off views, their two-instance and routing tests, the scan shift,
xcheck and targets scripts ran as part of ``make signoff`` and passed; the
views differ from the committed ones, as above.

Sign-off of r23
---------------

Run r23 is ``make signoff`` in a clean clone of commit e77417e, started
from r22's placed database (the same synthesis and placement, copied and
touched so that only the tree onwards was built), with an empty HOME and 8
threads. 99 leaves below the accumulator's entry gates are ``BUFx16f`` and
147 others ``BUFx6f``. Sign-off passed 29 checks, and failed only on the
committed views and recorded figures, which are still r13's::

    PASS  clocks       16 of 16 items passed, 674 s
    PASS  slack        36 of 36 items passed, 166 s
    PASS  drc          3 of 3 items passed, 1112 s
    PASS  faults       13 of 13 items passed, 394 s
    FAIL  record       13 of 16 items passed, 0 s
    SIGNOFF FAIL scrb (not signed off): 29 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels

.. list-table::
   :header-rows: 1

   * - figure
     - target of release 1.1
     - r17 (release 1.0.1)
     - r23
   * - logic power on the workload (total, SRAMs)
     - at most 16.4 mW
     - 18.2 mW (45.5, 27.3)
     - 15.97 mW (43.27, 27.30)
   * - ``cell_area_um2``
     - at most 8,148 um2
     - 8,577.6 um2
     - 8,123.1 um2
   * - hold cells
     - at most 2,525
     - 6,133
     - 1,495
   * - setup at SS
     - at least +20 ps
     - +23.9 ps
     - +20.5 ps
   * - hold at SS and FF
     - at least +3.5 ps
     - +12.0 and +3.5 ps
     - +11.8 and **+2.55 ps**
   * - output hold at FF
     - at least +10 ps
     - n/a
     - +43.1 ps
   * - worst cell slew
     - at most 315 ps
     - 319.2 ps
     - 307.6 ps
   * - clock-pin slew at TT
     - at most 60 ps
     - 53.3 ps
     - 58.2 ps
   * - port-register skew at SS
     - within 50 ps
     - 33.3 ps
     - 38.0 ps
   * - static IR drop at 4 mW a SRAM
     - at most 2.5%
     - 1.12%
     - 1.21%
   * - routed wire
     - n/a
     - 468,356 um
     - 415,660 um

Hold at FF misses the release's +3.5 ps by 0.95 ps on one shift hop,
``u_window.drained[1][61]`` to ``u_queue.desc_place[5][22]/SI``, which
crosses leaves and is driven by the register itself. The ECO slows only
gates and buffers, so it left that hop alone (its own session read +2.5
ps before and after). Setup lost 18 ps against r22 on the window's
``entry_map`` paths, whose capture registers sit under the faster leaves.
The targets script, the views and their tests of r23 had not finished
when this record was written.
