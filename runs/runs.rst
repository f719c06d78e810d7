Runs
====

Runs named r are the 1.0 GHz grade ``scrb``, at WINDOW_DEPTH 8 up to r1
and at 9 from the depth 9 placement on. Runs named g are the 1.1 GHz grade
``scrb_1100`` at a core period of 909 ps, on the same RTL (depth 9), and s and
b are studies for it. Run o1 is a bench study of fetch orders. Slack is at SS with 5% OCV and
30 ps of setup uncertainty, in functional mode. Through detailed placement the
clocks are ideal, the wires are estimated from placement and hold is at FF.
From the clock tree on, the clocks are propagated and the figures are the
flow's own over both corners, with ``scan_en`` free: placement estimates after
the tree, global-route estimates after global routing, and the final report's
extraction for the final views. Overflow is that of global placement through
placement and of global routing after it. DRC is the detailed router's marker
count. Area is the standard cell area without the SRAMs (5,618 um2), fill
cells and taps. The ``r1`` runs are the variant built from the base placement
of whole design 4, and ``r2`` is the base variant built from an empty
folder at depth 9. Sign-off figures are in ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - flow bring-up
     - window, lock and queue empty
     - macro placement (MPL-0006)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``macro_halo.rst``
   * - flow bring-up
     - window, lock and queue empty
     - power grid, stopped after 30 min
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``pdn_twice.rst``
   * - flow bring-up
     - window, lock and queue empty
     - detailed placement
     - not timed
     - not timed
     - not timed
     - 0.10
     - n/a
     - 2,330
     - none
   * - whole design 1
     - all units
     - floorplan, unreadable constraints (STA-0560)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``scan_swap_constraints.rst``
   * - whole design 2
     - all units
     - detailed placement
     - +76.0
     - 0
     - -13.2
     - 0.10
     - n/a
     - 7,584
     - ``place_depth8.rst``
   * - whole design 3
     - all units, clean rebuild
     - detailed placement
     - +76.0
     - 0
     - -13.2
     - 0.10
     - n/a
     - 7,584
     - ``place_depth8.rst``
   * - whole design 4
     - all units
     - detailed placement
     - +66.5
     - 0
     - -14.8
     - 0.10
     - n/a
     - 7,584
     - ``place_depth8.rst``
   * - whole design 5
     - all units
     - detailed placement
     - +78.5
     - 0
     - -11.8
     - 0.10
     - n/a
     - 7,575
     - ``place_depth8.rst``
   * - whole design 6
     - all units
     - detailed placement
     - +26.8
     - 0
     - -14.0
     - 0.10
     - n/a
     - 7,576
     - ``place_depth8.rst``, ``grid_pitch.rst``
   * - r1 clock tree 1
     - all units
     - clock tree, stopped in the hook (EST-0104)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``clock_tree.rst``
   * - r1 clock tree 2
     - all units
     - clock tree, stopped in the hook after repair
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``clock_tree.rst``
   * - r1 clock tree 3
     - all units
     - clock tree, SRAM buffers at the SRAM pins, 610 registers over 350 ps
     - +11.3
     - 0
     - +17.5
     - n/a
     - n/a
     - not read
     - ``clock_tree.rst``
   * - r1 clock tree 4
     - all units
     - clock tree, SRAM buffers at their feeding drivers
     - +33.8
     - 0
     - +15.9
     - n/a
     - n/a
     - not read
     - ``clock_tree.rst``
   * - r1 global route
     - all units
     - global route with repair
     - +3.2
     - 0
     - +4.6
     - 0
     - n/a
     - 8,540
     - ``route_r1.rst``
   * - r1 detailed route 1
     - all units
     - detailed route, stopped after 7 passes (double width on clock root nets)
     - n/a
     - n/a
     - n/a
     - 0
     - 2,500
     - 8,540
     - ``route_r1.rst``
   * - r1 final
     - all units
     - GDS
     - +6.3
     - 0
     - -0.7
     - 0
     - 0
     - 8,540
     - ``route_r1.rst``
   * - r1 sign-off
     - all units, depth 8
     - sign-off, FAIL (gatesim, rtl, crossings, clocks, electrical)
     - +6.3
     - 0
     - +0.2
     - 0
     - 0
     - 8,424
     - ``signoff_r1.rst``
   * - depth 9
     - all units, WINDOW_DEPTH 9 (d265e08)
     - detailed placement
     - +59.6
     - 0
     - -13.5
     - not read
     - n/a
     - 7,923
     - ``place_depth9.rst``
   * - r2 clock tree 1
     - frozen RTL, depth 9
     - clock tree, 157 registers over 350 ps, stopped in global routing
     - +4.0
     - 0
     - n/a
     - n/a
     - n/a
     - not read
     - ``route_r2.rst``
   * - r2 final
     - frozen RTL, depth 9
     - GDS, three delay buffers removed
     - +7.0
     - 0
     - +6.2
     - 0
     - 0
     - 8,994
     - ``route_r2.rst``
   * - r2 sign-off 1
     - frozen RTL, depth 9
     - sign-off of a final database written after extraction, FAIL (routing, DRC, LVS, clocks)
     - +7.0
     - 0
     - +5.9
     - 0
     - 0
     - 8,877
     - ``route_r2.rst``
   * - r2 sign-off 2
     - frozen RTL, depth 9
     - sign-off, FAIL (clocks, record), electrical open
     - +7.0
     - 0
     - +5.9
     - 0
     - 0
     - 8,877
     - ``route_r2.rst``
   * - r3 clock tree 1
     - frozen RTL, depth 9
     - global route, every tree buffer moved, stopped in hold repair
     - n/a
     - n/a
     - -192
     - 0
     - n/a
     - not read
     - ``clock_tree_r3.rst``
   * - r3 clock tree 2
     - frozen RTL, depth 9
     - global route, as 1, SRAM clock within 30 ps, stopped in hold repair
     - n/a
     - n/a
     - -460
     - 0
     - n/a
     - not read
     - ``clock_tree_r3.rst``
   * - r3 clock tree 3
     - frozen RTL, depth 9
     - global route, as 2, buffers by gates and ports kept, stopped in hold repair
     - n/a
     - n/a
     - -237
     - 0
     - n/a
     - not read
     - ``clock_tree_r3.rst``
   * - r3 clock tree 4
     - frozen RTL, depth 9
     - global route, leaf buffers only, 15 um, stopped in hold repair
     - n/a
     - n/a
     - -322
     - 0
     - n/a
     - not read
     - ``clock_tree_r3.rst``
   * - r2 clean rebuild
     - frozen RTL, depth 9, commit 73f8e9e
     - ``make signoff`` in a clean clone, OPEN (clocks, electrical)
     - +7.0
     - 0
     - +5.9
     - 0
     - 0
     - 8,877
     - ``route_r2.rst``
   * - r4
     - frozen RTL, depth 9
     - global route, BUFx16f leaves of 40, gate clusters of 4, chains by leaf, stopped in detailed route
     - n/a
     - n/a
     - -128 (-77 after repair)
     - 0
     - n/a
     - not read
     - ``clock_tree_r4.rst``
   * - r5
     - frozen RTL, depth 9
     - global route, as r4 with leaves split at the SRAM row and hold margin by path, stopped in hold repair
     - n/a
     - n/a
     - -237
     - 0
     - n/a
     - not read
     - ``clock_tree_r5.rst``
   * - r6
     - frozen RTL, depth 9
     - global route, r2's tree with chains by leaf and hold margin by path, stopped in hold repair
     - n/a
     - n/a
     - -202
     - 0
     - n/a
     - not read
     - ``clock_tree_r5.rst``
   * - r7
     - frozen RTL, depth 9
     - clock tree, as r5 with channel buffers above the row, 395 ps at the latest register, stopped
     - n/a
     - n/a
     - not reached
     - n/a
     - n/a
     - not read
     - ``clock_tree_r5.rst``
   * - r9
     - frozen RTL, depth 9
     - global route, r2's clustering with BUFx16f and BUFx12, stopped in hold repair
     - n/a
     - n/a
     - -150
     - 0
     - n/a
     - not read
     - ``clock_tree_r5.rst``
   * - r10
     - frozen RTL, depth 9
     - global route with M6 and M7 at full capacity, BUFx16f and BUFx12, stopped in detailed route
     - n/a
     - n/a
     - -10.5
     - 0
     - n/a
     - not read
     - ``clock_tree_r11.rst``
   * - r11
     - frozen RTL, depth 9
     - GDS, as r10 with chains by leaf and hold margin by path; timing checks and targets script only
     - -50.8
     - -1,353
     - +8.0
     - 0
     - 0
     - not read
     - ``clock_tree_r11.rst``
   * - r12
     - frozen RTL, depth 9, commit a1a4a1a
     - ``make signoff`` in a clean clone, stopped in detailed route; its global route equals r11's (same database hash)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - not read
     - ``route_r13.rst``
   * - r13
     - frozen RTL, depth 9, commit 1f51b8d and the ECO of 483d034
     - GDS and sign-off, as r11 with 40 ps of setup slack kept in every repair; the layout of record
     - +23.9
     - 0
     - +6.8
     - 0
     - 0
     - 8,578
     - ``route_r13.rst``
   * - r14
     - frozen RTL, depth 9
     - detailed route, as r13 with 60 ps of setup margin, stopped once r13 passed
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - not read
     - ``route_r13.rst``
   * - r15
     - frozen RTL, depth 9, commit 10f11cf
     - ``make signoff`` in a clean clone with an empty HOME, then the release run; the same layout and figures as r13
     - +23.9
     - 0
     - +6.8
     - 0
     - 0
     - 8,578
     - ``route_r13.rst``
   * - r16
     - frozen RTL, depth 9, commit 180b610
     - ``make signoff`` in a clean clone, stopped in detailed route when the views and tests of release 1.0.1 landed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not read
     - ``release_1.0.1.rst``
   * - r17
     - frozen RTL, depth 9, commit 4906cd3
     - ``make signoff`` in a clean clone with an empty HOME, then the release run of 1.0.1; the same layout and figures as r13
     - +23.9
     - 0
     - +6.8
     - 0
     - 0
     - 8,578
     - ``release_1.0.1.rst``, ``worst_paths_r13.rst``
   * - r18
     - frozen RTL, depth 9, commit 98f61d8 to 4109619
     - tree and global route from r17's placement: scan chains restitched by leaf, hold margins by path class with delay cells, ``BUFx6f`` sink clusters, no dummy loads, power recovery at global route
     - not read
     - not read
     - not read
     - not read
     - n/a
     - 8,120
     - ``recovery_r18.rst``
   * - r19
     - frozen RTL, depth 9, commit 3ade725
     - tree and global route from r17's placement, as r18 with every register-driving clock buffer ``BUFx6f``; global route again at ab4b56c without power recovery
     - +40.2
     - not read
     - +7.5
     - not read
     - n/a
     - 8,096
     - ``recovery_r18.rst``
   * - r20
     - frozen RTL, depth 9, commit 4109619 to ab4b56c
     - synthesis to global route, as r18 with reset-with-enable registers gated
     - +0.5
     - not read
     - +1.1
     - not read
     - n/a
     - 8,087
     - ``recovery_r18.rst``
   * - r21
     - frozen RTL, depth 9, commit ab4b56c
     - tree and global route from r20's placement, as r19
     - +0.5
     - not read
     - +8.0
     - not read
     - n/a
     - 8,034
     - ``recovery_r18.rst``
   * - r22
     - frozen RTL, depth 9, commit 2c097ea, ECO from 3621fe8
     - ``make signoff`` in a clean clone: the recovery flow of r19 with hold margins of 12 and 8 ps after global routing; 28 sign-off checks passed, clock-pin slew missed below the accumulator's gates
     - +38.2
     - 0
     - +8.3
     - 0
     - 0
     - 8,106
     - ``route_r22.rst``
   * - r23
     - frozen RTL, depth 9, commit e77417e
     - ``make signoff`` in a clean clone from r22's placement, with ``BUFx16f`` leaves below the accumulator's entry gates; 29 sign-off checks passed, views and record not yet renewed
     - +20.5
     - 0
     - +2.6
     - 0
     - 0
     - 8,123
     - ``route_r22.rst``
   * - r24
     - frozen RTL, depth 9, commit 00e6800
     - ``make signoff`` in a clean clone from r23's routed database, with the ECO's swap of a register that drives a hold miss; 29 sign-off checks passed, failed only the views and record before they were committed; layout of record of release 1.1
     - +20.5
     - 0
     - +8.3
     - 0
     - 0
     - 8,123
     - ``route_r24.rst``
   * - r25
     - frozen RTL, depth 9, commit b637b8d
     - ``make signoff`` in a clean clone from an empty folder: rebuilt r24's final database, SIGNOFF PASS with 31 checks passed
     - +20.5
     - 0
     - +8.3
     - 0
     - 0
     - 8,123
     - ``release_1.1.rst``
   * - r26
     - frozen RTL, depth 9, commit 3c8f3fc
     - ``make final`` with the shared scripts of both grades, from synthesis: every stage's database and the final one equal r24's and r25's
     - +20.5
     - 0
     - +8.3
     - 0
     - 0
     - 8,123
     - ``rebuild_r26.rst``
   * - r27
     - mended RTL, depth 9, commit d268619
     - ``make signoff`` in a clean clone; the core sized from the mended netlist gave a die of 28,005 um2 against the goal's 27,980; stopped in clock tree synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``route_r31.rst``
   * - r28
     - mended RTL, depth 9, commit 6b9abe5
     - ``make signoff`` in a clean clone in release 1.1's die and core; routed clean; sign-off at c47be43 passed 27 checks and failed clocks (96.1 ps clock-pin slew), crossings and rebuilt (configuration) and record; pins moved from release 1.1's
     - +9.9
     - 0
     - +9.4
     - 0
     - 0
     - 8,131
     - ``route_r31.rst``
   * - r29
     - mended RTL, depth 9, commit 93ac03a
     - ``make signoff`` in a clean clone with release 1.1's pins; stopped after the final database: a 136-load net at 390 ps of slew and 64 ps of clock-pin slew
     - -12.5
     - n/a
     - +7.7
     - 0
     - 0
     - n/a
     - ``route_r31.rst``
   * - r30
     - mended RTL, depth 9, commit 5f618a6
     - from r29's placement with the far-leaf rule on registers and clock gates; 105 registers later than 350 ps after the tree; stopped in global routing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``route_r31.rst``
   * - r31
     - mended RTL 4bc9626, depth 9, flow b915f01
     - ``make signoff`` from r29's placement; record run at 20e89dd: SIGNOFF PASS, 30 checks passed; layout of record of the mended RTL
     - +41.6
     - 0
     - +8.3
     - 0
     - 0
     - 8,127
     - ``route_r31.rst``
   * - r32
     - mended RTL 4bc9626, depth 9, commit 7613c28
     - ``make signoff`` in a clean clone from an empty folder, exit 0 in 2 h 03 min: every flow database equals r31's; SIGNOFF PASS, 31 checks passed, 16 of 16 record figures matched
     - +41.6
     - 0
     - +8.3
     - 0
     - 0
     - 8,127
     - ``route_r31.rst``
   * - s1
     - frozen RTL, depth 9, r24's layout
     - study: r24 and its synthesis netlist timed at 909 ps; 268 endpoints fail, 223 of them from ``u_window.head0_tag[0]`` (``_98065_``) through its 122-load net
     - -70.5
     - -11,253
     - +8.3
     - n/a
     - n/a
     - 8,123
     - ``study_1100_layout.rst``
   * - s2
     - frozen RTL, depth 9
     - study: thirteen ABC mappings at 909 ps; the flow's synthesis is release 1.1's netlist, and no mapping under the 52.0% start beats it once placed
     - +20.4
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - ``study_1100_synth.rst``
   * - b1
     - frozen RTL, depth 9, bench of release 1.1
     - study: the locked bench at core periods from 1.0 to 0.909 ns; ``core_reset`` and ``ring`` fail at 0.909 ns on the bench's own 10:1 assumptions
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``bench_1100.rst``
   * - o1
     - RTL 4bc9626, depths 9 and 12, commit b0d6a35
     - study: ``make orders-rate``, 5,900 bench runs of fetch orders; orders within the fetch rules stay within the Throughput section's tables plus 20 cycles a stripe (16-member 2,064 at most), and orders that break a rule take up to 2,314 (a granule overtaken) and 2,547 (the stripe after next opened early) at N = 16
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``fetch_orders_rate.rst``
   * - g1
     - frozen RTL, depth 9, commit bda6b03
     - ``make LEVEL=scrb_1100 signoff`` from an empty folder at 909 ps; 24 sign-off checks passed, setup at SS +7.8 ps on ``eg_tready`` and clock-pin slew 68.0 ps on two wide leaves failed
     - +7.8
     - 0
     - +9.2
     - 0
     - 0
     - 8,130
     - ``route_g1.rst``
   * - g3
     - frozen RTL, depth 9, commit d656bf0
     - g1's placement with the wide-leaf rule and the ECO's setup swaps; 26 sign-off checks passed, only the pending ``core_reset`` items failed; layout of record of the 1.1 GHz grade
     - +20.9
     - 0
     - +9.3
     - 0
     - 0
     - 8,130
     - ``route_g3.rst``
