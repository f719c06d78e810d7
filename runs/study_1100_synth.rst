Synthesis study of the 1.1 GHz grade (s2)
=========================================

Before the physical levers of the 1.1 GHz grade (``scrb_1100``) are tried,
we checked what synthesis can give at 0.909 ns. The RTL stays at commit
c1c9487 (WINDOW_DEPTH 9), and the grade must start at no more than 52.0%
utilization in the 1.0 GHz grade's core of 227.88 x 113.94 um
(25,964.6 um2). Release 1.1's netlist gives 52.011% there (13,504.5 um2 of
cells and SRAMs after the scan swap), which the floorplan check reads as
52.0%. A synthesis may therefore grow by about 10 um2 at most before the
check reads 52.1%, and in practice it must not grow at all.

Run s2 made every netlist below with the scripts in ``flow/study_synth/``.
Each variant is the flow's own synthesis (``flow/synth.tcl``) run by ORFS
with the grade's settings, and only the ABC step differs. The tables in
``study_1100_synth/`` are written by ``flow/study_synth/tables.py``.

Method
------

- Netlists are timed by OpenSTA at SS (LVT, SLVT and RVT libraries and the
  SRAM view) against the grade's functional constraints (0.909 ns) and those
  of the 1.0 GHz grade (1.0 ns). Clocks are ideal and nets carry pin loads
  only, so every delay is a cell delay.
- Stages are the cells after the launching register, and buffers are those
  among them that are buffers or inverters. ABC builds fanout trees of
  ``BUFx2`` with at most ten loads. Global placement removes them (5,059
  buffers in release 1.1's placement, ``[INFO RSZ-0026] Removed 5059
  buffers.``) and buffers the placed nets again, so the logic stages are the
  figure that carries into placement.
- Every endpoint within 300 ps of failing is grouped by its register bus or
  port, and the worst path of each group is kept.
- Utilization is release 1.1's floorplan area moved by the change of
  synthesized area. Where the grade's floorplan step was run on a variant,
  its measured figure is given and agrees to 0.001%. Every variant keeps the
  release's 8,485 registers, so the scan swap adds the same area to each.

The grade's period does not reach ABC
-------------------------------------

The grade's flow sets ``ABC_CLOCK_PERIOD_IN_PS = 909``, and its synthesis
gives exactly release 1.1's netlist (55,465 cells, 12,770.0 um2). A run of
the grade's flow (``make LEVEL=scrb_1100 synth``) and our run of the same
script through the study both differ from release 1.1's netlist only in the
source attributes, which hold the checkout's path.

Yosys puts the delay target into its built-in ABC scripts only, by replacing
``{D}``. A script file given with ``-script`` reaches ABC unchanged, and
ORFS's ``abc_speed.script`` contains no target, so the period changes
nothing. The study's scripts write the target into a copy of each template
for that reason. Even then, the speed script with a target of 600 ps
(``speed_600``) gives release 1.1's netlist again, so 600 ps lies below the
best delay that ABC reaches in its own model. A target of 909 ps
(``speed_909``) saves only 0.1 um2.

Worst cones of release 1.1's netlist
------------------------------------

No endpoint fails at 0.909 ns on the synthesized netlist. Arrivals do not
depend on the period, so each slack at 1.0 ns is 91 ps more than at 0.909
ns. ``worst_groups.tsv`` holds the eight worst groups of every netlist.

=========================  =========  ==========  ===========  ======================  ====================================
endpoint group             endpoints  1.0 ns      0.909 ns     stages (buffers)        launched by
=========================  =========  ==========  ===========  ======================  ====================================
``wn1_ready`` (output)     1          +105.9 ps   +14.9 ps     7 (7)                   ``u_lock.notify_ready[0]``
``wn0_ready`` (output)     1          +146.1 ps   +55.1 ps     6 (6)                   ``u_lock.notify_ready[0]``
``u_regs.counter``         208        +189.2 ps   +98.2 ps     14 (1)                  ``u_localizer.res_valid``
``u_window.entry_map``     144        +200.7 ps   +109.7 ps    18 (8)                  ``u_ingress1.head_user[1]``
``u_window.entry_tag``     18         +214.0 ps   +123.0 ps    19 (8)                  ``u_ingress1.head_user[1]``
``u_window.entry_beat``    72         +214.0 ps   +123.0 ps    19 (8)                  ``u_ingress1.head_user[1]``
``u_window.drain_beat``    8          +221.9 ps   +130.9 ps    19 (7)                  ``u_lock.members[0][3]``
``u_egress.eg_tdata``      128        +291.9 ps   +200.9 ps    7 (2)                   ``eg_tready`` (input)
``accum_loop``             2,304      +589.2 ps   +498.2 ps    8 (5)                   ``u_lock.notify_ready[0]``
=========================  =========  ==========  ===========  ======================  ====================================

The endpoint counts are those within 300 ps of failing at 0.909 ns, except
for the accumulate loop, which counts every entry register. The two write
notify outputs are pure fanout buffering of ``notify_ready[0]``, which global
placement replaces.

The window's entry map cone is the worst register cone after the counters. Its
worst synthesized path takes 760.8 ps from the clock pin to the D pin, with
10 logic stages and 8 buffers. The worst path of the routed layout r24 ends at
the same bus (``u_window.entry_map[0][99]``) and takes 908.9 ps from its
launch clock pin (248.7 ps) to its D pin (1,157.6 ps), through a 122-load
net. Its launching register ``_98065_`` has the same D input as
``u_ingress0.head_user[12]`` (bit 0 of the beat's tag), of which synthesis
made it a second copy. The routed path thus takes about 150 ps more than the
worst synthesized path into the same bus, and the 109.7 ps that synthesis
leaves at 0.909 ns does not cover that.

Mappings tried
--------------

Every variant keeps the flow's steps before ABC and its LVT-only rule, unless
it says otherwise. The window's cone is traced backward from every
``u_window`` register through the generic gates and stops at every flop and
clock gate. It holds 10,710 gates, and when it is mapped first, ABC maps the
rest of the netlist afterwards.

======================  ==============================================================
variant                 ABC step
======================  ==============================================================
``flow``                the flow's: ORFS's ``abc_speed.script``
``speed_909``           the speed script with ``&nf``, ``upsize`` and ``dnsize`` at -D 909
``speed_600``           the same at -D 600
``area``                ORFS's ``abc_area.script`` (``map``, then sizing)
``area_909``            the area script with ``map``, ``upsize`` and ``dnsize`` at -D 909
``balance``             the speed script with ``&b -d`` and ``&sopb`` in each round
``cone_600``            the window's cone by ``speed_600``, the rest by the flow's script
``cone_600_slvt``       as ``cone_600``, with SLVT allowed in the cone
``cone_balance``        the window's cone by ``balance``, the rest by the flow's script
``cone_balance_slvt``   as ``cone_balance``, with SLVT allowed in the cone
``cone_600_area``       the window's cone by ``speed_600``, the rest by the area script
``cone_600_slvt_area``  as ``cone_600_area``, with SLVT allowed in the cone
``entry_600_area``      the entry map's cone alone by ``speed_600``, the rest by the area script
======================  ==============================================================

Results at 0.909 ns (``netlists.tsv``, ``cones.tsv``). Utilization marked
with an asterisk is derived from the area and was not floorplanned.

======================  ======  ==========  ========  ===========  =====  ===============  ==============  ==============
variant                 cells   area, um2   change    utilization  SLVT   worst register   entry map       entry map
                                                                          slack            slack           stages (logic)
======================  ======  ==========  ========  ===========  =====  ===============  ==============  ==============
release 1.1, ``flow``   55,465  12,770.0    0         52.011%      0      +98.2 ps         +109.7 ps       18 (10)
``speed_909``           55,465  12,769.9    -0.1      52.011%*     0      +84.2 ps         +109.7 ps       18 (10)
``speed_600``           55,465  12,770.0    0         52.011%*     0      +98.2 ps         +109.7 ps       18 (10)
``area``                56,752  12,690.3    -79.8     51.704%      0      +115.6 ps        +115.6 ps       22 (18)
``area_909``            56,752  12,684.0    -86.0     51.680%      0      -6.6 ps          -6.6 ps         26 (20)
``balance``             55,679  12,794.7    +24.7     52.106%*     0      +106.4 ps        +128.4 ps       18 (12)
``cone_600``            56,767  12,891.3    +121.3    52.478%*     0      +160.9 ps        +183.2 ps       17 (12)
``cone_600_slvt``       56,760  12,886.6    +116.6    52.460%*     1,278  +160.9 ps        +205.0 ps       18 (10)
``cone_balance``        56,219  12,844.9    +74.8     52.299%*     0      +89.8 ps         +89.8 ps        18 (11)
``cone_balance_slvt``   56,210  12,844.2    +74.1     52.296%*     1,046  +149.5 ps        +166.9 ps       18 (11)
``cone_600_area``       56,697  12,750.0    -20.0     51.934%      0      +155.2 ps        +183.2 ps       17 (12)
``cone_600_slvt_area``  56,690  12,745.3    -24.8     51.915%      1,278  +155.1 ps        +205.0 ps       18 (10)
``entry_600_area``      58,222  12,827.3    +57.2     52.231%*     0      +55.6 ps         +161.5 ps       19 (14)
======================  ======  ==========  ========  ===========  =====  ===============  ==============  ==============

The ``wn1_ready`` output lies between +14.9 and +71.3 ps in every variant
and is the worst endpoint of all but ``area_909`` and ``entry_600_area``. It
is fanout buffering, as noted above. The accumulate loop stays between
+488.7 and +522.0 ps in every variant.

What each one costs:

- A delay target only loosens the mapping. ``area_909`` lets ABC stretch
  the entry map cone to 20 logic stages, and 40 endpoints fail at 0.909 ns.
  ABC times only the logic between registers, so its target of 909 ps
  leaves out the clock-to-output time, the setup time and the uncertainty.
- The area script alone saves 79.8 um2 and keeps the slack, but it maps the
  entry map cone into 18 logic stages instead of 10. Once placement removes
  the buffers, that cone is likely to be slower than release 1.1's.
- Mapping the window's cone first gives the largest gain (+73.5 ps on the
  entry map, +62.7 ps on the worst register endpoint) but costs 121 um2 when
  the rest uses the flow's script. That is 0.47% of the core, and it is not
  usable. With the rest mapped by the area script, the same cone costs
  nothing, and the netlist is 20.0 um2 smaller than release 1.1's.
- Balancing (``&b -d``, ``&sopb``) gave between -20 and +19 ps on the entry
  map for 25 to 75 um2. Restricting the first mapping to the entry map's
  own cone cost 57 um2 and moved the worst register endpoint to
  ``u_syndrome.pair_free`` at +55.6 ps.
- SLVT in the cone adds 21.8 ps on the entry map with 1,278 SLVT cells
  (2.3% of cells, against the cap of 28%) and no area. ABC weighs no
  leakage, and an SLVT cell has the area of its LVT twin, so nothing keeps
  SLVT off the paths that do not need it. The physical flow's repair swaps to
  SLVT only on failing paths, so we leave SLVT to it.

We did not trace why the separate mapping of the window's cone is faster.
Each variant is one deterministic ABC run. Differences of 20 to 30 ps
between neighbouring variants (for example ``cone_balance`` against
``cone_600``) show how much a mapping can move for reasons that are not
under control.

Placement of the candidate
--------------------------

The synthesis figures have no wires and still hold ABC's buffers, so we
placed the best candidate, ``cone_600_area``, with the grade's flow through
detailed placement on one thread, release 1.1's netlist (``flow``) the same
way, and the area script's netlist (``area``) on two threads. All three were
timed as the flow's timing target times a placed
database: placement parasitics, ideal clocks and the grade's constraints at
SS. Release 1.1's netlist gave the same figures as a placement of it by the
grade's flow on seven threads.

=================================  ==========================  ====================================  ==========================
at placement, 0.909 ns             release 1.1 (``flow``)      ``cone_600_area``                     ``area``
=================================  ==========================  ====================================  ==========================
ABC buffers removed                5,059                       4,431                                 4,782
timing-driven repair area          +260.6 um2                  +243.2 um2                            +248.5 um2
design area after placement        13,556 um2                  13,560 um2                            13,482 um2
worst setup slack                  +20.4 ps                    +7.4 ps                               -6.2 ps
worst endpoint                     ``u_window.drain_beat[7]``  copy of ``u_ingress0.head_user[12]``  ``u_egress.eg_tdata[36]``
entry map slack                    +38.4 ps                    +24.7 ps                              +23.2 ps
failing endpoints                  0                           0                                     1
=================================  ==========================  ====================================  ==========================

The ``area`` variant was placed last, on two threads. It keeps 74 um2 of its
saving through placement but fails at 0.909 ns even with ideal clocks.

Lines of the timing reports of the three placements (``timing.rpt`` and
``placed.rpt`` in each variant's build folder)::

    release 1.1 (flow)
    worst slack max 20.4
    u_window.drain_beat[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  855.1  834.7   20.4 (MET)

    cone_600_area
    worst slack max 7.4
    _100406_/D (SDFHx4_ASAP7_75t_L)       847.7  840.3    7.4 (MET)
    u_ingress0.head_user[12]$_DFFE_PP_/D (SDFHx3_ASAP7_75t_L)  854.8  840.3   14.5 (MET)

    area
    worst slack max -6.2
    u_egress.eg_tdata[36]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  828.7  834.8   -6.2 (VIOLATED)

The gain does not survive placement. The entry map cone loses 13.7 ps
against release 1.1's netlist, and the worst paths move to the ingress head
registers (``head_user`` and their copies ``_100406_`` and ``_100407_``),
which end outside the window's cone. At synthesis those groups had already
dropped from +210.7 and +239.2 ps to +165.5 and +173.1 ps
(``worst_groups.tsv`` and the cone files hold them), and they drop in every
variant that maps the window's cone first, to between +149.5 and +201.6 ps.
The summary table above gives only the worst group and does not show it.
The candidate also ends placement 4 um2 larger than release 1.1's netlist,
so repair takes back the 20.0 um2 that it saved at synthesis. This is the
same lesson as the gating change of r20 and r21 (Physical flow, section
Synthesis): a new netlist moves the placement, and the window's paths are
the first to lose.

Recommendation
--------------

The grade should keep the flow's synthesis, which is release 1.1's netlist
at either period. No mapping was found that starts inside 52.0% and is
faster once placed:

- The only mappings that gain on the entry map cone at synthesis without
  growing the netlist (``cone_600_area`` and its SLVT twin) share the same
  cone mapping, and the LVT one loses 13 ps of setup at placement.
- With the rest of the netlist mapped by the flow's script, the window's
  cone mapped first grows the netlist by 74 to 121 um2, which puts the start
  at 52.3 to 52.5%.
- A delay target makes ABC trade depth for area, and ``area_909`` already
  fails at synthesis. Balancing changes the cone by less than the scatter
  between mappings and grows the netlist.

So the 70 ps or so that the grade needs must come from the physical levers. At
placement, release 1.1's netlist keeps +20.4 ps with ideal clocks, and its
worst entry map path starts at an ingress head register that drives a
43-load buffer, which points at the high-fanout start points as the next
lever. The area script alone (``area``) frees 79.8 um2 (51.704%) with no
loss of slack at synthesis, but once placed it fails by 6.2 ps and its entry
map cone loses 15.2 ps against release 1.1's netlist. It is worth keeping in
mind only if a later lever needs area more than setup.

``ABC_CLOCK_PERIOD_IN_PS = 909`` in the grade's settings changes nothing, as
shown above, and should not be taken for a synthesis lever.

Not checked
-----------

- No variant netlist has been checked for equivalence with the RTL, and
  none has run the bench at gate level. Sign-off's equivalence check and
  gate-level runs must pass on the netlist that the grade adopts.
- Synthesis timing has no wires, and the clock is ideal. Hold, power and
  the SRAM paths at an estimated view were not looked at.
- The floorplan step was run on the five variants whose utilization has no
  asterisk, and placement on ``cone_600_area``, ``area`` and release 1.1's
  netlist only. Neither went through the clock tree or routing, so clock skew and
  routed wire are not in any figure here.

Rerun
-----

From the top of the checkout, with release 1.1's build folder (``build/scrb``
of a clone at 00e6800, the commit that built r24) and the grade's build
folder (``build/scrb_1100`` after ``make LEVEL=scrb_1100 floorplan``)::

    make -f flow/study_synth/study.mk synth floorplan tables \
      RELEASE_BUILD=<release clone>/build/scrb GRADE_BUILD=<grade clone>/build/scrb_1100
    make -f flow/study_synth/study.mk build/study_synth/cone_600_area/placed.rpt \
      build/study_synth/flow/placed.rpt
    make -f flow/study_synth/study.mk build/study_synth/area/placed.rpt PLACE_CORES=2
    make -f flow/study_synth/study.mk test-tables test-cones

Each synthesis takes about 3.5 minutes on one thread, a floorplan 2 minutes,
the timing of one netlist at one period 15 seconds, and a placement about
25 minutes. The two test targets run the table writer and the timing
script on damaged copies of release 1.1's inputs
(``flow/study_synth/cases/``), and each must stop with its expected
message.
