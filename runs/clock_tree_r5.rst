Runs r5 to r9: leaves on their side of the SRAM row, and r2's tree
==================================================================

Runs r5 to r9 start from r2's placement, like r4
(``runs/clock_tree_r4.rst``), r5 and r7 with r4's tree settings, r6 with
r2's and r9 with r2's clustering and stronger buffers. All were stopped
before detailed routing; r8 was stopped in its tree stage to start r9. Arrivals are at SS on placement estimates.

Run r5
------

r5 adds three steps to r4's clock hook:

- Leaf nets whose registers lie in more than one region (the west half, the
  strip above the SRAM row, the column east of it, each channel) keep the
  registers of their largest region, and each other region gets a copy of
  the leaf buffer at its registers' centre. 55 leaves were split.
- Hold is repaired in two passes: 5 ps on every path, then 20 ps on every
  path but the 6,243 shift paths within one leaf net, which have the second
  pass's exception for the time of the repair only. Global routing does the
  same (``route_layers.tcl``, ``route_hold.tcl``).
- Each chain's groups climb and descend in turn.

The tree stage inserted 1,741 and 3,074 hold buffers in its two passes
(4,815, against r4's 6,913 and r2's 9,365), with a mean arrival of
268.7 ps, the latest register at 317.6 ps and the port registers within
29.0 ps of their mean. Global routing then failed hold:

::

    [INFO RSZ-0046] Found 2665 endpoints with hold violations.
            0 | ... | -237.459 | -134927.641 | u_egress.buffer_data[3][23]$_DFFE_PP_/SI
         2830 | ... | -164.136 |  -67762.070 | u_syndrome.u_buf0_q.rd_data[6]$_DFFE_PP_/D

A global route in a session of our own put the miss on one wire of the tree
that feeds the clock gates:

::

     4   79.1   15.8   56.4  100.3 ^ clkbuf_1_1_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
     4   10.8   24.0  213.7  313.9 ^ clkbuf_leaf_5_core_clk/Y (BUFx16f_ASAP7_75t_L)
                                     -207.7   slack (VIOLATED)   (FF)

The driver of ``clknet_1_1_0_core_clk`` stands in the western channel
(143.2, 57.2), and its loads in the eastern channel (180.3, 30.2) and east
of the row (206.6, 61.6). Its global route runs 272 um on M4 and 240 um on
M5, from y = 0 to 113 um, round the whole row instead of across it on M6. It
was the only clock net with more than 100 um of M4. The run was stopped in
the stage's hold repair.

Run r7
------

r7 adds to r5 one rule: a tree buffer in a channel whose net leaves the
channel moves to the strip just above the row, 2 um over the SRAMs' top
edge, from where every region is reached without crossing an SRAM. 22
buffers moved. The tree stage's estimate after repair:

::

    clock arrival at 8489 sinks (slow): mean 274.3 ps, min 128.3 ps, max 395.4 ps, spread 267.1 ps, 128 over 350 ps

A trace of the latest register puts the cause in the rule itself. The root
of the clock gate ``_98054_``'s subtree had a load outside the channel, so
it moved above the row, and the gate's registers in the channel were then
fed 53 um up and 70 um down the channel:

::

    clkbuf_leaf_6_core_clk    (180.8, 88.6)  203.8   lifted
    _98054_ ICGx2             (143.4, 35.1)  323.3
    clkbuf_0__51128_          (140.6, 88.6)  379.3   lifted
    clkbuf_3_2_0__51128_      (138.6, 20.8)  483.9
    u_syndrome.u_buf0_p.rd_data[0]/CLK      514.3   (estimate after the stage's repair)

r7 was stopped after the tree stage.

Run r6
------

r6 builds r2's tree with r2's settings and hook, and keeps from r5 only the
steps that leave the tree as it is: the chains regrouped by leaf, climbing
and descending in turn, and the hold margin by path. It ran the tree stage
and global routing at 6 threads beside r7. The tree stage's estimate equals
r2's (mean 295.4 ps, the latest register at 337.7 ps, port registers within
40.1 ps), and its two hold passes inserted 1,611 and 2,870 buffers (4,481,
against r2's 9,365). Global routing had no overflow, with 619,657 um of
wire, and its hold repair stopped on the read registers of ``u_buf0_p``, as
r3's attempts had:

::

    [INFO RSZ-0046] Found 1961 endpoints with hold violations.
            0 | ... | -202.348 | -69750.422 | u_syndrome.u_buf0_p.rd_data[120]$_DFFE_PP_/D
          490 | ... | -172.723 | -38718.910 | u_syndrome.u_buf0_p.rd_data[120]$_DFFE_PP_/D

These registers hang behind the clock gate ``_98054_``, whose feed net r3
traced to 358 ps of global-route wire (``runs/clock_tree_r3.rst``). r6's
tree is r2's, so the regrouped chains, whose 65,000 um of added wire change
the global router's solution, are the likely cause; this was not traced
further. r6 was stopped in the stage's hold repair.

Run r9
------

r9 keeps r2's clustering (leaves of 25 within 50 um, gates 10 within
100 um) and only makes the tree's buffers stronger: ``BUFx16f`` and
``BUFx12`` in place of ``BUFx12`` and ``BUFx8``, with delay buffers trimmed
while a register arrives after 315 ps. In a CTS session of our own this took
the mean arrival from 295.4 to 272.2 ps and the latest register from 337.5
to 310.2 ps, with the port registers within 31.5 ps. r9 also repairs hold in
two passes, as r5 did, but with r2's chains: the passes inserted 3,835 and
5,939 buffers, 9,774 in all, more than r2's single pass, so the margin by
path saves nothing without the regrouped chains.

Global routing had no overflow and 562,338 um of wire, and its hold repair
started at -150.0 ps on ``u_syndrome.u_buf0_p.rd_data[120]``, the endpoint of
r3 and r6. A global route in a session of our own:

::

     8   70.8   17.1   65.8  157.6 ^ clkbuf_leaf_1_core_clk/Y (BUFx16f_ASAP7_75t_L)
     1    3.5   17.5  133.0  290.6 ^ _98054_/GCLK (ICGx2_ASAP7_75t_L)
    ...
               161.5   53.9  408.6 ^ u_syndrome.u_buf0_p.rd_data[120]$_DFFE_PP_/CLK
                             -86.3   slack (VIOLATED)   (FF)

``clknet_leaf_1_core_clk`` feeds eight clock gates in both channels and east
of the row from a buffer in the eastern channel. Its guides run on M5 and M6
from y = 26.8 up to 109.4 um, so the router took it over the top of the row,
past the strip above the SRAMs, instead of across them on M6, although the
SRAMs obstruct only M1 to M4. r9 was stopped in the stage's hold repair.

Outcome
-------

.. list-table::
   :header-rows: 1

   * - run
     - tree at the tree stage, mean and max (ps)
     - hold buffers at the tree
     - global routing hold (ps, against the 20 ps margin)
   * - r2
     - 295.4, 337.5
     - 9,365
     - -56.8, repaired to +1.3
   * - r4
     - 267.3, 301.5
     - 6,913
     - -128.0, repair stopped at -77.4
   * - r5
     - 268.7, 317.6
     - 4,815
     - -237.5, stopped in repair at -164.1
   * - r6
     - 295.4, 337.7
     - 4,481
     - -202.3, stopped in repair at -172.7
   * - r7
     - 274.3, 395.4
     - 4,935
     - not reached
   * - r9
     - 272.2, 310.2
     - 9,774
     - -150.0, stopped in repair

The stronger buffers and larger leaves lower the tree's estimate, but each
of r4, r5 and r7 left nets that reach across the SRAM row, and global
routing takes such nets round the row. Together with the four attempts of
r3 (``runs/clock_tree_r3.rst``), three different ways of moving or adding
tree buffers after the builder have now missed, and r6 shows that even r2's
tree fails so once the chains add wire. The flow therefore stays at r2's
(commit 1eb4458 restores its hook), and the insertion limit, the clock-pin
slew and the port-register skew stay open with r2's figures. The regrouped
chains and the hold margin by path stand in commit 0dc1ea9 for a tree that
passes global routing. The next step is a tree whose structure follows the
row from the start: a trunk above the row with one branch down each
channel, built with the builder's ``-clk_nets`` below it and balanced by
our own hook, and clock nets held to M5 to M7 in global routing, since
the detoured net ran on M4.
