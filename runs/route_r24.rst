Run r24: the layout of record of release 1.1
============================================

Run r24 is ``make signoff`` in a clone of commit 00e6800, with an
empty HOME and 8 threads, started from run r23's routed database (copied
and touched in order, so that only the ECO onwards was built). The clone
was made at commit 2710240, whose ECO crashed (below); ``make eco`` was run
again with the ECO script of 00e6800, and the clone was moved to 00e6800
before ``make signoff``, which found the ECO's result up to date. Its flow up
to detailed routing is therefore r23's (commit e77417e), which started from
r22's placed database, whose synthesis and placement equal r17's
(``route_r22.rst``). Commits 2710240 and 00e6800 change only the ECO stage
and the run named in the views' headers: a hold miss
driven straight by a scan register's output makes that register its RVT
twin, when the paths that it launches keep 30 ps of setup at the ECO's own
timing and the endpoint gains.

The layout picture by unit is ``layout_r24_units.png`` and the clock tree
picture ``clock_tree_r24.png``; the worst paths and the timing triage, from
the sign-off of r25, which rebuilt r24 (``release_1.1.rst``), are in
``worst_paths_r24.rst``, and the power and area breakdown in
``power_area_r24.rst``.

Stages
------

From the logs of the variant's work folder (``logs/asap7/scrb/base``):

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - tree (``4_1_cts.log``)
     - estimate at SS: mean 277.1 ps, latest 329.6 ps, none over 350 ps at
       8,489 sinks; port registers within 34.7 ps of their mean; 638 hold
       cells in the tree's repair (1 and 637 in its two passes); scan chains
       restitched by leaf: 40 chains of 198 to 236 flops, 591 hops between
       leaves
   * - global route (``5_1_grt.log``)
     - no overflow, 517,623 um; 28 buffers for 31 slew misses; 114 hold
       cells by path class (8 and 106 in two passes)
   * - detailed route (``5_2_route.log``)
     - 20,714 violations after the first pass, 0 after the last, 415,674 um,
       42 min 20 s
   * - ECO (``5_4_eco.log``, its own extraction)
     - setup +20.5 ps and hold +2.5 ps before; 12 swaps (the register
       ``u_window.drained[1][61]`` to ``SDFHx1_ASAP7_75t_R``, hold at
       ``u_queue.desc_place[5][22]/SI`` 2.5 to 14.4 ps with 88.0 ps of
       setup left on its paths; ten inverters and one buffer to RVT);
       setup +20.5 ps and hold +6.3 ps after, no slew or capacitance miss

The ECO's first version crashed on r24 after the register swap, since that
swap's own timing queries freed the path objects of the earlier list;
commit 00e6800 reads the endpoints into a list first.

Sign-off
--------

Sign-off in ``make signoff`` passed 29 checks and failed two, both expected
of a new layout before its views and record are committed: ``rebuilt``
(the committed views were r13's) and ``record`` (cell area, power and wire
length against r13's record). frozen, antenna and levels had nothing to
judge.

.. list-table::
   :header-rows: 1

   * - figure
     - target of release 1.1
     - r17 (release 1.0.1)
     - r23
     - r24
   * - logic power on the workload (total, SRAMs)
     - at most 16.4 mW
     - 18.2 mW (45.5, 27.3)
     - 15.97 mW (43.27, 27.30)
     - 15.97 mW (43.27, 27.30)
   * - ``cell_area_um2``
     - at most 8,148 um2
     - 8,577.6 um2
     - 8,123.1 um2
     - 8,123.1 um2
   * - hold cells
     - at most 2,525
     - 6,133
     - 1,495
     - 1,495
   * - setup at SS
     - at least +20 ps
     - +23.9 ps
     - +20.5 ps
     - +20.5 ps
   * - hold at SS, TT and FF
     - at least +3.5 ps
     - +12.0, +10.6, +3.5 ps
     - +11.8, n/a, +2.55 ps
     - +24.4, +15.8, +8.3 ps
   * - hold on port paths, worst corner
     - at least +10 ps
     - +3.5 ps at FF (``scan_in[27]``)
     - n/a
     - +23.9 ps at FF (``scan_in[9]``)
   * - worst cell slew
     - at most 315 ps
     - 319.2 ps
     - 307.6 ps
     - 307.6 ps
   * - clock-pin slew at TT
     - at most 60 ps
     - 53.3 ps
     - 58.2 ps
     - 58.2 ps
   * - port-register skew at SS
     - within 50 ps
     - 33.3 ps
     - 38.0 ps
     - 37.9 ps
   * - clock insertion at SS, mean and latest (targets script)
     - at most 350 ps
     - 260.9, 304.5 ps
     - n/a
     - 257.8, 312.5 ps
   * - static IR drop at 4 mW a SRAM
     - at most 2.5%
     - 1.12%
     - 1.21%
     - 1.21% (8.5 mV)
   * - static IR drop at 6.8 mW a SRAM (``make ir-sram-workload``)
     - reported
     - 1.14%
     - n/a
     - 1.24% (8.7 mV)
   * - routed wire
     - n/a
     - 468,356 um
     - 415,660 um
     - 415,665 um
   * - SLVT cells (targets script)
     - at most 28%
     - 194 (0.3%)
     - n/a
     - 87 (0.2%)
   * - utilization, routed (targets script)
     - n/a
     - 54.7%
     - n/a
     - 52.9%

The hold on port paths is the worst minimum slack in sign-off's own timing
tables (``sta.tsv`` of each mode and corner) over the paths that start or
end at a port; at SS it is +52.0 ps (``wn1_stripe[12]``). The worst hold
path at FF runs from ``u_lock.requeue_stripe[23]`` to
``u_queue.requeue_place[1][23]`` (+8.3 ps), and the worst setup path at SS
ends in the window's ``entry_map`` registers (+20.5 ps), as in r23.

The project's scripts passed inside ``make signoff``: the two-instance test
at SS and FF (port groups 1.2 to 11.5 ps below flat, ring link met) with
both damaged-view cases failing as expected, the routed abstract test (186
of 186 nets, 0 violations, 0 pins without access) with both damaged-abstract
cases failing as expected, scan shift through all 40 chains (198 to 236
flops, 276 shift cycles), the four-state check (15 ports, 500 idle cycles,
no unknown port), the targets script (write-notify answer in 3 cycles on all
75,039 answers, utilization 52.0% at floorplan and 52.9% routed, 87 SLVT
cells) and the accumulate paths.

Record
------

With r24's views copied to ``views/`` in the same clone, ``signoff run
signoff/scrb.toml -j 8 --record --out build/signoff/record`` wrote the
figures in ``signoff.csv`` and ended::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  faults       13 of 13 items passed, 341 s
            note: 3 faults are planted only at a release
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_stripe_cycles=2048 synth_cells=55461 die_area_um2=27973 core_area_um2=25965 cell_area_um2=8123.1 wire_length_um=4.1566e+05 power_mw=43.272 period_ns=1 setup_slack_ns=0.020526 hold_slack_ns=0.008309 timed_endpoints=35640 exceptions=10 excepted_endpoints=344 max_delays_ns=1
    SIGNOFF PASS scrb: 30 passed; not applicable: frozen, antenna, levels, record

DRC draws
---------

Sign-off's DRC deck runs on 58 of the die's 288 windows. Two more draws on
r24's final layout, ``signoff run signoff/scrb.toml --only drc --seed 1``
and ``--seed 2`` (4 cores each), passed::

    PASS  drc          3 of 3 items passed, 659 s
            note: the deck ran on 58 of the die's 288 windows; --seed draws others
            note: 39712 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 668 s
            note: the deck ran on 58 of the die's 288 windows; --seed draws others
            note: 40366 markers lie in 16 rules that stock blocks break too, and are not judged
