Timing of r24 at 0.909 ns (s1)
==============================

Run s1 is the first timing study of the 1.1 GHz grade. We timed the layout of
record r24, unchanged, with the grade's functional constraints
(``constraints/scrb_1100/func.sdc``, ``core_clk`` at 909 ps) and once with the
1.0 GHz grade's, and then its synthesis netlist with ideal clocks and no
wires at both periods. Nothing in the layout was changed, so the figures say
how far r24 is from the grade and where the distance sits, not what the grade
will reach.

Each session loads one corner in OpenROAD with one thread: the final database
of r24, the parasitics that sign-off extracted from the same database in r25
(its FF and SS files are the same extraction, byte for byte),
the flow's Liberty of every flavour at that corner with the clock gates' arcs
freed of their condition as in sign-off's own copies, and the SRAM's only
view. Clocks are propagated, with 5% OCV, reconvergence pessimism removal and
the clock gating checks on, as in sign-off. Setup is at SS and hold at FF.
Endpoint counts include the scan inputs of the scan flops, which the
functional mode still times.

Reproducing r24
---------------

With the 1.0 GHz constraints the session gives sign-off's figures of r25 to
the tenth of a picosecond: worst setup +20.526 ps at SS into
``u_window.entry_map[0][99]$_DFF_P_`` from ``_98065_`` (sign-off +20.5 ps),
and worst hold +8.309 ps at FF into ``u_queue.requeue_place[1][23]$_DFFE_PP_``
(sign-off +8.3 ps). The ``accum_loop`` group keeps +219.3 ps as in the
record. Every session leaves 40 drivers without parasitics
(``report_parasitic_annotation``), as many at 0.909 ns as at 1.0 ns.

Setup at 0.909 ns
-----------------

The timer's own lines at SS::

    corner SS, func.sdc (constraints/scrb_1100), max
    worst slack max -0.0705
    tns max -11.2529
    failing endpoints 268

    corner SS, func.sdc (constraints), max
    worst slack max 0.0205
    tns max 0.0000
    failing endpoints 0

The script that splits them refuses to write its tables unless its
endpoints give the same worst slack, total and count. By path class (slack and
TNS in ps, each endpoint counted once with its worst path, every path that
starts or ends at an SRAM pin in the SRAM row, ``accum_loop`` ahead of the
other register paths):

=========================  =========  ===========  ==========  ============  ===========
class                      endpoints  WNS 0.909    TNS 0.909   failing       WNS 1.0
=========================  =========  ===========  ==========  ============  ===========
register to register       10,886     -70.5        -11,075.0   258           +20.5
input port to clock gate   7          -24.0        -38.6       2             +67.0
input port to register     929        -19.7        -139.3      8             +71.3
register to output port    252        +90.3        0           0             +181.3
register to clock gate     43         +121.8       0           0             +212.8
``accum_loop``             4,608      +128.3       0           0             +219.3
SRAM pin (estimate)        1,064      +347.6       0           0             +438.6
clock crossing             35         +550.7       0           0             +641.7
=========================  =========  ===========  ==========  ============  ===========

The SRAM paths rest on the typical view alone, so their slack is an
estimate. They keep far more than the grade's +20 ps, and so does the
accumulate loop.

By unit of the endpoint, which is the instance name before the first dot.
The row ``unnamed`` holds the registers and clock gates that synthesis
renamed.

================  =========  ===========  ==========  =======
unit              endpoints  WNS 0.909    TNS 0.909   failing
================  =========  ===========  ==========  =======
``u_window``      2,086      -70.5        -10,849.4   245
``u_regs``        960        -29.9        -132.7      8
``u_ingress0``    578        -27.5        -65.5       3
unnamed           57         -24.0        -49.3       3
``u_egress``      1,350      -19.7        -139.3      8
``u_localizer``   866        -16.8        -16.8       1
``u_lanes1``      814        +3.7         0           0
``u_syndrome``    1,662      +4.3         0           0
================  =========  ===========  ==========  =======

Every other unit keeps at least +12.8 ps. The full tables, with the same
split at 1.0 ns, are ``study_1100_layout/setup_SS_by_class.tsv`` and
``setup_SS_by_unit.tsv``.

The failures have few sources. Grouped by start and end register:

- 223 of the 268 endpoints, and -10,329 of the -11,253 ps of TNS, start at
  ``_98065_``: 144 bits of ``u_window.entry_map[0][*]``, 43 of
  ``entry_beat``, 12 of ``entry_tag``, the ``entry_closed``,
  ``entry_touched`` and ``entry_valid`` bits, three bits of
  ``u_ingress0.head_user`` and ``_98065_`` itself (-10.7 ps, its own loop).
  ``_98065_`` is a window register that synthesis renamed. Its fanin starts
  at 660 window register pins and at 64 in ``u_ingress0``, ``u_lock``,
  ``u_regs`` and ``u_syndrome``, and its fanout ends at 283 window endpoints, 36 in the two ingress
  units and a few others.
- ``u_lock.members`` into ``u_window.drain_beat``, ``entry_valid``,
  ``entry_seen``, ``drain_pair``, ``drain_write`` and
  ``u_localizer.res_verdict``: 17 endpoints, worst -43.0 ps.
- ``u_lock.stripe`` into ``u_regs.counter``: 8 endpoints, worst -29.9 ps.
- ``u_ingress1.head_user`` into the window's ``entry_beat`` and
  ``entry_tag``: 10 endpoints, worst -15.6 ps.
- ``eg_tready`` into ``u_egress.eg_tdata``: 8 endpoints, worst -19.7 ps.
- ``fr_ready`` into the enables of clock gates ``_98037_`` (-24.0 ps) and
  ``_98035_`` (-14.5 ps).

Hold at FF
----------

Hold does not depend on the period here, since every port keeps a minimum
delay of zero and the crossings carry no hold check. The two constraint sets
give the same figures at every endpoint class: +8.3 ps worst
(``u_queue.requeue_place[1][23]``), +11.6 ps in ``accum_loop``, +21.7 ps on
SRAM paths, +23.9 ps on input port paths and +43.1 ps on output port paths,
with no failing endpoint. The grade's hold targets (+3.5 ps, +10 ps on port
paths) hold on r24 as it stands. Table ``hold_FF_by_class.tsv``.

The worst hundred paths
-----------------------

All of the worst hundred endpoints at 0.909 ns start at ``_98065_`` and end
in entry 0 of the window (96 in ``entry_map[0][*]``, 4 in
``entry_beat[0][*]``), from -70.5 to -55.4 ps. Every one passes through the
same 122-load net. The worst of them, with input pins and the launch clock
tree left out::

    Fanout         Cap        Slew       Delay        Time   Description
                      0.039227    0.000652    0.248686 ^ _98065_/CLK (SDFHx4_ASAP7_75t_L)
         9   12.531339    0.048940    0.078122    0.326808 v _98065_/QN (SDFHx4_ASAP7_75t_L)
        19   19.810564    0.022764    0.044491    0.376358 v place7054/Y (BUFx24_ASAP7_75t_L)
       122  100.691414    0.063959    0.054249    0.438161 v wire8757/Y (BUFx24_ASAP7_75t_R)
                      0.229447    0.075384    0.513544 v _71961_/A2 (OA211x2_ASAP7_75t_L)
         1    0.761511    0.024541    0.079520    0.593064 v _71961_/Y (OA211x2_ASAP7_75t_L)
         ...  (eleven gates, one buffer)
        17   10.342640    0.133129    0.076142    1.085374 ^ _77486_/Y (NOR2x1_ASAP7_75t_L)
         1    0.769619    0.021742    0.048082    1.137457 ^ _77514_/Y (AO32x1_ASAP7_75t_L)
         1    0.609708    0.017584    0.019986    1.157522 ^ _77515_/Y (AO21x1_ASAP7_75t_L)
                      0.017584    0.000042    1.157564 ^ u_window.entry_map[0][99]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                              1.157564   data arrival time
                      0.030392    0.000975    1.117989 ^ u_window.entry_map[0][99]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.030000    1.087989   clock uncertainty
                                  0.022253    1.110242   clock reconvergence pessimism
                                 -0.023151    1.087091   library setup time
                                             -0.070474   slack (VIOLATED)

Each path's arrival is split into the launch stage (clock to output), logic
cells with their levels, buffers, wire (net delays), high-fanout stages (the
cell and net delay of a stage whose output net has more than 32 loads) and
hold cells. The parts must add up to the reported arrival, and the required
time and slack must follow from the clock rows, or the script stops. Means
over the hundred paths, in ps (``decomposition.tsv``, per path in
``worst_paths.tsv``):

===================================  ======  ======  ======
item                                 mean    min     max
===================================  ======  ======  ======
clock to output (``_98065_``)        78.1    78.1    78.1
logic cells                          556.1   483.8   584.6
logic levels                         12.7    11      13
buffers (2 or 3)                     101.5   88.9    151.3
wire                                 28.6    21.1    34.8
high-fanout stages                   135.8   129.6   161.9
hold cells                           0       0       0
launch clock latency                 248.7   248.7   248.7
capture clock latency                209.7   206.0   212.6
skew, launch less capture            38.9    36.1    42.7
reconvergence credit                 22.3    22.3    22.3
library setup                        22.5    15.7    23.9
===================================  ======  ======  ======

The high-fanout nets on these paths (``high_fanout_nets.tsv``):

=========  ==================  ==========================  ======  =====  =====  =====
net        driver              cell                        loads   cell   net    paths
=========  ==================  ==========================  ======  =====  =====  =====
net8715    ``wire8757``        ``BUFx24_ASAP7_75t_R``      122     54.2   75.4   100
net4701    ``place4743``       ``BUFx6f_ASAP7_75t_SL``     49      30.4   1.9    19
=========  ==================  ==========================  ======  =====  =====  =====

Net8715 costs more than its 129.6 ps stage. It reaches its first load with
a 229 ps slew, and that ``OA211x2`` takes 79.5 ps, where the ``OA21x2``
gates further down the path take about 43 ps. Its driver is an RVT buffer.
``place7054`` ahead of it adds 49.6 ps with its input wire, so from
``_98065_``'s output to the output of the cone's first gate the path spends
266.3 ps.

The clock takes 39.7 ps from the worst path (launch at 248.7 ps, capture at
209.0 ps), of which reconvergence gives back 22.3 ps, since launch and
capture share the tree down to ``clkbuf_2_0_0_core_clk_regs``. Balancing the
two leaves would recover 17.4 ps.

The port paths
--------------

``fr_ready`` into the enable of ``_98037_`` fails by 24.0 ps. The port's
budget is taken at the reference register's clock, 260.8 ps, while the clock
gate's clock arrives at 162.0 ps, so the path starts 98.9 ps behind. On its
way it drives ``place4831`` (``BUFx3``, 37 loads, 80.4 ps with its net), and
the gate asks 52.9 ps of setup. ``_98035_`` fails by 14.5 ps on the same
port.

``eg_tready`` into ``u_egress.eg_tdata[84]`` fails by 19.7 ps. The hold cell
``hold8111`` (``HB4xp67_ASAP7_75t_R``) sits on net ``_45022_``, which feeds
eight loads, and takes 187.1 ps with a 159 ps output slew::

                      0.046267    0.002835    0.846336 v hold8111/A (HB4xp67_ASAP7_75t_R)
         8    8.504286    0.158926    0.187084    1.033420 v hold8111/Y (HB4xp67_ASAP7_75t_R)
                      0.159505    0.006157    1.039576 v _90698_/A2 (AO21x1_ASAP7_75t_L)

All eight ``eg_tdata`` endpoints that fail (bits 79, 81, 83, 84, 122 and
124 to 126, -15.8 to -19.7 ps) pass through ``hold8111``, and both failing
clock gate enables pass through ``place4831`` (``port_drivers.tsv``).

The synthesis netlist
---------------------

The synthesis netlist of r24 (``1_2_yosys.v``) has plain ``DFFHQN`` flops,
no scan, no clock tree and no wires, and its ports see the budgets without a
clock arrival. It meets 0.909 ns everywhere::

    synthesis netlist, func.sdc (constraints/scrb_1100), ideal clocks, no wires
    worst slack max 0.0149
    tns max 0.0000
    failing endpoints 0

The worst endpoint is the output ``wn1_ready`` (+14.9 ps). Inside the block
the worst is ``u_regs.counter`` (+98.2 ps) and then the window (+109.7 ps).
Every ``core_clk`` slack is exactly 91 ps below its figure at 1.0 ns
(``synth_by_unit.tsv``). The worst cones follow, with every cell in the
fanin of the bus back to registers and ports, the levels of the bus's worst
path and the most levels on the worst path of any of its endpoints
(``synth_cones.tsv``):

============================  =========  =====  =====  ==============  ======  ======
bus                           endpoints  cells  um2    levels (worst)  max     WNS
============================  =========  =====  =====  ==============  ======  ======
``u_window.entry_map[*][*]``  144        4,069  382.5  18              20      +109.7
``u_regs.counter[*][*]``      352        1,731  184.2  14              17      +98.2
``u_window.entry_tag``        18         3,441  323.1  19              19      +123.0
``u_window.entry_beat``       72         3,573  337.0  19              19      +123.0
``u_window.drain_beat``       8          1,671  169.3  20              20      +130.9
``u_window.entry_closed``     9          4,748  462.4  17              20      +140.4
``u_window.entry_valid``      9          4,741  462.1  20              20      +143.7
============================  =========  =====  =====  ==============  ======  ======

At 1.0 ns the same cones keep 91 ps more (``entry_map`` +200.7 ps). The
worst ``entry_map`` path in synthesis starts at ``u_ingress1.head_user[1]``,
and 8 of its 18 cells are ``BUFx2`` fanout buffers of ten loads. The paths
from ``_98065_`` are not the worst there, because its fanout is a buffer
tree of zero wire.

In the layout the ``entry_map`` cone lands 180 ps lower, at -70.5 ps. Of
that, the scan flops account for about 25 ps (``SDFHx4`` clock to output
78.1 ps against 67.3 ps, and setup 23.2 ps against 8.5 ps), the clock for 17
ps after the reconvergence credit, the wires for 29 ps, and the fanout of
``_98065_`` for most of the rest.

What the figures say about the levers
-------------------------------------

The gains below are estimates from the stage delays above, except the
threshold swap, which was timed. The grade needs +10 ps, so the worst path
needs 80.5 ps.

1. High-fanout start point ``_98065_`` (223 endpoints, all of the worst
   hundred). From its output to the output of the first gate the path
   spends 266.3 ps in ``place7054``, ``wire8757``, net8715 and the slow first
   gate. Two buffer levels and a first gate at the delay of a normal stage
   of this cone (about 45 ps each) and short wires would take 140 to 190 ps.
   Duplicating the register with its loads, or a buffer tree placed with
   them, therefore plausibly gives back 80 to 130 ps on all 223 endpoints,
   which alone can bring the window cone to the grade's margin.
2. SLVT on failing paths. Swapping the 610 LVT and RVT logic cells on the
   worst path of every failing endpoint to their SLVT twins, in place with
   the same wires, takes the worst slack from -70.5 to -22.0 ps, TNS from
   -11,253 to -445 ps and the failing endpoints from 268 to 61. SLVT would
   then be 697 of 56,013 cells (1.2%), far inside 28%. The swap is timed in
   the same session after everything else, and its leakage was not
   measured. Every path from ``_98065_`` then passes. The 61 endpoints left
   are 53 bits of ``entry_map`` from ``u_ingress1.head_user`` (-22.0 ps),
   the cone that is worst in synthesis, and 8 bits of
   ``u_window.drain_beat`` from ``u_lock.members`` (-15.9 ps)
   (``slvt_still_failing.tsv``).
3. Hold cell on a shared net. Moving ``hold8111`` off net ``_45022_`` onto
   the branch that needs it returns up to its 193 ps on the eight
   ``eg_tdata`` endpoints, which need 30 ps. Hold on those paths must then
   be checked at FF.
4. Clock gate enables from ports. ``_98037_`` and ``_98035_`` need 34 and
   25 ps. A driver of their own for the enables, off the 37-load
   ``place4831`` net, plausibly gives 40 to 60 ps. A later clock at the gates
   would also work, but it moves every register below them.
5. Deliberate skew. Launching ``_98065_`` earlier is bounded by the hold
   of its own paths at FF (+19.5 ps), so about 16 ps, which is close to the
   17.4 ps that balancing its leaf with the capture leaves would give.
   Capturing ``entry_map[0][*]`` later has 10.6 to 34.1 ps of room (median
   22.8 ps) before the hold margin at FF runs out, and on all hundred paths
   hold binds before the paths out of those registers or the 350 ps cap. Both
   together give about 27 to 50 ps to entry 0 without new hold cells, which
   closes none of the worst hundred alone (they need 65 to 81 ps).
6. Synthesis depth. The synthesis netlist meets 0.909 ns with +98 ps inside
   the block at zero wire, and the ``entry_map`` cone is 18 levels of which 8
   are fanout buffers. At 44 ps a logic level in the layout, two levels
   fewer would be worth about 90 ps, but a new netlist means a new
   placement, and the utilization cap of 52.0% leaves no room for growth.
   Depth matters for the ``u_ingress1.head_user`` paths into ``entry_map``,
   which are the ones left after levers 1 and 2 (53 endpoints, -22.0 ps
   after the swap). A re-synthesis should take on the fanout of
   ``_98065_`` and the depth of that one cone, not the whole netlist.
7. Placement of the worst units. Wire outside the high-fanout net is 28.6
   ps on the worst paths, so keeping the window together is worth perhaps
   10 to 15 ps, and more where it shortens net8715.

Our order is therefore the high-fanout start point first, then SLVT on the
remaining failing paths, the hold cell and the clock gate enables for their
own endpoints, and skew and placement as trims. Synthesis for depth comes
last and only for the ``head_user`` cone into ``entry_map``, unless the
first two fall short elsewhere.

Not checked
-----------

- The estimates for levers 1, 3, 4, 6 and 7 were not timed. Lever 2 was
  timed without legalization and without its leakage.
- The room for skew takes the hold slack at FF and the setup slack at SS of
  each register as they stand, and adds no delay cells. A register's path to
  itself is left out of its room, since a clock shift does not change it
  (``_98065_`` fails its own loop by 10.7 ps, and its paths from other
  registers keep +56.2 ps).
- Setup at FF, hold at SS and the shift mode were not timed in s1.
- The RTL was not synthesised again at 0.909 ns. The synthesis figures are
  those of r24's own netlist at both periods.

Files and commands
------------------

The scripts are ``flow/study/layout.tcl`` (one corner of the layout),
``flow/study/synth.tcl`` (the synthesis netlist) and
``flow/study/tables.py``, driven by ``flow/study/study.mk``. The tables are
in ``study_1100_layout/``. LAYOUT_DIR is the build folder that holds r24
(``build/scrb`` in its checkout) and SIGNOFF_DIR the sign-off output of r25
(``build/signoff/full`` in its checkout)::

    make -f flow/study/study.mk -j2 STUDY_LAYOUT=LAYOUT_DIR STUDY_SIGNOFF=SIGNOFF_DIR study
    make -f flow/study/study.mk test-study

The six sessions took 6.4 minutes with two jobs, and a second run into an
empty work folder wrote the same tables. ``test-study`` runs
the decomposition on ``flow/study/cases/unparsed_row.rpt``, a path with a
row that it does not know, and passes only when the script stops there.
