Window depth
============

The plan sets WINDOW_DEPTH within 8 to 12: first the smallest depths that
hold two beats a cycle on the worst legal fetch orders, then the one nearest
the planned 50,000 cells. Both syntheses below are the flow's own
(``make synth``, SS corner, LVT first, clock gates inferred, before the scan
swap) on the RTL of commit 1a88f3b. The depth-12 run is
``make synth FLOW_VARIANT=d12 WINDOW_DEPTH=12``.

.. list-table::
   :header-rows: 1

   * - WINDOW_DEPTH
     - cells
     - area (um2, with 5,618 of SRAM)
     - flops
     - clock gates
     - 16-member stripe, worst legal order (cycles)
   * - 8
     - 53,155
     - 12,467
     - 8,169
     - 48
     - 2,048 (bench run workload), 2,049 (bench run orders)
   * - 12
     - 62,738
     - 13,773
     - 9,439
     - 56
     - 2,048 (unit bench of the front end, ``tb/unit/front_tb.sv``)

Each entry costs about 2,400 cells and 318 flops, more than the plan's
estimate of 1,700, because the window's per-entry compare and timer logic
grows with the accumulator.

The bench cannot override the design's parameters, so the depth-12 rate is
the front end's unit bench (ingress, lanes, window and accumulator together)
under the same orders. That bench also gave 2,080 cycles at depth 8 for an
order that forces both ports to start every granule together, against 2,064
at depths 9 to 12, which is inside the 2,100 limit.

Depth 8 holds the rate on every order that the top-level bench runs and is
the nearest to 50,000 cells, so the design stays at 8.
