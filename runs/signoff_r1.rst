Sign-off of r1
==============

The full sign-off ran on the final layout of variant ``r1`` with
``signoff run signoff/scrb.toml -j 8 -D build=build/scrb/r1 --out
build/signoff/full --record``. It took 16 minutes and ended:

::

    SIGNOFF FAIL scrb (not signed off): 23 passed; failed: gatesim, rtl,
    crossings, clocks, electrical; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Timing passed in both modes at both corners, with little to spare. Routing,
DRC, LVS, the grid, power and drop passed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS (``core_clk``)
     - +6.3 ps
   * - setup slack, ``accum_loop``
     - +726 ps
   * - hold slack, FF (``core_clk``, a scan input)
     - +0.2 ps
   * - hold slack, ``accum_loop``
     - +15 ps
   * - router markers, DRC
     - 0, passed
   * - cell area, utilization
     - 8,424 um2, 56.0%
   * - wire length, vias
     - 423,368 um, 654,226
   * - power on the workload
     - 44.3 mW (27.3 mW of it the SRAMs)
   * - static drop
     - 1.05% (7.3 mV)
   * - ``bench_stripe_cycles``
     - 2,048

Failed
------

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - clocks
     - clock pin slew at TT up to 144.6 ps (limit 60), 126 of 8,169 pins
     - some leaf nets of the tree, not yet diagnosed, for example
       ``clknet_4_3_0__49086_`` (a BUFx8 with 7 pins over 40 um)
   * - electrical
     - 46 pins over the Liberty limit of 320 ps at SS, worst 395 ps
     - data and scan nets that routing made longer than the global route's
       estimate
   * - crossings
     - 86 crossings with no ``[[crossing]]`` entry
     - the configuration lists none yet
   * - rtl
     - 4,952 of 7,631 registers differ
     - the layout is of WINDOW_DEPTH 8, and the committed RTL now defaults
       to 9
   * - gatesim
     - 22 of 24 runs fail
     - ``ring_in_ready`` high during ring reset from random starts, and
       2,112 cycles a stripe in the orders run, both on the depth 8 netlists

Each stands in ``signoff/pending``. ``runs/signoff.csv`` holds the recorded
figures. The project's own scripts then ran on the same layout (``make
signoff-scripts FLOW_VARIANT=r1``). The scan shift and four-state checks
passed. The targets script failed on the insertion limit: five registers
reach 353.8 to 354.2 ps at SS against 350 (mean 286.6 ps, SRAM clocks 216 to
307 ps, ``core_clk`` skew 137.9 ps at SS). The notify latency was 3 cycles.

Not checked
-----------

No ECO was run, so the slew misses are still in the layout. The layout is
not of the committed RTL, which is now depth 9, so this run signs off
nothing about that design.
