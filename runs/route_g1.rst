First layout of the 1.1 GHz grade (run g1)
==========================================

Run g1 is ``make LEVEL=scrb_1100 signoff`` from an empty build folder, with
the flow of commit bda6b03 (the grade's constraints at 909 ps, the 1.0 GHz
grade's outline, seven threads) and the sign-off plumbing of 135ffc3, in a
copy of the working tree. Nothing else of the flow differs from release 1.1.

Synthesis at 909 ps gave release 1.1's netlist (the ABC script has no delay
target, run s2), and the floorplan the same 52.0% (13,504.5 um2 in the
25,964.6 um2 core). The window's ``entry_map`` cone, which starts at the
122-load ``u_window.head0_tag[0]`` (``_98065_``) and stood at -70.5 ps on
r24 (run s1), was closed by the flow's own repair after the tree.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup (ps)
     - note
   * - placement, ideal clocks
     - +20.4
     - ``u_window.drain_beat[7]`` from ``u_lock.members[3][1]``
   * - tree, before repair
     - -120.1
     - 436 endpoints under the 40 ps repair margin
   * - tree, after repair
     - +40.3
     - 315 cells resized, 31 buffers, 361 hold buffers
   * - global routing, after repair
     - +40.3
     - 145 cells resized, 14 buffers; 70 hold buffers
   * - detailed routing
     -
     - 0 violations
   * - ECO
     - +15.7
     - three scan registers to RVT for hold (5.1 to 8.3 ps at FF)
   * - sign-off, SS
     - +7.8
     - ``eg_tready`` to ``u_egress.used[1]``

The flow's own estimates after the tree put the latest of 8,489 clock pins at
319.9 ps at SS (mean 266.5 ps), and 4 of the 879 port registers of
``core_clk`` more than 50 ps from their mean.

Sign-off
--------

``signoff run signoff/scrb_1100.toml`` in ``make signoff`` gave SIGNOFF FAIL
with 24 checks passed. Its figures: setup at SS +7.8 ps, hold at SS, TT and
FF +16.1, +15.8 and +9.2 ps, power 45.84 mW on the workload (SRAMs 28.38,
so 17.47 mW of logic), ``cell_area_um2`` 8,130.3, wire 415,803 um, IR drop
0.91% on VDD and 1.14% on VSS with the SRAMs at 4 mW, port skew 41.2 ps at
SS against the grade's 45.45 ps, DRC, LVS and routing clean. The pair test
passed at SS and FF (port groups 1.2 to 12.5 ps below flat).

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 709 s
   ERROR coverage     1 of 2 items passed, 842 s
   FAIL  clocks       14 of 16 items passed, 1207 s
           fail slew/func/TT: 67.953 ps (at most 60), u_egress.read_ptr[0]$_SDFF_PN0_/CLK; 18 of 8485 pins over
   ERROR mutants      0 of 1 items passed, 1210 s
   FAIL  gatesim      22 of 24 items passed, 1270 s
   SIGNOFF FAIL scrb_1100 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, clocks, rebuilt, record; not applicable: frozen, antenna, levels

Bench, coverage, mutants and gate-level runs fail on ``+test=core_reset``
alone, whose 400-cycle core reset is too short for its ring accesses at the
grade's clock (run b1). They stand in the pending list. ``rebuilt`` and
``record`` wait for the grade's committed views and record row.

Two misses belong to the layout:

- Setup at SS is +7.8 ps against the grade's +10 ps. The three worst
  endpoints start at ``eg_tready``, whose budget counts from the extracted
  tree's mean arrival (232.2 ps at SS). The ECO read the flow's
  ``5_route.sdc``, which holds the estimate of that arrival from before
  routing, and saw 15.7 ps on a register path as its worst.
- Clock-pin slew at TT is 68.0 ps on 18 pins of two leaves,
  ``clknet_leaf_103_core_clk_regs`` and ``clknet_leaf_112_core_clk_regs``,
  whose 25 registers each span 91 and 94 um (half-perimeter) under one
  ``BUFx6f``. At SS those pins read 88.3 and 80.6 ps. No other register leaf
  spans more than 71 um, and none passes 63 ps at SS. An SLVT twin of the
  leaf buffer took the worst pin only to 79.3 ps at SS, about 61 ps at TT.

Fixes, tried in g3
------------------

- The ECO reads the constraints again on the extracted tree and, for the
  grade alone, swaps the logic of every path below 20 ps of setup to SLVT,
  keeping hold at 12 ps or more at every endpoint. On g1's routed database it
  swapped 31 cells on 6 endpoints and took the worst setup from 7.8 to 21.4
  ps, with the worst hold unchanged at 8.3 ps (ECO log of the trial g2, which
  was stopped after the ECO).
- After the tree, a register leaf that spans more than 75 um gets
  ``BUFx16f``, as the accumulator's leaves do.
