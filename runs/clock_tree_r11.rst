Runs r10 and r11: the clock nets cross the SRAM row again
=========================================================

Every tree of runs r3 to r9 that changed r2's failed hold in global routing,
and each time the cause was one clock net between a channel and the column
east of the row that the router took over the top of the row
(``runs/clock_tree_r5.rst``). The SRAMs obstruct M1 to M4 only, so such a
net can cross them on M6, and in r2's routed layout it does.

Cause
-----

Global routes of r9's tree in sessions of our own, loaded after pin access,
with one setting changed each time. The figure is the highest point of the
guides of ``clknet_leaf_1_core_clk``, whose loads lie between y = 27 and
62 um:

.. list-table::
   :header-rows: 1

   * - setting
     - guides
     - highest guide (um)
   * - as the flow (adjustment 0.25 on M2 to M7)
     - 140
     - 109.4
   * - without the net's ``clock_root`` rule
     - 154
     - 116.9
   * - adjustment 0.25 on M2 to M5, none on M6 and M7
     - 56
     - 62.1

The quarter of capacity that the adjustment takes from M6 is what drives the
net round the row: over the SRAMs M6 is the only layer that crosses, the
power straps take part of it, and the read and write data of the wrappers
take the rest. M6 and M7 are 22% and 3% used, so the flow now keeps them at
full capacity (``flow/route_layers.tcl``).

Runs
----

Both runs start from r2's placement, build the tree with ``BUFx16f`` and
``BUFx12`` on r2's clusters, trim delay buffers while a register arrives
after 315 ps, and route with the new adjustment, at 6 threads. r11 also
regroups the chains by leaf and repairs hold by path, as r5 and r6 did.

.. list-table::
   :header-rows: 1

   * - figure
     - r2
     - r10
     - r11
   * - tree estimate, mean and max (ps)
     - 295.4, 337.5
     - 272.2, 310.2
     - 272.2, 310.2
   * - port registers off the mean (ps)
     - 40.1
     - 31.5
     - 31.5
   * - hold buffers at the tree
     - 9,365
     - 10,779
     - 5,531 (2,436 and 3,095)
   * - global-route wire (um)
     - 554,087
     - 523,536
     - 572,892
   * - global-route hold against the margin, before repair (ps)
     - -56.8
     - -10.5
     - -13.3
   * - hold buffers in global routing
     - 48
     - 569
     - 414

Both trees now pass global routing, and r11 needs 5,945 hold buffers in
all, against r2's 9,413. r10 was stopped in detailed routing to make room
for the clean rebuild of r11's flow; r11 went on to GDS.

r11 routed
----------

Detailed routing ended with no violation. Sign-off's timing checks and the
targets script on r11's final layout (``signoff run --only timing``):

.. list-table::
   :header-rows: 1

   * - figure
     - r2
     - r11
   * - clock insertion at SS, mean and max (targets script, 5% derate)
     - 284.9, 368.7 ps
     - 259.4, 301.6 ps
   * - clock-pin slew at TT (bar 60 ps)
     - 197.4 ps, 42 pins over
     - none over
   * - port registers off the mean (bar 50 ps)
     - 61.1 ps, 58 over
     - none over
   * - setup at SS
     - +7.0 ps
     - -50.8 ps, 58 endpoints
   * - hold at FF
     - +5.9 ps
     - +8.0 ps
   * - pins over the 320 ps slew limit after the ECO
     - 2
     - 1 (320.1 ps)

The tree now meets all three clock bars. Setup fails on the input
``eg_tready``, whose net reaches 58 egress output registers:

::

    eg_tready (in) -> hold9836, hold7678, hold9837 -> input42 -> hold7679
      -> _52860_ NOR2 -> _52861_ AOI21 -> place4978 BUFx12, 83 loads, 265 ps slew
      -> _90496_ OA211 -> ... -> u_egress.eg_tdata[102]/D      -50.8 ps (SS)

Four hold buffers (147 ps) stand on the input's shared net. The tree stage's
second hold pass and the global-route stage repair hold while keeping only
0 ps of setup slack on estimated wires, and the routed wires took the rest.
r13 keeps 40 ps of setup slack in every repair (``SETUP_SLACK_MARGIN``),
hold passes included.
