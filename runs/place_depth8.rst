First placements of the whole design
====================================

These runs take the whole RTL at WINDOW_DEPTH 8 through detailed placement at
1.0 GHz. The figures come from ``make timing`` (functional constraints, SS
with 5% OCV and 30 ps of setup uncertainty, ideal clocks, placement
parasitics) and from the two checks.

Synthesis gives 53,155 cells and 12,467 um2, of which 5,618 um2 are the four
SRAMs and 2,382 um2 the 8,169 flops. There are 48 clock gates, eight of them
the accumulator's own. The scan swap adds 596 um2, so the floorplan sees
13,176 um2 and sizes a core of 225.1 x 112.3 um (52.1%).

Unconnected supplies
--------------------

The placed design check failed on the first full placement:

::

    FAIL  every supply pin is on a supply net (6134 are not)

The 6,134 pins belong to the buffers that timing-driven global placement and
``repair_design`` add after the power grid step, which alone ran
``global_connect``. ``flow/global_connect.tcl`` now runs after global and after
detailed placement, and a rerun of ``global_connect`` on that database left no
pin off its net.

RVT scan flops
--------------

The rebuild from a clean folder gave the same figures, and the new flavour
check found 87 scan flops that the resizer had sized into RVT:

::

    FAIL  every scan flop is LVT (87 are not)

Several sat on the worst paths with 139 to 150 ps of clock to output, where an
LVT flop of the same size drove twice the load in 106 ps. The RVT and SLVT
scan flops went into ``DONT_USE_CELLS``, which keeps the resizer's flop sizing
inside LVT.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - ``accum_loop`` (ps)
     - scan flops not LVT
     - supply pins off net
   * - first placement
     - +76.0
     - 0
     - -13.2
     - +740.1
     - not checked
     - 6,134
   * - clean rebuild
     - +76.0
     - 0
     - -13.2
     - +740.1
     - 87
     - 0
   * - LVT scan flops
     - +66.5
     - 0
     - -14.8
     - +736.1
     - 0
     - 0

The worst slack moved by 10 ps with the placement, and its path changed from
the verdict counters to the window's lookup. Hold is before the clock tree,
and its worst endpoints are the SRAM inputs, which need 50 ps.

Worst paths
-----------

After the last run, no setup endpoint fails. The worst path of each pair of
units:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start
     - end
     - cells
   * - +66.5
     - ``u_ingress0.head_user[1]``
     - ``u_window.entry_map[1][54]``
     - 16
   * - +86.0
     - ``u_lock.members[2][1]``
     - ``u_window.drain_beat[3]``
     - 14
   * - +90.5
     - ``u_localizer.res_tag[0]``
     - ``u_regs.counter[5][21]``
     - 15
   * - +104.9
     - ``u_window.foreign_beat[1]``
     - ``u_regs.counter[10][31]``
     - 14
   * - +118.0
     - ``eg_tready``
     - ``u_egress.eg_tdata[60]``
     - 8

On the worst path, 195 ps go into fanning the head's TUSER bit out to the
entry compares (a flop with 21 loads and a buffer with 21 more). The compare
and the hit reduction take six cells and 310 ps. The entry map update then
passes two more buffers, with 29 and 17 loads, before its AO221. The counter
paths spend about 250 ps in the OR chain of a 32-bit increment after the
verdict decode.

Not yet checked
---------------

Hold after the clock tree, routing congestion and the IR drop have not been
run. The SRAM timing rests on the typical view only, so the figures near the
SRAMs are estimates.
