Run r3: clock tree beside its loads
===================================

Run r3 starts from r2's placement (variant ``r3``, seeded with the base
variant's results through detailed placement) and changes only the clock
tree hook, to clear r2's clock misses (``runs/route_r2.rst``). Arrivals are
at SS on placement estimates with clock wires on M5, as the hook sees them.
Hold is the global route stage's own figure, before its repair.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - buffers moved
     - max arrival (ps)
     - port registers off the mean
     - global route hold
   * - 1
     - every tree buffer below the first level to the centre of its loads
     - 76
     - 336.2
     - 21.4 ps at most
     - -192 ps, 2,084 endpoints
   * - 2
     - as 1, and the SRAM clock no more than 30 ps ahead of its registers
     - 76
     - 336.2
     - 21.3 ps at most
     - -460 ps, 3,813 endpoints
   * - 3
     - as 2, but buffers next to a clock gate or a port stay
     - 71
     - 335.3
     - 21.9 ps at most
     - -237 ps, 3,107 endpoints
   * - 4
     - leaf buffers only, fed by a buffer, 15 um, and the SRAM rule of 2
     - 39
     - 337.5
     - 39.8 ps at most
     - -322 ps, 2,518 endpoints

Attempt 1 climbed the SRAM clock of ``u_buf0_p`` from 315 to 216 ps, 86 ps
ahead of its request registers, and its read registers failed hold by
172 ps:

::

    u_syndrome.u_buf0_p.u_mem: clock 315.3 ps, request registers 302.3 ps on average (... clknet_2_2_0_core_clk_regs)
    u_syndrome.u_buf0_p.u_mem: clock 216.2 ps, request registers 302.3 ps on average (... clknet_1_1_0_core_clk_regs)

The SRAM clock now climbs only while it is more than 10 ps later than its
request registers, and not to a level more than 30 ps ahead of them. In
attempt 2 the read registers still failed, now from the capture side. A
global route in a session of our own, with the same pin access and repair as
the stage, showed the path:

::

    clkbuf_1_1__f_core_clk/Y (BUFx12_ASAP7_75t_L)   cap 6.1    113.7  156.4
    clkbuf_leaf_1_core_clk/Y (BUFx12_ASAP7_75t_L)   cap 105.1   24.4  180.8
    _98054_/GCLK (ICGx2_ASAP7_75t_L)                cap 1.9    298.9  479.7
    clkbuf_0__51128_/Y (BUFx12_ASAP7_75t_L)         cap 71.7    23.0  502.7
    clkbuf_3_7_0__51128_/Y (BUFx8_ASAP7_75t_L)      cap 3.5    214.6  717.3
    u_syndrome.u_buf0_p.rd_data[121]$_DFFE_PP_/CLK              746.2
    -469.0   slack (VIOLATED)

Up to 300 ps of wire delay lie on nets of a few fF, on the levels around the
clock gate ``_98054_``, which the move had stretched. The placement estimate
of the same tree gave 336 ps at most at every register. Attempt 3 left the
buffers next to clock gates and ports in place and still failed. Attempt 4
moved only leaf buffers, as r2 did, at 15 um instead of 20 um, and kept every
SRAM clock within 30 ps of its registers (``u_buf0_p`` stayed on its first
level, 1.5 ps ahead of them). It failed in the same way, on the read
registers of ``u_buf0_p``:

::

    [INFO RSZ-0046] Found 2518 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -322.417 | -209141.375 | u_syndrome.u_buf0_p.rd_data[46]$_DFFE_PP_/SI

Each attempt was stopped in the global route stage's hold repair, whose
worst slack did not move in hundreds of iterations. A global route of
attempt 4's tree in a session of our own, with input pins in the report,
puts the whole miss on one wire:

::

    clkbuf_leaf_1_core_clk/Y (BUFx12_ASAP7_75t_L)   fanout 10, cap 112.9    24.5   96.8
    _98054_/CLK (ICGx2_ASAP7_75t_L)                 slew 1075.1            358.2  455.0
    ...
    u_syndrome.u_buf0_p.rd_data[46]$_DFFE_PP_/CLK                                 537.1
    -322.7   slack (VIOLATED)

The net ``clknet_leaf_1_core_clk`` feeds ten clock gates, carries the
``clock_root`` rule, and its guides run 95 gcells on M5 and 33 on M6. The
clock gate ``_98054_``, which gates ``u_buf0_p``'s read registers, hangs at
its far end through 358 ps of estimated wire. Neither leaf move touches this
net, since its loads are clock gates. We did not find what in the r3 hook
made it so much longer than in r2, whose hook differs from attempt 4 only in
the leaf move's threshold and condition and in the SRAM rule. Checking the
nets that feed clock gates for length after the tree, and buffering them,
is the next step. The clock hook is back at r2's (commit
e3a93de), so that a build from the repository gives r2, and r2's clock
misses stay open.
