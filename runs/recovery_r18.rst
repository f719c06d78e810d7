Power and area recovery at the tree and global routing (r18 to r21)
=====================================================================

The breakdown of r17's layout (``power_area_r17.rst``) put 10.3 of the
18.2 mW of logic power in the clock network, 447 um2 of the 8,578 um2 of
cell area in 6,133 hold buffers, and 2,779 of those buffers on scan inputs.
The chains had been stitched in strips before the tree existed, so each of
the 40 chains crossed about 60 leaf nets, and 2,446 of the 8,445 shift hops
joined two leaves. Every leaf buffer was ``BUFx16f`` with 25 clock pins at
most. We tried the levers at the tree and at global routing, from r17's own
placement where synthesis was unchanged, and judged each there.

Hold margins by path class
--------------------------

Before the trials we timed r17's routed database at FF twice, once on the
flow's estimates and once with sign-off's extraction, and took the
difference at every endpoint within 40 ps of failing. The flow had repaired
every path to 20 ps. The difference depends on the path class far more than
on anything else, so the margins now follow the class:

=========================  ======================  ======================
class                      placement, 95% (99%)    global route, 95% (99%)
=========================  ======================  ======================
register inputs            10.0 (23.1) ps          7.3 (12.5) ps
shift, other leaf          7.5 (19.0) ps           6.1 (11.1) ps
shift, same leaf           1.5 (3.1) ps            1.8 (3.4) ps
SRAM inputs                11.3 (19.7) ps          22.2 (27.9) ps
``scan_in`` paths          32.4 ps at most         16.9 (20.9) ps
=========================  ======================  ======================

After the tree, ports and SRAM inputs are repaired to 25 ps, register paths
to 10 ps and shift paths within one leaf to 5 ps. After global routing they
get 22, 12 and 8 ps. Hold repair may use the kit's RVT delay cells
(``HB1xp67`` to ``HB4xp67``), which the platform bars with every ``*xp*``
cell. At FF ``HB4xp67`` delays 34 ps in 0.102 um2, against 13 ps in 0.073
um2 for ``BUFx2``.

Changes and runs
----------------

- Scan chains are dealt out again after the tree: leaves in order of their
  centre from west to east, whole leaves to a chain, the leaves of a chain
  from the latest clock arrival to the earliest, and the registers of a leaf
  by nearest neighbour. Each chain keeps its first and last register. Chains
  hold 198 to 236 registers, 591 hops join two leaves, and the hops are
  38.7 mm long against 83.0 mm.
- Leaf buffers are ``BUFx6f`` and the tree builder's dummy loads are left
  out (r18). The tree builder kept ``BUFx16f`` on the 310 branches it splits
  near the registers, so every buffer that drives registers alone is resized
  after the tree (r19).
- r20 and r21 also gave synthesis's clock gating the 478 registers whose
  synchronous reset overrides their enable (reset-with-enable types whose
  enable is the OR of both), 11 more gates. The netlist changed, so they ran
  from synthesis.

The power column is ``flow/stage_power.tcl`` on the tree's database: r17's
workload activity at TT on placement estimates. On r17's own databases it
read 18.07 mW after the tree and 18.17 mW after global routing, against
sign-off's 18.23 mW. It does not apply to r20 and r21, whose new instance
names the activity file does not know.

.. list-table::
   :header-rows: 1

   * - run
     - from
     - hold cells after the tree
     - cell area after the tree (um2)
     - logic power after the tree (mW)
     - insertion after the tree, mean / max (ps)
     - cell area after global route (um2)
     - setup SS / hold FF at global route (ps)
   * - r17
     - the layout of record
     - 5,534
     - 8,477
     - 18.07
     - 272.2 / 310.2
     - 8,576
     - n/a
   * - r18
     - r17's placement
     - 1,273
     - 8,128
     - 16.29
     - 279.6 / 329.7
     - 8,120
     - not read
   * - r19
     - r17's placement
     - 1,335
     - 8,081
     - 16.01
     - 278.5 / 329.6
     - 8,096
     - +40.2 / +7.5
   * - r20
     - synthesis
     - 1,128
     - 8,076
     - n/a
     - 278.2 / 317.8
     - 8,087
     - +0.5 / +1.1
   * - r21
     - r20's placement
     - n/a
     - n/a
     - n/a
     - n/a
     - 8,034
     - +0.5 / +8.0

Area excludes the tap cells (118.9 um2), as sign-off's ``cell_area_um2``
does. The global-route timing is our own session on each database with a
fresh global route and ``constraints/func.sdc``, one corner at a time.

Findings
--------

- Clock power after the tree fell from 4.94 to 3.40 mW (r19), and hold
  buffer power from 0.83 to 0.31 mW. Registers stayed at 7.54 mW, because
  the same registers are clocked.
- Hold cells fell from 5,534 to 1,335 after the tree. In r19 after global
  routing, 173 hold cells sit on scan inputs against 2,779 in r17, and 578
  on register ``D`` inputs against 1,446.
- Insertion grew by 6 ps on average and 19 ps at the latest register, since
  the leaves are slower. r17 lost 6 ps from the tree's estimate to sign-off.
- The gating of r20 and r21 moved the placement, and the window's
  ``entry_map`` paths came to +0.5 ps at global routing against +40.2 ps in
  r19. We kept r17's synthesis. The breakdown bounds that gating's gain at
  0.41 mW.
- Power recovery at global routing (``repair_timing -recover_power`` with
  the setup margin kept) ran 17,500 iterations in 25 minutes in r18 and
  changed 0.1% of the area. It was taken out.

Failures on the way
-------------------

- The first r18 named the register class by a false path from every
  register clock pin to every register input. The timer grew to 48 GB and
  the tree step was killed. The class is now named by endpoint alone, and
  the port-reached inputs are found by walking the netlist from the data
  inputs, since the flow's timer has no ``all_fanout``.
- A hold exception from every clock to every clock, unset after the
  global-route stage's own repair, also removed the ``scan_en`` multicycle
  hold, and scan enable hold read -78 ns. The stage's own repair now gets a
  hold margin of -1 ns instead.

Not checked here
----------------

- Power and timing were read on estimates. Sign-off of the chosen flow is
  run r22 (``runs.rst``).
- r18's global-route timing was not read, and neither were r20 and r21's
  power figures, for the reasons above.

IR drop with the SRAMs at their workload power
----------------------------------------------

The specification's IR figure takes 4 mW for each SRAM, while its typical
view gives about 6.8 mW on the workload. ``make ir-sram-workload`` runs
sign-off's ``ir`` check alone with ``signoff/scrb_sram_workload.toml``,
which sets 6.8 mW. On r17's layout it read 1.14% (8.0 mV) against 1.12%
(7.8 mV) at 4 mW, within the 2.5% limit::

    PASS  ir           2 of 2 items passed, 429 s
            note: static, with ideal supplies: VDD over its 21 pin shapes on M9; VSS over its 21 pin shapes on M9
