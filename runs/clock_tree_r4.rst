Run r4: tree settings from the paths, and regrouped scan chains
===============================================================

Run r4 starts from r2's placement (variant ``r4``) and changes the tree
settings, the delay-buffer limit and the scan order after the tree. It was
stopped in detailed routing, once global routing had shown its hold miss.
Arrivals are at SS on placement estimates with clock wires on M5, as the
clock hook sees them, unless a line says otherwise.

What r2's routed tree showed
----------------------------

A trace of r2's final layout with sign-off's parasitics put the latest
registers behind two kinds of wire:

::

    u_egress.buffer_data[2][18]/CLK 368.7 ps (SS, 5% late derate)
       clkbuf_leaf_1_core_clk   (180.3,  48.3)  148.2   11 clock gates, channel P1|Q1
       _98050_ ICGx2            (206.6,  60.8)  236.5
    u_localizer.s0_q[26]/CLK    367.3 ps
       clkbuf_4_11_0_core_clk_regs (142.1, 37.0)  210.9   channel P0|Q0
       clkbuf_leaf_94_core_clk_regs (206.6, 66.2)  337.9   65 um east of its driver

The first is a leaf that feeds ten clock gates across 100 um (the macro
clusters of 10 within 100 um), the second a level-4 buffer that the builder
put on an SRAM and legalization moved into the western channel.

Attempts in a CTS session of our own
------------------------------------

Each line is a ``clock_tree_synthesis`` of r2's placement in a session of
our own with the run's hook around it and without timing repair (about a
minute each).

.. list-table::
   :header-rows: 1

   * - attempt
     - change against r2
     - mean (ps)
     - max (ps)
     - port registers off the mean
   * - a
     - a buffer for each region (west, above the row, east of it, each
       channel) ahead of the tree
     - 439.5
     - 486.5
     - not measured
   * - c
     - none (r2's settings, builder's output before the hook)
     - 310.8
     - 359.4
     - not measured
   * - f
     - clock gates clustered 4 within 40 um, r2's hook
     - 297.2
     - 335.2
     - 41.6 ps
   * - h
     - f, BUFx16f and BUFx12 in place of BUFx12 and BUFx8
     - 281.8
     - 328.4
     - 39.6 ps
   * - i
     - f, leaf clusters of 40 within 60 um
     - 297.8
     - 335.0
     - 32.5 ps
   * - j
     - h and i together
     - 277.0
     - 323.1
     - 39.9 ps
   * - k
     - j with BUFx24 and BUFx16f
     - 290.5
     - 332.0
     - 37.9 ps
   * - l
     - j, delay buffers trimmed while a register arrives after 305 ps
     - 267.3
     - 301.5
     - 27.2 ps

In attempt a the builder balanced the five region buffers at its root and
put its own root buffer at their centre on the SRAM row, so every register
arrived after 410 ps. Stronger buffers (h) gain at every level and larger
leaf clusters (i) take a level off only with them (j). BUFx24 (k) is slower,
its input load costing more than its drive gains. Run r4 takes attempt l.

Scan order and hold
-------------------

After the tree, each chain is regrouped by the leaf net that clocks its
registers (clock hook, section SCAN CHAINS BY CLOCK LEAF). The tree stage's
hold repair then inserted 6,913 buffers, against 9,365 in r2. The endpoints
within the 20 ps margin on attempt l's tree, before repair, at FF:

.. list-table::
   :header-rows: 1

   * - endpoint
     - count
   * - data inputs
     - 2,130
   * - scan inputs, driver on the same leaf net
     - 2,495
   * - scan inputs, driver on another leaf net
     - 1,470
   * - scan inputs behind a buffer
     - 19
   * - SRAM inputs
     - 87

The shift paths within one leaf net mostly had positive slack and were
buffered only for the margin. The margin is for what routing changes, and
these paths have both clock pins on one net and a data hop of a few microns.
r5 repairs them to 5 ps and every other path to 20 ps.

Global routing
--------------

Global routing had no overflow, with 623,855 um of wire against r2's
554,087 um. Most of the growth is the regrouped chains, whose groups overlap
in height inside each chain's strip, so a chain climbs and falls back once
per group. Hold repair in the stage stopped on one endpoint:

::

    [INFO RSZ-0046] Found 920 endpoints with hold violations.
            0 | ... | -128.032 | -5991.409 | u_accum.out_data[156]$_DFF_P_/D
        final | ... |  -77.368 |  -163.934 | u_accum.out_data[156]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

A global route in a session of our own put the miss on the capture clock:

::

    41   63.8   19.3   88.4  204.6 ^ clkbuf_leaf_62_core_clk_regs/Y (BUFx16f_ASAP7_75t_L)
                398.0  132.4  337.0 ^ u_accum.out_data[156]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                     -117.5   slack (VIOLATED)   (FF)

The leaf net ``clknet_leaf_62_core_clk_regs`` holds 41 registers from
x = 138.6 to 212.1 um, on both sides of the two middle SRAMs, and its buffer
stood in the eastern channel. The builder clusters registers by distance
alone. r5 splits such leaves by region after the tree (clock hook, section
LEAVES ACROSS THE SRAM ROW); 55 leaf nets of r4's tree were so split. The
run was stopped in detailed routing, and it has no sign-off figures.

.. list-table::
   :header-rows: 1

   * - figure
     - r2
     - r4
   * - tree estimate, mean and max (ps)
     - 295.4, 337.5
     - 267.3, 301.5
   * - port registers off the mean (ps)
     - 40.1
     - 27.2
   * - hold buffers at the tree
     - 9,365
     - 6,913
   * - global-route wire (um)
     - 554,087
     - 623,855
   * - global-route hold against the 20 ps margin, before and after repair (ps)
     - -56.8, +1.3
     - -128.0, -77.4
