Routing of variant r1
=====================

Variant ``r1`` takes the clock tree of ``runs/clock_tree.rst`` (run 4)
through global and detailed routing to the final views. Its stages were run
with ORFS's ``do-`` targets from the seeded placement, because a later edit of
``flow/flow.sdc`` would otherwise have sent the dependency rules back to
synthesis.

Global route
------------

Global routing had no overflow on any layer:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              556536        200216           35.98%             0 /  0 /  0
    M3              747836        255340           34.14%             0 /  0 /  0
    M4              575765        116004           20.15%             0 /  0 /  0
    M5              613886         67370           10.97%             0 /  0 /  0
    M6              447832         87848           19.62%             0 /  0 /  0
    M7              451150         12824            2.84%             0 /  0 /  0
    Total          3393005        739602           21.80%             0 /  0 /  0

The repair on the routed estimate found 7 slew misses (10 buffers) and 13
setup misses, mended by two flavour swaps, and 635 endpoints under the hold
margin, which took 862 more buffers. The worst slack was then +3.2 ps for
setup and +4.6 ps for hold, with no negative endpoint. The antenna check found
no violation, since the kit has no antenna rules.

Double width on the clock root nets
-----------------------------------

The first detailed route had the ``clock_root`` rule at double width and
spacing. After seven passes it still had 2,500 markers, and 97% of them were
RECTONLY markers on the 203 nets with the rule:

::

    violation type: Rect Only
        srcs: net:clknet_1_1__leaf_u_accum.g_entry\[4\].entry_clk
        bbox = (70.4640, 94.0320) - (70.4880, 94.0590) on Layer M5

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - markers
     - 26,033
     - 8,062
     - 7,481
     - 3,895
     - 3,099
     - 2,752
     - 2,500

The kit's width table allows only 0.024, 0.12, 0.216 um and so on for M4 and
M5 (0.018, 0.09 and so on for M2 and M3), so a wire of twice the minimum width
is no legal wire, and the router patches its vias into shapes that are not
rectangles. We stopped the route. ``flow/clock_post.tcl`` now gives the root
nets double spacing only. For ``r1`` the rule in the global route database
was changed by a short script to the layers' own widths, and detailed routing
was started again from there. A clean build gets the rule from the clock
tree stage.

Detailed route and final views
------------------------------

With double spacing only, detailed routing ended clean after six passes in
30 minutes at 11.4 GB:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - markers
     - 19,346
     - 2,543
     - 2,009
     - 55
     - 4
     - 0

The final report, with the flow's own extraction read for both corners and
``scan_en`` free, gave:

::

    Group                                 Slack      (slow, setup)
    accum_loop                            726.0
    core_clk                                6.3
    ring_clk                             5551.4
    Group                                 Slack      (fast, hold)
    accum_loop                             14.0
    core_clk                               -0.7
    ring_clk                               16.9

    clock arrival at 8173 sinks (slow): mean 286.6 ps, min 131.3 ps, max 354.2 ps, 5 over 350 ps

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree (run 4)
     - global route
     - final
   * - setup WNS (ps)
     - +33.8
     - +3.2
     - +6.3
   * - hold WNS, FF (ps)
     - +15.9
     - +4.6
     - -0.7
   * - clock arrival, mean / max (ps)
     - 306.3 / 346.7
     - not read
     - 286.6 / 354.2
   * - sinks over 350 ps
     - 0
     - not read
     - 5
   * - standard cell area (um2)
     - not read
     - 8,540
     - 8,540
   * - utilization (cells, taps and SRAMs)
     - not read
     - 56.0%
     - 56.0%
   * - router markers
     - n/a
     - n/a
     - 0

The hold miss is one scan input (``u_syndrome.u_buf1_p.mem_wdata_q[38]``),
a shift path. The five registers over 350 ps are four write data registers of
``u_buf1_p`` and ``u_buf1_q`` and one localizer register, 3.8 to 4.2 ps over.
The SRAM clocks arrive at 216 to 307 ps. The worst static drop in the flow's
own analysis was 19.5 mV on VDD and 14.8 mV on VSS, fed from every M9 strap.
Sign-off's own figures are in ``runs/signoff.csv`` and ``runs/signoff_r1.rst``.
