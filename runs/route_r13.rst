Run r13: the frozen RTL to sign-off with the new tree
=====================================================

Run r13 starts from r2's placement and runs the flow of commit 1f51b8d from
the clock tree to GDS at 8 threads: the tree of ``BUFx16f`` and ``BUFx12``
on r2's clusters (``runs/clock_tree_r11.rst``), M6 and M7 at full capacity
in global routing, chains regrouped by leaf, the hold margin by path, and
40 ps of setup slack kept in every repair. The ECO stage of commit 483d034
then swapped one scan flop to SLVT for a slew pin and one port buffer to
RVT for a hold miss.

A clean rebuild of the same flow (r12, ``make signoff`` in a clean clone)
wrote the same databases as the seeded runs after floorplan, detailed
placement, the tree and global routing (database hashes 5cb1e6fd,
e96c3e04, 81122a4d and 21e90ac4 for r11's settings), so a seeded run
stands for a clean build. r12 was stopped in detailed routing when r11
showed its setup miss.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - tree
     - estimate mean 272.2 ps, latest register 310.2 ps, port registers
       within 31.5 ps; 2,436 and 2,016 hold buffers in the two passes
   * - global route
     - no overflow, 573,805 um; setup repaired to +40.2 ps and hold to the
       20 ps margin with 599 buffers; shift paths within one leaf net met
       their 5 ps
   * - detailed route
     - 22,397 violations after the first pass, 0 after the last
   * - ECO (its own extraction)
     - setup +23.9 ps, hold +5.4 ps before and +6.8 ps after, one slew pin
       before and none after

The first final database of r13 had a GDS of dummy cells: the KLayout
technology file in the variant's objects folder was a copy made for the
base variant, whose LEF paths count from a folder one level higher, and
sign-off's LVS found 150,106 cells out of place. The technology file was
made again for r13 and the GDS streamed anew. Seeded variants now need their
own ``klayout.lyt``; a build from an empty folder makes it in place.

Sign-off
--------

``signoff run signoff/scrb.toml -j 8 --record`` on r13's final layout wrote
the figures in ``runs/signoff.csv``. That session ended while the run was in
its ``faults`` check, with every earlier check passed. The figures below come
from r15, the clean rebuild of the same flow (next section), whose layout
and figures are r13's.

.. list-table::
   :header-rows: 1

   * - figure
     - r2
     - r13 (r15)
   * - setup at SS
     - +7.0 ps
     - +23.9 ps
   * - hold at SS, at FF
     - +23.8 ps, +5.9 ps
     - +12.0 ps, +3.5 ps
   * - clock insertion at SS, mean and latest (targets script)
     - 284.9, 368.7 ps
     - 260.9, 304.5 ps
   * - clock-pin slew at TT, port-register skew at SS
     - 42 pins over 60 ps, 58 registers over 50 ps
     - worst 53.3 ps, worst 33.3 ps, none over
   * - cell slew at SS
     - 2 pins over 320 ps
     - worst 319.2 ps, none over
   * - hold buffers
     - 9,413
     - 5,051
   * - cell area without SRAMs and fill
     - 8,877 um2
     - 8,578 um2
   * - utilization (targets script)
     - 55.8%
     - 54.7%
   * - routed wire
     - 441,658 um
     - 468,356 um
   * - power on the workload
     - 44.4 mW
     - 45.5 mW
   * - static IR drop, VDD and VSS
     - 1.05%
     - 1.12% (7.8 mV), 1.05% (7.3 mV)
   * - SLVT cells
     - 97 (0.1%)
     - 194 (0.3%)

The worst setup path at SS ends at a window entry register
(``_98065_`` to ``u_window.entry_beat[0][5]``, +23.9 ps). The worst hold
path at FF runs from ``scan_in[27]`` to the scan input of
``u_accum.g_entry[8].value[139]`` (+3.5 ps), and at SS from ``scan_in[0]``
to ``u_window.entry_timer[2][1]`` (+12.0 ps). The worst cell slew, 319.2 ps
at ``u_egress.arrive_delay[1]`` (scan input), is 0.8 ps inside the limit.

Clean rebuild r15
-----------------

r15 is ``make signoff`` in a clean clone of commit 10f11cf with an empty
HOME, 8 threads, 2 h 19 min in all (detailed routing 44 min). It wrote the
same hold buffer counts (2,436, 2,016 and 599), the same global-route wire
(573,805 um) and the same ECO lines as r13, and every sign-off figure equals
r13's record. Its sign-off gave ``SIGNOFF FAIL`` on one check only: the
``record`` check compared the figures with the record of r2, which was still
the committed one, and found cell area, power and wire length changed. The
lock check had nothing to compare, since the clone had no locked limits
beside it. Once r13's record was committed, the release run of the next
section judged the same layout.

The project's scripts passed on r15 inside ``make signoff``: the views'
two-instance test at SS and FF (and its damaged-view case failed as
expected), scan shift through all 40 chains (211 to 236 flops, 276 shift
cycles), the four-state check (15 ports, 500 idle cycles, no unknown port),
the targets script (write-notify answer in 3 cycles on all 75,039 answers,
utilization 52.0% at floorplan and 54.7% routed, 194 SLVT cells) and the
accumulate paths.

Release run
-----------

``signoff run signoff/scrb.toml --release -j 8`` in the same clone at
commit e72e33a, with the locked limits beside it and an empty HOME, gave
``SIGNOFF PASS`` in 47 min 40 s: 31 checks passed, and frozen, antenna and
levels had nothing to judge. It planted all thirteen project faults, the
three release faults among them, and each was caught. ``record`` passed
16 of 16 against r13's record. The command's lines are in
``runs/signoff_release.rst``.

What the run did not judge, from its own notes:

* The DRC deck ran on 58 of the die's 288 windows, and 41,078 markers in 16
  rules that stock blocks break too were not judged. Two more draws of 58
  windows each (``--only drc --seed 1`` and ``--seed 2``) passed too, and
  the whole die has not been run through the deck.
* Equivalence and the RTL comparison ran with ``scan_en`` low, without the
  scan outputs, and the crossings search left out the shift mode.
* Paths that touch the SRAM, its power and the IR drop are estimates, since
  the SRAM's views are typical only.
