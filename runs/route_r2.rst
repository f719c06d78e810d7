Run r2: depth 9 to GDS
======================

Run r2 is the first routed run of the frozen RTL (WINDOW_DEPTH 9). It was
built in the base variant from an empty build folder: ``make place`` at
commit 4bd5dcf, then ``make route`` and ``make final`` with the clock tree
hook of commit e3a93de and the ECO of commit efbed10. Flow figures are the
flow's own (placement estimates after the tree, global-route estimates after
global routing, the final report's extraction at the end). Sign-off figures
are from ``signoff run signoff/scrb.toml -j 8 --out build/signoff/full``.

Changes from r1
---------------

* The bench's clocks start low, which cleared the gate-level failures from
  random starts (see below).
* Repair keeps a 20% slew margin (``SLEW_MARGIN``), because r1 had 46 slew
  misses after routing.
* Leaf buffers more than 20 um from their registers moved to them after the
  tree (36 buffers).
* The crossings have their four ``[[crossing]]`` entries.

Clock tree
----------

The first tree of r2 had 157 registers over the insertion limit:

::

    clock arrival at 8489 sinks (slow): mean 306.6 ps, min 131.2 ps,
      max 360.1 ps, spread 228.9 ps, 157 over 350 ps

The latest registers sat behind clock gates, and three of the tree
builder's delay buffers (113 ps) stood between the port and the gate:

::

    delaybuf_7_core_clk/Y (BUFx12_ASAP7_75t_L)   32.8  141.8
    clkbuf_leaf_4_core_clk/Y (BUFx12_ASAP7_75t_L) 36.3  178.1
    delaybuf_2_core_clk/Y (BUFx12_ASAP7_75t_L)   42.5  220.6
    delaybuf_1_core_clk/Y (BUFx12_ASAP7_75t_L)   38.1  258.6
    _98047_/GCLK (ICGx2_ASAP7_75t_L)             26.2  284.9

The builder's latency balancing had overshot. ``flow/clock_post.tcl`` now
removes the delay buffer nearest to each register that arrives after 340 ps,
and the tree was built again (the run above it was stopped in global
routing):

.. list-table::
   :header-rows: 1

   * - tree
     - mean (ps)
     - max (ps)
     - over 350 ps
     - hold buffers
     - setup WNS (ps)
   * - as built
     - 306.6
     - 360.1
     - 157
     - 9,988
     - +4.0
   * - three delay buffers removed
     - 295.4
     - 337.5
     - 0
     - 9,365
     - +4.0

Routing
-------

Global routing had no overflow (22.3% of the resources used, 554,087 um).
Its repair found 117 slew misses and one capacitance miss and inserted 236
buffers, and it left setup at +0.23 ps. Hold repair stopped within its 20 ps
margin (RSZ-0064) at +19.6 ps. Detailed routing took 28.5 minutes at 8
threads and ended with no violations.

ECO
---

::

    ECO before: setup 7.0 ps, hold 6.2 ps, slew violations 2, capacitance violations 0
    ECO: _54866_/B is driven by u_syndrome.u_buf0_q.rd_data\[37\]$_DFFE_PP_
      (SDFHx1_ASAP7_75t_L), which has no SLVT swap

The two misses hang on one scan flop, which stays LVT, so the ECO changed
nothing. The first ECO of r2 wrote the database from the session that had
extracted it. Extraction drops the router's patches, and that database
failed sign-off's routing (22,052 ``Min_Area`` markers on M2), DRC (19,385
``V1.M2.EN.2``) and LVS (four missing M2 shapes). The ECO now applies its
changes in a session of its own to the routed database, and the final
stage ran again.

We also tried an ECO that widened the flop to ``SDFHx2`` and routed the
seven touched nets alone, with the guides of every other net cleared. The
detailed router stopped after 8 minutes on an untouched net:

::

    [ERROR DRT-1231] Pin u_ingress0.slot_data\[0\]\[219\]$_DFFE_PP_/SE does not have access point

Sign-off
--------

::

    SIGNOFF FAIL scrb (not signed off): 26 passed; failed: clocks, record;
      open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - r1 (depth 8)
     - r2 (depth 9)
   * - setup slack, func SS
     - +6.3 ps
     - +7.0 ps
   * - hold slack, func FF / SS
     - +0.2 / +34.9 ps
     - +5.9 / +23.8 ps
   * - ``accum_loop`` setup, hold at FF
     - +726 ps, +15 ps
     - +716.7 ps, +16.8 ps
   * - mean clock arrival, skew (SS)
     - n/a
     - 269.5 ps, 110.8 ps
   * - clock-pin slew at TT
     - 144.6 ps, 126 pins over 60 ps
     - 197.4 ps, 42 pins over
   * - port-register skew (SS)
     - within 50 ps
     - 61.1 ps, 58 of 951 over 50 ps
   * - pins over 320 ps slew (SS)
     - 46, worst 395 ps
     - 2, worst 325.5 ps
   * - cell area, utilization
     - 8,424 um2, 56.0%
     - 8,877 um2, 56.3%
   * - wire length, vias
     - 423,368 um, 654,226
     - 441,658 um, 680,677
   * - power on the workload, static drop
     - 44.3 mW, 1.05%
     - 44.4 mW, 1.05%
   * - gatesim, rtl, crossings
     - failed
     - passed

The ``record`` check failed because ``runs/signoff.csv`` still held r1. A
third run with ``--record`` gave the same verdict without it and wrote r2's
figures to ``runs/signoff.csv``.

The project's own scripts (``make signoff-scripts``) then ran on the same
layout. The scan shift and four-state checks passed. The targets script
failed on the insertion limit, which the estimates of the tree had met:

.. list-table::
   :header-rows: 1

   * - figure (targets script, sign-off's parasitics)
     - r2
   * - clock insertion at SS, mean and max
     - 284.9 ps, 368.7 ps at ``u_egress.buffer_data[2][18]``
   * - SRAM clock insertion at SS, mean and max
     - 245.4 ps, 269.4 ps
   * - ``core_clk`` skew at SS
     - 157.1 ps
   * - utilization at floorplan, final
     - 52.0%, 55.8%
   * - SLVT share
     - 0.1% (97 cells)
   * - write-notify latency
     - 3 cycles on every one of 76,029 answers

Clean rebuild
-------------

``make signoff`` then ran in a clean clone of commit 73f8e9e, whose flow
files are those that built r2, with an empty HOME and 8 cores. It reached
GDS in 83 minutes with the same ECO log, and sign-off gave:

::

    SIGNOFF OPEN scrb (not signed off): 26 passed; open: clocks, electrical;
      not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       16 of 16 items passed, 0 s

The clocks check is open rather than failed because the pending rows now
name both of its misses, and the record check found every figure of r2
again. The lock is not applicable there, as the clone has no locked limits
beside it. The project's scripts gave the same results as on r2 (scan shift
and four-state pass, targets fails on insertion at 368.7 ps).

Clock misses
------------

Nine leaf nets carry the 42 slow clock pins. All their drivers stand at the
edge of an SRAM or in a channel between two (x = 143.5 um and x = 180.3 um),
up to 73 um from their registers:

::

    clknet_leaf_100_core_clk_regs  27 sinks, BUFx12 at (180.252, 55.89), farthest 44.1 um, 197.4 ps
    clknet_leaf_1_core_clk         11 sinks, BUFx12 at (180.252, 48.33), farthest 73.5 um, 169.2 ps
    clknet_3_0__leaf__51129_        8 sinks, BUFx12 at (143.532, 44.01), farthest 53.0 um, 174.7 ps

The late egress output registers have the same cause one level up: the
level-4 buffer ``clkbuf_4_10_0_core_clk_regs`` stands in the western channel
and drives its leaf buffers 90 um east, 92 ps of wire at SS. The tree builder
places its buffers on a grid of branch points, and those that fall on the
SRAM row are legalized into the channels or against an SRAM's edge. Its leaf
move of r2 took only buffers whose registers' centre was more than 20 um
away, and these registers are spread along the 84 um channels. Run r3 moves
every tree buffer below the first level to the centre of its loads.

Not checked
-----------

The ECO could not mend the two slew misses on the scan flop's net, and the
incremental routing that would have let it upsize the flop stopped with
DRT-1231. The layout picture and worst paths of the run of record are in
``runs/``.
