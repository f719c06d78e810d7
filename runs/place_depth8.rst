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

The scan_en paths
-----------------

Two more runs followed. The first took 9.56 um channels (the mean pair at 40%
density) and chains that no longer end on a register that samples the other
clock. Its functional slack was +78.5 ps, but the flow's own report read
-43.0 ps and -2,492 ps of TNS. The flow's constraints leave ``scan_en`` free,
and its paths from the port (400 ps of input delay) to 8,169 SE pins and the
clock gates were timed at 1 GHz:

::

    detailedplace__timing__setup__ws -43.042
    detailedplace__timing__setup__tns -2492.37

``scan_en`` moves only while the clocks run at the shift rate, so
``flow/flow.sdc`` now gives its paths ten core periods. With the M8 and M9
straps at 10.8 um (``grid_pitch.rst``), the last run's flow report and the
functional report agree:

.. list-table::
   :header-rows: 1

   * - run
     - flow WNS (ps)
     - functional WNS (ps)
     - TNS (ps)
     - hold (ps)
     - ``accum_loop`` (ps)
   * - 9.56 um channels, chain ends
     - -43.0
     - +78.5
     - 0
     - -11.8
     - +745.9
   * - ``scan_en`` over ten periods
     - +26.8
     - +26.8
     - 0
     - -14.0
     - +740.3

The timing-driven placer no longer sees failing paths and spreads the logic
less for slack, which costs 52 ps on the counter path below. Every path still
meets, and the clock tree step will judge it with real clocks.

Worst paths
-----------

No setup endpoint fails in the last run. The worst path of each pair of
units:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start
     - end
     - cells
   * - +26.8
     - ``u_localizer.res_tag[0]``
     - ``u_regs.counter[5][21]``
     - 14
   * - +67.4
     - ``u_ingress0.head_user[1]``
     - ``u_window.entry_beat[1][8]``
     - 15
   * - +100.9
     - ``u_window.foreign_beat[0]``
     - ``u_regs.counter[10][31]``
     - 14
   * - +101.5
     - ``u_lock.members[3][3]``
     - ``u_window.drain_beat[5]``
     - 14
   * - +126.0
     - ``eg_tready``
     - ``u_egress.eg_tdata[5]``
     - 9

The verdict counters hold the worst paths. From ``res_tag`` (93 ps of clock to
output, 11 loads, then an inverter with 22), the verdict decode and the first
OR of the increment take an OA211, an AO21 and an OR5 that drives 13 fF
(230 ps). The carry of the 32-bit increment then runs through seven more OR
gates (460 ps) before its XNOR and AND. The FOREIGN_BEATS counter shows the
same chain, ten OR gates in 640 ps after a MAJ. On the window's lookup, 176 ps
go into the head's TUSER bit and its buffer with 60 loads, seven cells of
compare and hit reduction take 330 ps, and the entry update passes five more
cells, among them an AOI22 with 22 loads (200 ps of slew), before its AO221.

Not yet checked
---------------

Hold after the clock tree and routing congestion have not been run, and the
IR drop is only estimated (``grid_pitch.rst``). The SRAM timing rests on the
typical view only, so the figures near the SRAMs are estimates.
