Power and area of the layout of record by group (r17)
=====================================================

The layout is r13, as rebuilt by run r17 from a clean clone of commit
4906cd3, and the power is sign-off's of that run: the workload simulation's
activity at TT with the TT extraction. We split sign-off's per-instance power
and the layout's cells by group to find where the next release can recover
power and area. The tables in ``runs/power_area_r17/`` are written by
``flow/breakdown.py`` and quoted here. They were made with::

    make breakdown LAYOUT=<r17 clone>/build/scrb/orfs/results/asap7/scrb/base/6_final.odb \
      SIGNOFF_DIR=<r17 clone>/build/signoff/full OUT=<folder>

in 1 min 7 s on one thread. ``make test-breakdown SIGNOFF_DIR=...`` shows
the script stopping on a damaged line of sign-off's instance power table
(``breakdown: .../instances.tsv line 1000: unparsed line '_52132_ ...'``)
and on a missing table.

Method
------

- Every power figure but one is a sum of sign-off's instance power table
  (internal, switching and leakage at TT on the workload). Groups follow the
  instance names of the flow: ``clkbuf_*``, ``delaybuf_*`` and
  ``sram_clock_*`` are clock buffers, ``clkload*`` the tree builder's dummy
  loads, ``ICG*`` cells clock gates, ``hold*`` hold buffers, and the port
  and repair buffers (``input*``, ``output*``, ``place*``, ``wire*``,
  ``load_slew*``, ``rebuffer*``) are other buffers. Inverters from synthesis
  stay in the logic.
- The registers' clock-pin power is not a separate column of the table.
  ``flow/breakdown_power.tcl`` opens its own OpenROAD timer session on
  ``6_final.odb`` with the TT libraries, sign-off's SRAM view and the TT
  SPEF, and applies the workload's activity file. It first reads the
  register power with the full activity, which must agree with sign-off's
  rows, and then sets every pin off the clock network to no toggles, keeping
  its static probability. The clock network there is the clock buffers,
  dummy loads, clock gates and the registers' ``CLK`` pins. A register's
  internal power in that state is what its clock pin costs, and the rest of
  its power stays with the registers.
- Clock gating is traced in the layout from the ``core_clk`` and
  ``ring_clk`` ports through the tree to every register. A register has a
  load enable when synthesis mapped it from an enabled flop type (``$_DFFE``,
  ``$_SDFFE``, ``$_SDFFCE``).

Power by group
--------------

From ``power_groups.tsv``, in mW:

============================  ======  ========  =========  =======  ======
group                         cells   internal  switching  leakage  total
============================  ======  ========  =========  =======  ======
clock buffers                 737     2.186     2.505      0.006    4.697
clock dummy loads             318     0.156     0.000      0.002    0.157
clock gates                   50      0.038     0.015      0.000    0.053
register clock pins           (8485)  5.375     0          0        5.375
registers, the rest           8485    1.153     1.019      0.024    2.195
combinational logic           41826   1.988     1.157      0.043    3.188
hold buffers                  6133    0.519     0.337      0.001    0.857
other buffers and inverters   3573    0.288     1.421      0.006    1.714
tie cells                     40      0.000     0.000      0.000    0.000
logic                         61162   11.702    6.452      0.080    18.235
SRAMs, instance rows          4       10.767    0.016      0.516    11.298
SRAMs, sign-off's view        4                                     27.298
total                                                               45.533
============================  ======  ========  =========  =======  ======

The clock network (tree, dummy loads, gates and register clock pins) takes
10.28 mW, 56% of the logic power, and the register clock pins alone 5.37 mW.
Leakage is 0.08 mW of the logic, so a change of Vt flavour recovers
nothing worth having at TT.

Reconciliation, from ``reconcile.txt``::

    logic power, mW (every row but the SRAMs, against power_mw less macro_power_mw): 18.2348 against 18.2348, difference -0.0000 (0.000%)
    internal power of every row, mW: 22.4691 against 22.4691, difference -0.0000 (0.000%)
    switching power of every row, mW: 6.4679 against 6.4679, difference +0.0000 (0.000%)
    leakage power of every row, mW: 0.5959 against 0.5959, difference +0.0000 (0.000%)
    register internal power of our own session on the workload, mW: 6.5276 against 6.5276, difference -0.0000 (0.000%)
    clock buffers, dummy loads and gates 4.9065 mW against clock_power_mw 4.9065, difference -0.0000
    SRAM rows 11.2980 mW against macro_power_mw 27.2980, difference -16.0000

Every logic figure agrees with sign-off's to the fourth decimal. The
registers' rows (7.570 mW) equal ``sequential_power_mw``, and the logic,
hold buffers, other buffers and ties (5.758 mW) equal
``combinational_power_mw``. The SRAM rows come from the instance table,
while ``macro_power_mw`` comes from sign-off's own SRAM view and is exactly
4.000 mW a macro higher. We take the logic power as ``power_mw`` less
``macro_power_mw`` (18.23 mW), as sign-off does. The split of a register's
internal power into clock pin and rest assumes the two add, because the
session with all activity reproduces sign-off's register rows exactly but
the clock-only session cannot show the cross term.

Area
----

From ``area_kinds.tsv``, in um2, without the SRAMs and fill:

===========================  =====  ========
kind                         cells  area
===========================  =====  ========
registers                    8485   3103.34
logic                        41826  4409.02
hold buffers                 6133   447.10
other buffers and inverters  3573   333.50
clock buffers                737    235.82
clock dummy loads            318    33.24
clock gates                  50     13.85
tie cells                    40     1.75
total                        61162  8577.62
tap cells                    4018   117.16
===========================  =====  ========

The total without tap cells is ``cell_area_um2`` (8,577.6 um2) exactly,
because sign-off counts no tap cells. The cells are 54,462 LVT (89.0%),
6,506 RVT (10.6%) and 194 SLVT (0.3%) (``vt_flavours.tsv``). Every hold
buffer is ``BUFx2``, and 733 of the 737 clock buffers are ``BUFx16f``
(235.1 um2). The port and repair buffers are mostly ``BUFx2`` (2,292),
``BUFx5`` (468) and ``BUFx3`` (464) (``buffer_drives.tsv``).

Clock gating
------------

Of 8,485 registers, 4,768 are behind one of the 50 clock gates. From
``gating_units.tsv`` and ``clock_gates.tsv`` (clock-pin power in mW):

======================  =========  ======  ================  ==================  ===============  ================
unit                    registers  gates   registers a gate  ungated, no enable  ungated, enable  ungated pins, mW
======================  =========  ======  ================  ==================  ===============  ================
u_accum                 2593       9       256               289                 0                0.367
u_window                1043       9       16                521                 378              1.068
u_syndrome              831        4       128               312                 7                0.400
u_egress                675        5       68, and 4 of 129  17                  74               0.115
u_queue                 510        12      8 of 36, 4 of 40  17                  45               0.075
u_regs                  480        0                         355                 125              0.600
u_localizer             433        0                         388                 45               0.544
u_lanes0, u_lanes1      407 each   0                         407 each            0                0.476 each
u_ingress0, u_ingress1  289 each   2 each  128               5 each              28 each          0.040 each
u_lock                  284        5       40                76                  8                0.106
u_ring                  235        2       32                11                  160              0.021
scrb (top)              9          0                         9                   0                0.012
======================  =========  ======  ================  ==================  ===============  ================

The 3,717 ungated registers cost 4.34 mW at their clock pins and the 4,768
gated ones 1.04 mW. The accumulator's entry gates are open on 16% to 24% of
cycles and the window's 16-bit gates on 58% to 86%.

From ``ungated_registers.tsv``, the 898 ungated registers with a load
enable fall into three causes:

- 478 registers in 53 signals are mapped as ``$_SDFFE``, a synchronous reset
  that acts with the enable low, and synthesis gated none of them. Among
  them are ``u_egress.eg_tdata`` (60 bits), ``u_regs.wdata`` (36) and
  ``u_queue.alloc_stripe`` (32).
- 164 registers in 27 signals have fewer than 16 bits on their enable
  (``u_window.entry_beat[k]``, the ingress ``head_user`` and ``spare_user``).
- ``u_window.drained[0]`` (256 bits) has an enable in each bit's decoded
  offset and no enable net shared by 16 bits. The same map of pair 1
  (``drained[1]``) was mapped without an enable at all.

Synthesis folds an ungated enable into each bit's data logic, so the enable
has no net of its own and its static probability could not be read from the
activity file. We bound it from below by the busiest bit's update rate
(toggles per clock cycle), because a bit changes only with its enable high.
A gate would then save at most 0.85 mW on the 898 enabled registers (0.41
mW of it on the ``$_SDFFE`` groups and 0.30 mW on ``drained[0]``). The
2,819 ungated registers without an enable cost 3.43 mW, and an RTL enable
would save at most 2.99 mW of it. The largest are ``u_accum.out_data``
(256 bits, 0.32 mW, whose busiest bit changes on 0.2% of cycles), ``drained[1]``
(0.30 mW), the two ungated ``mem_wdata_q`` of the pair 1 wrappers (0.16 mW
each), ``u_window.entry_map[0]`` (0.17 mW) and the localizer's stage
registers (six of 64 bits, 0.08 mW each). The lane registers
(``u_lanes0.product``, ``beat_data``) change on 42% to 45% of cycles, so a
gate on those two signals saves at most 0.25 mW in each lane group.

SRAM selection
--------------

From ``sram_selection.tsv``, as shares of the workload's cycles:

========  ========  =======  ======  =========  ================
macro     selected  written  read    word held  instance row, mW
========  ========  =======  ======  =========  ================
u_buf0_p  0.1222    0.0543   0.0679  0.0679     2.825
u_buf0_q  0.1086    0.0543   0.0543  0.0543     2.823
u_buf1_p  0.1222    0.0543   0.0679  0.0679     2.825
u_buf1_q  0.1086    0.0543   0.0543  0.0543     2.826
========  ========  =======  ======  =========  ================

Measured: the static probability of each macro's ``ce_in`` and ``we_in``,
and of the wrapper's ``read_q`` register (a read word captured). Inferred from
``rtl/scrb_sram.sv`` and ``rtl/scrb_syndrome.sv``: ``we_in`` is never high
without ``ce_in``, because both are registered from the same request and
``scan_en`` is low on the workload, so the read share is selected less
written, and it equals the measured ``read_q`` share. Every read word is
then used. The localizer reads one word of both macros of a pair every
second cycle and takes both halves of each (its ``read_delay[0]`` register
is high on 10.9% of cycles, 5.4% a pair). The egress reads only the macro
that holds the correction strip, every word of which leaves on egress, and
its ``rd_q`` register is never high on the workload, so the Q macros are
read only by the localizer. Every write is a drained syndrome beat that the
localizer later reads. No selected cycle was found to be wasted.

The waste is in the cycles without selection. In sign-off's SRAM view,
``clk`` has an internal energy of 1.345 pJ on every edge with no
``ce_in`` condition, which is 2.69 mW of each macro's 2.82 mW row. A macro is
selected on 11% to 12% of cycles.

Clock tree
----------

From ``clock_tree_levels.tsv`` (``clock_tree.tsv`` lists every buffer with
its fanout, clock pins, net capacitance from the TT SPEF and power):

======  =======  =======  ===============  ===========  ==================  =====  =====
level   cell     buffers  fanout           clock pins   net cap, fF         mW     um2
======  =======  =======  ===============  ===========  ==================  =====  =====
leaf    BUFx16f  551      4 to 26, 15.9    15.4 mean    0.6 to 19.3, 5.9    3.53   176.7
leaf    BUFx8    4        1                1 (SRAM)     4.9 to 13.1, 8.0    0.08   0.7
upper   BUFx16f  182      1 to 16, 4.2                  0.02 to 27.2, 5.4   1.09   58.4
======  =======  =======  ===============  ===========  ==================  =====  =====

Every leaf buffer is a ``BUFx16f`` whatever its load, down to 3 clock pins
and 0.6 fF of wire. A ``BUFx16f`` spends 1.47 fJ of internal energy on each
edge (TT LVT Liberty, 20 ps input slew) and has 2.44 fF at its input, and a
``BUFx6f`` 0.55 fJ and 1.25 fF. The largest leaf load (at most 25 clock
pins and 19.3 fF of wire) is well inside the ``BUFx6f``'s load table,
which reaches 184 fF.

Hold buffers
------------

From ``hold_ends.tsv``, by the pins that each chain of hold buffers feeds:
2,230 feed only register scan inputs (162.6 um2, 0.15 mW) and 549 feed
both a scan input and logic (40.0 um2). 695 feed register data pins, 1,626
logic, 952 other buffers and 78 SRAM pins.

Levers
------

Estimates, each from the figures above. None was tried on a layout.

====================================================  ===============  ==========
change                                                power, mW        area, um2
====================================================  ===============  ==========
gate each SRAM's clock with its select                up to 9.5        +1.1
gate the ungated registers that hold their value      1.9 (bound 3.8)  about 0
resize the 551 leaf clock buffers to ``BUFx6f``       about 1.4        -96
stitch scan so that shift paths need no hold buffers  up to 0.22       up to -203
resize the 182 upper tree buffers (fanout 4.2)        up to 0.5        up to -30
====================================================  ===============  ==========

- SRAM clock. A gate in the wrapper opened by the select saves 2.69 mW on
  each unselected cycle's share: 2.69 x (0.878 + 0.891) x 2 = 9.5 mW of
  the instance rows, for four ``ICGx2`` (0.28 um2 each). This rests on the
  typical-only SRAM view and is an estimate. How sign-off's
  ``macro_power_mw`` moves with it was not computed.
- Register gating. 1.9 mW is the bound on the named groups above
  (``u_accum.out_data``, both drained maps, ``entry_map[0]``, the two
  ungated ``mem_wdata_q``, the six localizer stages). 3.8 mW is the bound on
  every ungated register. Gates on the ``$_SDFFE`` groups need the reset in
  their enable.
- Leaf buffers. Internal power 1.73 mW x (1 - 0.55/1.47) = 1.08 mW, and
  0.32 mW of switching on the upper nets from 551 x 1.19 fF less input
  load at 0.7 V and 1 GHz. The tree must be rebuilt and its insertion and
  slew checked at SS.
- Hold buffers on shift paths. 2,779 ``BUFx2`` on chains into scan inputs.
- Upper tree. Half of the upper buffers' 1.09 mW and 58.4 um2, taking
  fanout-1 stages out or down.

Not computed
------------

- The enable probability of the ungated enabled registers. Only its lower
  bound from the busiest bit is used, so the savings are upper bounds.
- The 2,652 placement repair buffers (``place*``) take 1.49 mW, mostly
  switching. We give no lever for them.
- ``macro_power_mw`` with a gated SRAM clock, and SRAM power at any corner
  but TT.
- The failure on totals beyond 1% is in the script but has no bad input in
  ``make test-breakdown``, which covers the unparsed line and the missing
  table.
