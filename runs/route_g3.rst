Layout of record of the 1.1 GHz grade (run g3)
===============================================

Run g3 is g1's placement taken again through the tree, routing, ECO, final
database, views and sign-off with the two settings that g1's misses asked
for (``route_g1.rst``): clock leaves whose registers span more than 75 um
get ``BUFx16f``, and the ECO reads the constraints again on the extracted
tree and swaps every path below 20 ps of setup to SLVT. The flow is that of
commit d656bf0 at 7 threads, in a copy of the working tree with g1's build
folder up to ``3_place``. Its views were committed as built.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - g1
     - g3
   * - tree: wide leaves given ``BUFx16f``
     - 0
     - 2
   * - tree, repair (setup from -120.1 ps)
     - +40.3 ps, 315 resized, 31 buffers
     - the same
   * - hold buffers after the tree
     - 361
     - 367
   * - global routing, after repair
     - +40.3 ps, 145 resized, 14 buffers
     - +40.2 ps, 161 resized, 12 buffers
   * - hold buffers at global routing
     - 70
     - 128
   * - detailed routing
     - 0 violations
     - 0 violations
   * - ECO, hold
     - 3 registers to RVT, hold 5.1 to 8.3 ps
     - 5 registers to RVT, hold 3.8 to 8.2 ps
   * - ECO, setup
     - none
     - 6 endpoints, 27 cells to SLVT, setup 5.0 to 20.9 ps
   * - sign-off setup at SS
     - +7.8 ps
     - +20.9 ps

The ECO's lines for the setup swaps:

.. code-block:: text

   ECO before setup swaps: setup 5.0 ps, hold 8.2 ps, slew violations 0, capacitance violations 0
   ECO: 11 endpoints below 20 ps of setup
   ECO: setup at u_egress.eg_tdata[33]$_DFFE_PP_/D 5.0 to 48.6 ps, 5 cells to SLVT
   ECO: setup at u_lock.sample_stripe[0][42]$_DFF_P_/D 12.8 to 26.9 ps, 2 cells to SLVT
   ECO: setup at u_window.entry_map[0][75]$_DFF_P_/D 15.6 to 79.3 ps, 14 cells to SLVT
   ECO after setup swaps: setup 20.9 ps, hold 8.2 ps, slew violations 0, capacitance violations 0

Eleven endpoints were listed and six swapped. The others had passed 20 ps
through the swaps of an earlier endpoint's path.

Sign-off
--------

``signoff run signoff/scrb_1100.toml --record`` on g3's final database, with
the views in place, gave 26 checks passed and failed only bench, coverage,
mutants and gatesim. Each of these fails on ``+test=core_reset`` alone
(run b1), and each stands in the project's pending list, which the clone of
this run did not yet hold. Under that list the verdict is SIGNOFF OPEN.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 356 s
   PASS  clocks       16 of 16 items passed, 1291 s
   PASS  faults       11 of 11 items passed, 421 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL scrb_1100 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - g3
     - source
   * - setup at SS, worst
     - +20.9 ps (``wn1_stripe[2]`` to ``u_lock.sample_stripe[0][34]``)
     - sign-off
   * - setup at SS, between registers
     - +38.6 ps
     - sign-off's timing tables
   * - setup at SS on SRAM pins (estimate, typical view)
     - +347.9 ps (``u_syndrome.u_buf1_q.u_mem/wd_in[72]``)
     - sign-off's timing tables
   * - ``accum_loop`` setup at SS
     - +224.6 ps
     - ``make accum-paths``
   * - hold at SS, TT and FF
     - +20.3, +18.3, +9.3 ps
     - sign-off
   * - hold on port paths
     - +28.4 ps at FF (``scan_in[5]``)
     - sign-off's timing tables
   * - worst cell slew
     - 284.8 ps at SS
     - sign-off
   * - clock-pin slew at TT
     - 55.0 ps (at most 60)
     - sign-off
   * - port-register skew at SS
     - 41.4 ps (at most 45.45)
     - sign-off
   * - power on the workload
     - 45.85 mW, SRAMs 28.38, logic 17.48
     - sign-off
   * - ``cell_area_um2``
     - 8,130.4 um2
     - sign-off
   * - IR drop, SRAMs at 4 mW
     - 0.90% VDD, 1.14% VSS
     - sign-off
   * - IR drop, SRAMs at 7.1 mW
     - 0.93% VDD, 1.16% VSS
     - ``make LEVEL=scrb_1100 ir-sram-workload``
   * - routed wire
     - 415,932 um
     - sign-off
   * - pair test at SS and FF
     - passes, port groups 1.2 to 13.0 ps below flat
     - ``make test-views``
   * - abstract route
     - 186 of 186 nets, 0 violations
     - ``make test-abstract``
   * - slot
     - ``views/scrb_1100.lef`` equals ``views/scrb.lef`` (236.529 by 118.265
       um, 685 signal pins, 2 supply pins, 445 obstruction rectangles)
     - ``make test-slot``

The pictures are ``layout_g3_units.png`` and ``clock_tree_g3.png``.

Not yet run on g3: ``make signoff`` of both grades from one clean checkout,
and the release run of either configuration.
