Clock tree at 350 ps
====================

These runs build the clock tree on the placed WINDOW_DEPTH 8 design (variant
``r1``, seeded with the base variant's placement). Arrivals are at SS with 5%
OCV and placement parasitics, clock wires estimated on M5. The SRAM clock pins
are off the net while the tree is built.

Tree settings
-------------

The stock clustering with LVT BUFx12 and BUFx8 gave a tree that was 54 ps
over the insertion limit. The tree builder puts the 46 clock gates of
``core_clk`` on a tree of their own and delays the register tree to match it:

::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 46 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 3501 sinks.

On the latest registers, two ``delaybuf`` stages (70 ps) sit on the register
tree, and the gated branches carry the ``ICGx1_ASAP7_75t_R`` of synthesis
(31 to 45 ps) and three buffer levels below it. We tried the tree alone,
without repair, from the same placement:

.. list-table::
   :header-rows: 1

   * - clock gates
     - tree options
     - mean (ps)
     - max (ps)
     - registers over 350 ps
     - setup WNS (ps)
   * - ICGx1 RVT
     - stock
     - 324.4
     - 403.9
     - 534
     - +13.7
   * - ICGx1 RVT
     - ``-balance_levels``
     - 324.4
     - 403.9
     - 534
     - +13.7
   * - ICGx1 RVT
     - ``-no_insertion_delay``
     - 335.3
     - 457.9
     - 4,015
     - -16.2
   * - ICGx2 LVT
     - stock
     - 303.3
     - 378.4
     - 179
     - +22.5
   * - ICGx2 LVT
     - leaves of 30 within 60 um
     - 302.3
     - 354.9
     - 211
     - not read
   * - ICGx2 LVT
     - leaves of 25 within 50 um, gates 10 within 100 um
     - 305.8
     - 343.2
     - 0
     - +37.4

The last row went into ``flow/config.mk`` and ``flow/clock_pre.tcl``. Setup
here is with the setup of ``scan_en`` left out (see below).

Stage runs
----------

The first stage run stopped in ``flow/clock_post.tcl``:

::

    [ERROR EST-0104] inconsistent parasitics state

``insert_buffer`` refuses a net that odb has changed since the last estimate.
The hook now estimates again after it joins the SRAM pin to the tree. The
second run stopped on a tree buffer without a load, which the walk over the
root nets now skips.

The third run hung each SRAM buffer by its pin and climbed the tree until
the SRAM clock came before the earliest request register. Two SRAMs ended on
the root of the register tree, and their 100 um wires loaded it. The registers
below came 20 ps later, and 610 of them passed 350 ps. In the fourth run the
buffer stands beside the driver of the net that feeds it, and it climbs only
until the SRAM clock comes before the mean of its request registers.

.. list-table::
   :header-rows: 1

   * - run
     - mean (ps)
     - max (ps)
     - over 350 ps
     - SRAM clocks (ps)
     - setup WNS (ps)
     - hold, SS / FF (ps)
     - hold buffers
   * - 3, buffer at the SRAM pin
     - 316.3
     - 368.1
     - 610
     - 202 to 255
     - +11.3
     - +21.8 / +17.5
     - 10,353
   * - 4, buffer at the feeding driver
     - 306.3
     - 346.7
     - 0
     - 244 to 314
     - +33.8
     - +21.0 / +15.9
     - 9,664

In run 4 the SRAMs are clocked 1 to 68 ps before the mean of their 138
request registers (310 to 315 ps). The lowest arrivals (136 ps) are clock
gate pins. The tree has 1,376 buffers, and its 203 root nets got the
``clock_root`` rule, at first with double width and spacing.

Setup of scan_en
----------------

With the tree in place, the port budgets count from the mean arrival, so
``scan_en`` arrives 724 ps into the functional period. The flow leaves it
free for hold repair, and its setup then failed:

::

    Endpoint: _94020_ (rising clock gating-check end-point clocked by core_clk)
    -92.68   slack (VIOLATED)
    Endpoint: u_ring.ring_out_data[31]$_SDFFE_PN0P_   (path delay)
    -193.01  slack (VIOLATED)

``scan_en`` is constant in functional mode, and the shift constraints time it
at 10 ns at sign-off. ``flow/clock_post.tcl`` sets a false path on its setup
after reading the constraints again, and its hold stays timed.

Hold repair
-----------

Hold is repaired to 20 ps at both corners. 6,742 endpoints missed that,
nearly all of them scan inputs of neighbouring registers, and took 9,664
buffers (+5% area). The SRAM inputs met their 50 ps in the same pass.
