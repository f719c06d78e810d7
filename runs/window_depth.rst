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

Depth 8 held the rate on every order of the first version of the bench, so
the first placement and the first routed run were made at 8.

A later bench run, orders, added two orders with both ports working on two
granules member-major at once. At depth 8 the one that opens the granules in
turn fails the limit:

::

    orders: two granules member-major, opened in pairs, 2081 core cycles per stripe
    orders: two granules member-major, opened in turn, 2112 core cycles per stripe
    BENCH FAIL orders: 2112 cycles per 16-member stripe with the two granules
      member-major, opened in turn order, the limit is 2100

The likely cause, not yet traced cycle by cycle, is that with both granules
open and member-major their eight offsets complete together, so the first
offset of the next granule waits for an entry while the eight drain one a
cycle. The same bench run on copies
of the RTL with the depth's default changed (the bench cannot override it):

.. list-table::
   :header-rows: 1

   * - WINDOW_DEPTH
     - cells at synthesis
     - worst order (cycles per stripe)
     - orders run
   * - 8
     - 53,155
     - 2,112 (opened in turn)
     - fail
   * - 9
     - 55,465
     - 2,066 (opened in pairs)
     - pass
   * - 10
     - not synthesized
     - 2,050 (opened in pairs)
     - pass
   * - 12
     - 62,738
     - not run
     - n/a

Depth 9 is the smallest depth that holds the rate, and it is nearer 50,000
cells than 10 or 12, so the design moves to 9 (8,485 flops, 12,770 um2 at
synthesis, ``make synth FLOW_VARIANT=d9 WINDOW_DEPTH=9``). The routed run r1
was already in detailed routing at depth 8 and was finished there, because
it measures every other item of the sign-off. Its figures are those of depth
8, and the next routed run is at 9.
