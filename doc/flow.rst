Physical flow
=============

The block is built with OpenROAD-flow-scripts on the ASAP7 platform, driven
from the repository. ``flow/config.mk`` holds the settings by stage, and hook
scripts in ``flow/`` add what the stock flow lacks: synthesis with clock gates,
the scan swap and stitching, the floorplan, the power grid, the clock tree and
its SRAM leaves, the routing layers and the checks. The flow runs from the RTL
to the GDS.

Running
-------

Every target works from the repository's root on one speed grade, chosen by
``LEVEL``: ``scrb``, the 1.0 GHz grade and the default, or ``scrb_1100``, the
1.1 GHz grade (section The 1.1 GHz grade). A target writes under
``build/LEVEL``, and the table names the folders of ``scrb``.
``FLOW_VARIANT=name`` builds in ``build/LEVEL/name`` instead, and
``WINDOW_DEPTH`` sets the top's parameter (9 by default). Flow and sign-off
runs use the level's ``NUM_CORES``, 8 for ``scrb`` and 7 for ``scrb_1100``.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make synth``
     - synthesis, netlist in ``build/scrb/synth/1_2_yosys.v``
   * - ``make floorplan``
     - scan swap, floorplan, taps and power grid
   * - ``make global-place``
     - scan stitching, pin placement and global placement
   * - ``make place``
     - through detailed placement, ``build/scrb/place/3_place.odb`` and a
       picture in ``build/scrb/place/layout.png``
   * - ``make check-setup``
     - the placed design against both modes' constraints, the macros, the
       supplies and the cell flavours (``flow/check_placed.tcl``)
   * - ``make check-floorplan``
     - the placed design and the settings against the floorplan and scan
       targets (``flow/check_floorplan.py``)
   * - ``make test-setup-check``, ``make test-floorplan-check``
     - the two checks on the bad inputs in ``tests/cases``, which must fail
   * - ``make early``
     - ``signoff run --early`` on the placed database
   * - ``make bench``, ``make mutants``
     - ``signoff run --only lock,design,bench``, and with coverage and
       mutants
   * - ``make unit-benches``, ``make test-unit-benches``
     - the fourteen unit benches of ``tb/unit`` at the design's window
       depth, and the same benches on an RTL copy with the SRAM scan-write
       fault, which must fail
   * - ``make test-window-timer``
     - the window timer bench on an RTL copy whose stripe timer never times
       out at its largest setting, which must fail
   * - ``make counter-proof``, ``make test-counter-proof``
     - the proof that every counter wraps from its largest value, and the
       same proof on saturating counters, which must fail
   * - ``make mutant-proofs``
     - the proof on the RTL that the localizer's surviving mutant changes no
       result, and its two failing inputs
   * - ``make ci``
     - what CI runs (``.ci/run``): the unit benches, the proofs, global
       placement, every check above, the bench with coverage and
       mutants, and the 1.1 GHz grade's own checks (``ci-grade``)
   * - ``make model``
     - the protocol models, outside CI
   * - ``make cts``
     - clock tree, leaf buffer sizes, SRAM clock leaves, scan chains by
       leaf, timing repair at both corners and the root nets' rule
       (``flow/clock_pre.tcl``, ``flow/clock_post.tcl``)
   * - ``make route``
     - global route with repair, hold repair by path class, antenna check,
       detailed route and fill cells (``flow/route_layers.tcl``,
       ``flow/route_hold.tcl``)
   * - ``make eco``
     - SLVT swaps for slew, RVT swaps for hold and, in the 1.1 GHz grade,
       SLVT swaps for setup on the extracted routed database
       (``flow/eco.tcl``, ``flow/eco_apply.tcl``)
   * - ``make final``
     - final database, DEF, netlist, SPEF and GDS, copied to
       ``build/scrb/final`` with two pictures (``layout.png``, cells by
       unit, and ``clock.png``, the clock tree, both from
       ``flow/layout_image.py``) and the routed wires (``routed.png``)
   * - ``make views``, ``make test-views``
     - the hand-off views in ``build/scrb/views`` and their two-instance
       test (section Hand-off views)
   * - ``make accum-paths``
     - the worst ``accum_loop`` paths from each lane group, the
       accumulator and overall, at SS and FF with sign-off's parasitics
       (``build/scrb/reports/accum_paths.rpt``)
   * - ``make triage``, ``make test-triage``
     - failing and near-failing endpoints of a sign-off run grouped by unit,
       path group, mode, corner and kind (``signoff/scripts/triage.py``,
       ``build/scripts/triage``), and its bad inputs
   * - ``make register-names``, ``make test-register-names``
     - the RTL name of every register and clock gate that synthesis left
       with a private name such as ``_98065_``
       (``build/scrb/synth/register_names.tsv``, ``flow/register_names.py``),
       which the triage and the path excerpts print beside it, and the same
       map on a netlist with one register renamed, which must fail
   * - ``make breakdown``
     - power and area of a final layout by group and kind on sign-off's
       workload, given ``LAYOUT``, ``SIGNOFF_DIR`` and ``OUT`` (section
       Power and area)
   * - ``make test-breakdown``
     - the breakdown on the damaged power tables of ``tests/cases``, which
       must fail, given ``SIGNOFF_DIR``
   * - ``make ir-sram-workload``
     - the static IR drop with each SRAM at its workload power
       (``signoff/LEVEL_sram_workload.toml``), written to
       ``ir_sram_workload`` in the level's sign-off folder
   * - ``make signoff``
     - everything above from a clean folder: the views, every check of
       ``signoff run`` (``build/signoff/full``), the views' test, the
       abstract's routing test, ``make signoff-scripts``, the accumulate
       paths and the IR drop at the SRAMs' workload power
   * - ``make signoff-scripts``
     - the project's own sign-off scripts, from
       ``signoff/scripts/Makefile.inc``
   * - ``make signoff-grades``
     - ``make signoff`` of both grades side by side, failing if either
       fails
   * - ``make test-slot``
     - the grade's abstract against ``views/scrb.lef``, and a copy with one
       pin moved, which must fail

Each ``signoff run`` writes to its own folder under ``build/signoff``, or
under ``build/signoff/scrb_1100`` for the 1.1 GHz grade.

Constraints
-----------

``constraints/func.sdc`` and ``constraints/shift.sdc`` hold the two modes, in
ps and fF. Port budgets are those of the sign-off limits and count from the
mean clock arrival (``at_mean_arrival``), so the same files serve before and
after the clock tree.

.. list-table::
   :header-rows: 1

   * - mode
     - ``core_clk``
     - ``ring_clk``
     - ``scan_en``
     - ports
   * - func
     - 1,000 ps
     - 10,000 ps
     - 0
     - limits' budgets, 40% of the period where none is given
   * - shift
     - 10,000 ps
     - 10,000 ps
     - free, timed on each clock that it reaches
     - 40% of the period

The exceptions are few:

.. list-table::
   :header-rows: 1

   * - exception
     - reason
   * - ``set_max_delay 1000 -ignore_clock_latency`` both ways between the
       clocks, with ``set_false_path -hold``
     - every crossing passes a two-stage synchronizer or carries held data
   * - ``group_path accum_loop``, the accumulator's entry registers to
       themselves
     - its slack is a delivery target of its own
   * - case analysis of 0 on ``scan_en`` in the functional mode
     - the scan muxes and clock gate test pins are off in functional use
   * - ``set_max_delay 10000 -ignore_clock_latency`` from each clock's launch
       of ``scan_en`` to the other clock's registers (shift mode)
     - ``scan_en`` has a budget on both clocks, so each of its paths is timed
       against the clock of the register that it reaches, and its launch on
       the other clock keeps the same 6 ns within one shift period. The
       flow's own file sets false paths there, since it repairs only hold on
       ``scan_en`` once the tree is built.

Scan chain 39 holds the ``ring_clk`` registers, so its ports are timed on
``ring_clk`` and chains 0 to 38 on ``core_clk``. The flow itself reads
``flow/flow.sdc``, which is the functional file with ``scan_en`` left free, so
that hold repair also sees the shift paths. There ``scan_en`` gets ten core
periods to reach the scan muxes and clock gates, since it moves only while the
clocks run at the shift rate, and a budget on ``ring_clk`` as in the shift
mode, so that its hold into the ``ring_clk`` scan registers is repaired too.
In the shift mode at sign-off, ``scan_en`` is free, so that its paths to the
scan muxes and the clock gates' test pins are timed at the shift rate against
each clock, together with the shift and capture paths.

Synthesis
---------

Yosys reads the RTL with slang and synthesizes flat at the WC corner. The
stock adder map is left out, the generic ABC pass is skipped (``-noabc``), and
the final ABC mapping sees only LVT cells. Flops map to LVT DFFHQN, since
DFFHQx4 has no scan twin. Registers of 16 bits or more that share an enable
get an ``ICGx1_ASAP7_75t_R`` from Yosys's ``clockgate``, with its test enable
joined to ``scan_en``. SLVT is left to timing repair.

Registers whose synchronous reset overrides their enable (``$_SDFFE``) get
no gate. In r20 and r21 we legalized the 478 such registers of r17 to
reset-with-enable types with the OR of both as the enable, which gave 11
more gates. The new netlist moved the placement, and the window's
``entry_map`` paths came to +0.5 ps of setup at global routing against
+40.2 ps in r19, so synthesis stays as it was for r17. The power breakdown
of r17 bounds the gain of that gating at 0.41 mW.

Scan
----

Before the floorplan is sized, ``flow/scan_replace.tcl`` replaces every
DFFHQN by the SDFH of the same drive. Both store the inverse of D and drive
only QN, so the logic is unchanged, and a shift chain inverts at every flop.
After the first global placement, ``flow/scan_stitch.tcl`` cuts each clock
domain into vertical strips of equal flop count, one strip a chain. A chain
climbs the west half of its strip and comes down the east half, so both ends
lie near the scan pins on the south edge. No chain ends on a register that
samples the other clock. Once the clock tree exists, the registers inside
each chain are ordered again by clock leaf (section Clock tree).

Floorplan
---------

``flow/floorplan.py`` runs on a copy of the floorplan database and returns
Tcl for the macros and the pin regions. The die and core are release 1.1's
(``DIE_AREA`` 0 0 236.529 118.265, ``CORE_AREA`` 4.32 2.16 232.2 116.1),
which ``CORE_UTILIZATION`` at 52% of its scan netlist gave with an aspect of
2:1 and margins of 4.32 um west and east and 2.16 um north and south. The
mended netlist of 4bc9626 is 16.5 um2 larger, and 52% of it would need a die
of 28,005 um2 against the specification's 27,980 (run r27), so it starts at
52.1% in that outline. ``flow/check_floorplan.py`` holds both grades to
52 +- 3% at the floorplan and to the outline of ``views/scrb.lef``.

Every signal pin is placed at the floorplan where release 1.1's abstract has
it (``flow/pins_release_1.1.tcl`` through ``FOOTPRINT_TCL``, written by
``make pins-release`` from that abstract), so the IO placement step has
nothing left to place and the block keeps its slot. In r28 the IO placer
placed the pins afresh inside their regions and moved 509 items of the
abstract.

* The SRAMs stand in ``SRAM_ROW`` order (P0 MY, Q0 R0, P1 MY, Q1 R0) on the
  core's south edge, from the centre line eastwards. The script checks from
  the LEF that each pair turns its pin edges towards its channel.
* A channel is sized for the mean pair's wrapper cells (found by name) plus
  five ``BUFx2`` hold buffers for each SRAM input, at 40% density
  over the 84 um macro height, plus the keep-out on both sides. Synthesis
  merges the write data registers of the two pairs, which is why the mean is
  used.
* Every macro keeps 1.08 um (four rows) free on all sides. The same figure is
  the halo for tapcell, the macro placer's check and the SRAM power grid.
* Each edge lists its port groups in order, and a group gets a share of the
  edge in proportion to its ports. Release 1.1's pins were ordered inside
  these regions by the pin placer. The scan pins take only the part of the
  south edge west of the SRAM row.

The power grid (``flow/pdn.tcl``):

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
     - role
   * - M1, M2
     - 0.018
     - 0.54
     - rails
   * - M5
     - 0.12
     - 5.4
     - straps, cross the SRAMs' M4 supply bars
   * - M6
     - 0.288
     - 5.4
     - straps
   * - M7
     - 0.544
     - 10.8
     - straps
   * - M8, M9
     - 1.6
     - 10.8
     - straps and the block's supply pins

The M6 to M7 vias get a cut pitch of 0.078 um and the M8 to M9 vias 0.114 um,
because the platform's via arrays are denser than the DRC deck allows.

Clock tree
----------

Both clocks get a tree of LVT buffers: ``BUFx16f`` at the root, ``BUFx12``
and ``BUFx16f`` on the upper levels, and ``CLOCK_LEAF_BUFFER`` (``BUFx6f``)
at the leaves. Against r2's ``BUFx12`` and ``BUFx8``, and with the lower
delay-buffer limit below, the ``BUFx16f`` and ``BUFx12`` tree took 23 ps off
the mean arrival and 27 ps off the latest register on placement estimates
(``runs/clock_tree_r5.rst``, run r9).
The insertion limit is 350 ps at every register and SRAM clock pin at SS.
Before the tree is built, ``flow/clock_pre.tcl`` prepares the design:

* Clock wires are estimated on M5 (19 ohm/um). The platform's clock estimate
  of 51 ohm/um belongs to the lower layers, and the clock is routed on M5 to
  M7.
* The four SRAM clock pins are taken off the net. The tree builder would
  otherwise balance them on a macro tree of their own.
* The clock gates become ``ICGx2_ASAP7_75t_L``. The gated branches set the
  insertion of the whole tree, and the synthesized ``ICGx1_ASAP7_75t_R``
  costs up to 45 ps on each of them.

Leaf clusters of 25 registers within 50 um, and clusters of 10 clock gates
within 100 um, were the first settings that kept every register within
350 ps (``runs/clock_tree.rst``). The tree gets no rule of its own, because
that stops ``repair_timing`` (ODB-0445).

The leaves were ``BUFx16f`` up to r17. There the 551 leaf buffers drove at
most 25 clock pins and 19.3 fF of wire, and they took 3.5 mW of the 18.2 mW
of logic power at sign-off. A ``BUFx6f`` spends 0.55 fJ on each edge against
1.47 fJ, and its load table reaches 184 fF. The tree builder's dummy loads
(318 cells and 33 um2 in r17) are left out (``-dont_use_dummy_load``).
With these changes and the scan chains and hold margins below, the clock
buffers and gates took 3.40 mW after the tree in r19 against 4.94 mW in r17,
and the hold buffers 0.31 mW against 0.83 mW (placement estimates, section
Power and area).

After the tree, ``flow/clock_post.tcl`` does the following:

* It reads the flow's constraints again with ``::clock_tree_built`` set, so
  that the port budgets count from the tree's mean arrival. The setup of
  ``scan_en`` is then left out, because it is constant in functional mode and
  the shift constraints time it at the shift rate at sign-off.
* Leaf buffers that stand more than 20 um from the centre of their
  registers move there. The builder places buffers on a grid of branch
  points, and below a clock gate it left some leaf buffers by the gate, up
  to 90 um from their registers and across an SRAM. Those leaf nets detoured
  on M3 and M4 to 145 ps of slew at TT in r1. The longer wire then lies on
  the level above, which is routed on M5 to M7. Leaf buffers in the SRAM
  channels that serve registers spread along a channel stay, and they carry
  r2's clock misses (``runs/route_r2.rst``). Moving more buffers broke hold
  in global routing (``runs/clock_tree_r3.rst``).
* Every clock buffer that drives registers alone becomes
  ``CLOCK_LEAF_BUFFER``. The tree builder takes that cell only for its own
  sink clusters, and in r18 it kept ``BUFx16f`` on the 310 branches that it
  split near the registers. Leaves below the accumulator's entry gates keep
  ``CLOCK_LEAF_BUFFER_ACCUM`` (``BUFx16f``), and so do the wide leaves of
  the 1.1 GHz grade (section The 1.1 GHz grade).
* Registers farther than ``CLOCK_LEAF_FAR`` (35 um) from their leaf buffer
  move to buffers of their own, one for each 35 um square that holds some,
  of the same cell and fed from the same net, so they keep the leaf's level.
  In r28 six registers 40 um from their ``BUFx6f`` reached 96 ps of
  clock-pin slew at TT. Clock gates stay where they are: moving them as
  well in r30 loaded the upper levels, and 105 registers arrived later than
  350 ps. In r31 the rule moved 58 registers to 21 buffers.
* Once the tree's other edits are done, a buffer that drives clock gates
  alone, spread over more than ``CLOCK_GATE_LEAF_SPAN`` (75 um), becomes
  ``BUFx16f``. In r29 a ``BUFx6f`` near the root fed nine gates across
  238 um at up to 114 ps, and the registers below one of them reached 62 ps.
* While a register arrives later than 315 ps at SS, the tree builder's delay
  buffer nearest to it on its clock path is taken out. The builder balances
  the gated branches against the register tree with delay buffers and
  overshoots, and in r2 three of them put 157 registers up to 10 ps over the
  limit. The 35 ps under the limit are left for the routed wires and the 5%
  late derate, since r2's latest register grew by 6 ps from the estimate to
  sign-off and the derate adds 5%. The loop runs at most four rounds and
  removes only delay buffers, and it does not hold the slower ``BUFx6f``
  leaves to 315 ps. In r19 the latest clock pin came to 329.6 ps after the
  tree (310.2 ps in r17), which leaves about 20 ps for the routed wires and
  the derate. r17's latest register grew by 6 ps from the tree's estimate to
  sign-off.
* Each SRAM clock pin gets a ``BUFx8`` of its own. It is fed from the tree
  level above the leaf buffer that clocks most of the SRAM's request
  registers, and stands beside the driver of that level, so that its wire to
  the SRAM does not load the tree. It moves up a level while the SRAM clock
  comes later than the mean of its request registers, so that the SRAM
  samples slightly before they launch.
* The scan chains are dealt out again by clock leaf. They were stitched in
  strips before the tree existed, and in r17 each of the 40 chains crossed
  about 60 leaf nets, 2,446 of the 8,445 shift hops joined two leaves and
  2,779 hold buffers sat on scan inputs. In each clock domain the registers
  between every chain's first and last register are grouped by the leaf net
  that clocks them. The leaves are taken from west to east by their centre
  and given whole to the chains in turn, so a chain keeps to the strip of
  its old ends. Inside a chain the leaves follow from the latest clock
  arrival to the earliest, so that a hop between two leaves never captures
  later than it launches, and the registers of a leaf follow their nearest
  neighbour. Since no hop crosses to a later leaf, the skew of every hop
  between leaves works for its hold, and no chain needs a lock-up latch;
  those hops take hold cells where the repair finds them short, and the
  ECO's register swap below where a register drives one directly. Every chain keeps its first and last register, so the scan
  ports keep their nets and no chain ends on a synchronizer's first stage.
  The step stops when a chain would exceed ``SCAN_CHAIN_MAX``. In r18 the
  chains held 198 to 236 registers, 591 hops joined two leaves, and the
  shift wires were 38.7 mm long against 83.0 mm.
* Setup is repaired at both corners, then hold by path class
  (``flow/shift_pairs.tcl``), and the cells are legalized. Hold repair may
  use the kit's RVT delay cells ``HB1xp67`` to ``HB4xp67``, which the
  platform bars with every ``*xp*`` cell. At FF ``HB4xp67`` delays 34 ps in
  0.102 um2, against 13 ps in 0.073 um2 for ``BUFx2``. Each pass puts the
  classes that it leaves out under a hold exception for that pass only:

  #. ports and SRAM inputs to ``PORT_HOLD_MARGIN``,
  #. every path but the shift paths within one leaf net to
     ``HOLD_SLACK_MARGIN``,
  #. every path to 5 ps.
* The nets that drive only clock buffers and gates, from the ports down to
  the leaf buffers, get double spacing on M2 to M7 (``clock_root``). Double
  width was tried and left out. The kit's width table allows no wire between
  one and five times the minimum width, and the router could not clear the
  RECTONLY markers on such wires (``runs/route_r1.rst``).

Hold margins
~~~~~~~~~~~~

Hold is repaired on estimated wires, which the routed and extracted ones do
not match exactly, so each path class gets a margin above sign-off's need.
We timed r17's routed database at FF once on the flow's estimates and once
with sign-off's extraction, and took the difference at every endpoint
within 40 ps of failing. r17 had been repaired to 20 ps on every path but
the shift paths within one leaf net. The difference depends on the path
class far more than on anything else. The table gives how much better the
estimate reads than the extraction for 95% of a class's endpoints (99% in
parentheses), and the margin that each stage repairs to. The figures are
those of the run record *Power and area recovery at the tree and global
routing (r18 to r21)*.

.. list-table:: Estimated hold optimism at FF on r17's layout, and margins (ps)
   :header-rows: 1

   * - class
     - after the tree
     - margin
     - after global routing
     - margin
   * - register inputs
     - 10.0 (23.1)
     - 10
     - 7.3 (12.5)
     - 12
   * - shift paths between leaves
     - 7.5 (19.0)
     - 10
     - 6.1 (11.1)
     - 12
   * - shift paths within one leaf net
     - 1.5 (3.1)
     - 5
     - 1.8 (3.4)
     - 8
   * - SRAM inputs
     - 11.3 (19.7)
     - 25
     - 22.2 (27.9)
     - 22
   * - ``scan_in`` paths
     - 32.4 at most
     - 25
     - 16.9 (20.9)
     - 22

A shift path within one leaf net has both clock pins on one net and a data
hop of a few microns, so it changes little in routing. After global routing
the register and shift margins lie above the measured difference, because
the hold buffers are RVT delay cells already and the ECO cannot swap them to
a slower twin. The ``scan_in`` paths read up to 32.4 ps better after the
tree than extracted, more than the port margin, and they are repaired again
on the global-route estimates, which are closer.

The register class holds the data, scan and enable inputs of registers and
clock gates that no input port reaches, the clocks and ``scan_en`` aside
(``register_only_pins``). They are found by walking the netlist forward from
the ports, because the flow's timer has no ``all_fanout``. Every other
endpoint, the SRAM inputs and output ports among them, is in the port
class, so a register input that a port reaches gets the port margin on
every path into it. The class is named by endpoint alone, because an
exception from every register to every register input grew the timer to
48 GB in the first attempt at r18.

With 20 ps on every path the tree stage inserted 9,365 hold buffers in r2,
with two margins and chains grouped by leaf inside their strips 5,531 in r11
(``runs/clock_tree_r11.rst``) and 5,534 in r17. With the margins by class,
the delay cells and the chains dealt out by leaf, r19 had 1,335 hold cells
after the tree, and the cell area after global routing was 8,096 um2
against 8,576 um2 in r17 (tap cells aside). After global routing 173 hold cells of r19 sat on
scan inputs, where r17's layout had 2,779, and 578 on register data inputs
against 1,446.

Routing
-------

``flow/route_layers.tcl`` runs before global routing. Signals use M2 to M7
and the clock M5 to M7. M2 to M5 keep the platform's adjustment of 0.25, and
M6 and M7 keep their full capacity, because M6 is the only layer that
crosses the SRAM row, and with a quarter of it taken the router sent clock
nets between the channels and the east column over the top of the row
(``runs/clock_tree_r11.rst``). M8 and M9 carry only the supply straps,
which are the block's supply pins.

The global route stage repairs slew, capacitance, fanout and setup again on
the routed estimate. ``flow/route_layers.tcl`` sets a fanout limit of 100
(``ROUTE_MAX_FANOUT``) for it: in r29 a ``BUFx24`` drove 136 gates from one
corner of their patch over 415 vias, and after detailed routing the far
pins reached 390 ps of slew, which the estimate had not shown. Slew is repaired with a margin of 20% (``SLEW_MARGIN``),
because 46 pins of r1 came out of detailed routing up to 23% over the
320 ps limit. The stage's own repair bars the delay cells again, so it is
given a hold margin of -1 ns and leaves hold alone. A hold exception from
every clock, unset after the stage's repair, was tried first in r18. It
also removed the ``scan_en`` multicycle hold, and scan enable hold then
read -78 ns.

``flow/route_hold.tcl`` then repairs hold on the global-route estimates, by
the same three passes as after the tree and with the delay cells allowed:
ports and SRAM inputs to ``PORT_HOLD_MARGIN_ROUTED``, register paths to
``HOLD_SLACK_MARGIN_ROUTED`` and shift paths within one leaf net to
``SHIFT_HOLD_MARGIN_ROUTED`` (section Hold margins). The global routes are
updated incrementally and the cells legalized. Power recovery
(``repair_timing -recover_power`` with the setup margin kept) also ran at
this point in r18. It took 17,500 iterations in 25 minutes and changed
0.1% of the area, so it was taken out.

ASAP7 has no antenna rules, so the antenna repair finds nothing to do.
Detailed routing follows the global routes, and fill cells then close every
row.

ECO
---

``make eco`` works on the routed database with fill cells. ``flow/eco.tcl``
extracts parasitics with the platform's rules, reads them at both corners and
reports slack and the slew and capacitance misses. A pin within 5 ps of the
320 ps slew limit counts as a miss (``set_max_transition 315``), so that
every pin keeps that much room. Each swap keeps the cell's footprint and pin
shapes, so placement, routing and the extraction all stand:

* The driver of each slew miss becomes its SLVT twin. This includes scan
  flops, which are LVT everywhere else, because in r2 both slew misses hung
  on one scan flop's output, routed 90 um across the SRAM row.
* A hold miss is mended at its endpoint, where the buffer that drives the
  endpoint's net becomes its RVT twin. The session times both corners at
  once and read a scan input of r13 5.6 ps better than sign-off, so every
  endpoint within 8 ps of failing is taken. Port paths are taken within
  14 ps. The delay cells of hold repair are RVT already and cannot be
  swapped, and clock gates keep their cells.
* A hold miss driven straight by a scan register, as on a shift hop between
  two leaves, is mended at the register, which becomes its RVT twin with
  a slower clock to output. The swap stands only if every path that the
  register launches keeps 30 ps of setup at the session's timing and the
  endpoint gains; otherwise it is undone and the miss is left to the
  report. In r23 such a hop, ``u_window.drained[1][61]`` to
  ``u_queue.desc_place[5][22]/SI``, kept 2.55 ps of hold at FF; in r24 the
  swap took it to 14.4 ps in the ECO's timing, with 88.0 ps of setup left
  on the register's paths, and sign-off's worst hold at FF became +8.3 ps
  (``runs/route_r24.rst``).

The hold misses are read into a list of endpoints before the first swap,
since each later timing query frees the path objects of an earlier one.
The 1.1 GHz grade adds setup swaps after the hold swaps (section The 1.1 GHz
grade).

The ECO stops with an error when the swaps take the worst setup or hold
slack below zero and below its value before them. The extraction drops the
router's patches from the database, so this session only writes the
changes, and ``flow/eco_apply.tcl`` makes them on the routed database as it
was. The result replaces ``5_route.odb``, from which ``make
final`` starts, and the log gives the figures before and after
(``logs/asap7/scrb/base/5_4_eco.log`` in the variant's work folder).

An ECO that resized or added cells and routed them again was tried on r1.
Routing only the touched nets made the detailed router take up every net
again, and a full second routing after ``repair_design`` on the extracted
database left setup at -65 ps and 83 slew misses, because the new buffers
had been placed for wires of no length.

Final views
-----------

The platform gives M8 and M9 no resistance, which stops the drop analysis
of the final report (PSM-0021). ``flow/final_layers.tcl`` gives them the
extraction rules' resistance (8.4e-3 and 8.9e-3 in the units of the
platform's ``setRC.tcl``) before it. The final
report writes the database and the DEF before it extracts parasitics. ``make
final`` copies the database, GDS, DEF, netlist, constraints and SPEF to the
variant's ``final`` folder with a picture of the layout.

Sign-off
--------

``signoff/scrb.toml`` finds its files under the variable ``build``, which
is ``build/scrb`` unless ``-D build=`` names another variant's folder.
``make signoff`` passes the variant's own folder, so a clean checkout is
built and judged as the base variant. The items that still fail stand in
``tb/pending``, the project's narrowing of the locked bench's pending list.
It holds rows of the 1.1 GHz grade only, and none of ``scrb``.

The specification's IR drop limit assumes 4 mW for each SRAM. Sign-off adds
the limit file's 4 mW to the 2.8 mW that the SRAM's typical view gives on the
workload, so its IR figure counts 6.8 mW a SRAM.
``signoff/scrb_sram_workload.toml`` is a second sign-off configuration that
adds 6.8 mW (9.6 mW a SRAM) under the same 2.5% limit, of which only the IR
check is run (``make ir-sram-workload``, part of ``make signoff``). Limit files that
are included cannot override one another, so it repeats the block's kind,
kit and limits instead of including them.

Power and area
--------------

``make breakdown`` splits the power of a final layout by group and kind,
from sign-off's instance power table on the workload at TT. It takes the
layout (``LAYOUT``), the output folder of a sign-off run (``SIGNOFF_DIR``)
and a folder for its tables (``OUT``). ``flow/breakdown_power.tcl`` opens a
timer session of its own with one thread and reads the registers' power
once with the full activity and once with the clock network alone, which
gives the power of the register clock pins. ``flow/breakdown.py`` then
writes the tables: power by group, cell area by kind, Vt flavour and drive,
clock gating by unit, SRAM selection, the clock tree's leaf loads and the
pins that the hold buffers feed. It stops on a missing input, a line of
sign-off's table that it cannot parse, or group totals that differ from
sign-off's by more than 1%. ``make test-breakdown`` damages the instance
power table with the two scripts ``tests/cases/breakdown_*.sed`` (a missing
table and an unparsed line), and each must fail with the line that it
names. The 1% reconciliation has no bad input. On r17's layout the target
took 1 min 7 s, and every logic figure agreed with sign-off's to the fourth
decimal (run record *Power and area of the layout of record by group
(r17)*).

``flow/stage_power.tcl`` gives the logic power of an earlier stage's
database (``DATABASE``) on the workload of a sign-off run (``SIGNOFF_DIR``),
so that a change can be judged before detailed routing. It has no make
target. Its
wires are placement estimates, and cells that the activity file does not
name get the timer's propagated activity, so its figures compare stages of
one flow and are not sign-off figures. On r17's own databases it read
18.07 mW after the tree and 18.17 mW after global routing, against
sign-off's 18.23 mW. When synthesis changes, the instance names no longer
match the activity file and the figure does not apply, as in r20 and r21.
The script stops on a missing input.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - holds
     - bad input
   * - ``flow/check_placed.tcl``
     - every name in each mode's constraints matches an object, check_setup
       is clean (in shift mode without the registers behind clock gates, which
       OpenSTA leaves untimed there), macros are fixed, upright, inside the
       core, on grid and apart, every supply pin is on its net and both grids
       are in one piece, SLVT is at most 28% of cells and every flop is LVT
     - ``tests/cases/constraints_missing_delays.sdc``
   * - ``flow/check_floorplan.py``
     - utilization at floorplan, the 2:1 outline, SRAM order, orientation,
       row and channels, keep-outs, pin sides, ``core_clk`` near the middle
       of the north edge, no signal pin or wire above M7, supply pins on M8
       and M9, and once chains exist, their ends, clocks and lengths
     - ``tests/cases/floorplan_rotated_sram.mk``,
       ``tests/cases/floorplan_pin_side.mk``

Each bad input names the failure lines that it must produce. The results of
the runs are in ``runs/``.

Hand-off views
--------------

``make views`` builds the views of the final layout into ``build/scrb/views``
(``VIEWS_OUT`` moves them) and never rebuilds the layout, so it follows
``make final``. Every OpenROAD session uses 2 threads, and the whole target
took 5.5 minutes on run r2. ``make views-commit`` copies the text views to
``views/``, where each one names its generator and the run of its layout in
its first lines. Sign-off's rebuilt check compares them with the built ones.

.. list-table::
   :header-rows: 1

   * - view
     - built by
     - committed
   * - ``scrb.gds``
     - copy of the final GDS
     - no
   * - ``scrb.lef``
     - ``write_abstract_lef``, then ``flow/views/abstract_lef.py``, which
       checks that every signal pin reaches the outline on M7 or below and
       that VDD and VSS are the M8 and M9 straps, and obstructs M1 to M7 over
       the outline except for a window round each signal pin
     - yes
   * - ``scrb_SS.lib``, ``scrb_FF.lib``
     - ``write_timing_model`` in functional mode, one session a corner
       (``flow/views/model.tcl``), then each port brought to the flat
       timing (``flow/views/model_correct.py``)
     - yes
   * - ``scrb_func.sdc``, ``scrb_shift.sdc``
     - ``flow/views/handoff_sdc.py`` from each mode's constraints
     - yes
   * - ``scrb.v``, ``scrb_physical.v``
     - ``write_verilog`` without the fill, decap and tap cells, and with them
       and the supply connections
     - no
   * - ``spef/scrb_SS.spef``, ``spef/scrb_FF.spef``
     - ``extract_parasitics`` with the platform's rules and via resistances
       (``flow/views/extract.tcl``)
     - no
   * - ``reports/``
     - setup and hold in both modes at SS and FF, the port groups and
       ``accum_loop`` among them, slack at every port, the clock report of
       ``flow/report_clock.tcl`` and the static IR drop
     - no

The extraction follows sign-off's. Its SPEF of run r2 is equal to sign-off's
except for the date, and the flat timing of the views build gives sign-off's
worst slacks in every mode and corner. ASAP7 has one set of extraction rules,
so the FF file (minimum RC) is a copy of the SS file. The IR report takes
sign-off's drop where sign-off's run holds this same database, and otherwise
runs ``analyze_power_grid`` at the default activity with the M8 and M9
resistances of ``flow/final_layers.tcl``.

Timing models
~~~~~~~~~~~~~

The models hold the clock insertion, the clock to output of every output and
setup and hold at every input. ``write_timing_model`` gives nominal figures,
and we bring each port to the block's own flat timing afterwards. Two tool
traps shape the nominal model:

* A session with several corners gives the fast model the slow clock to
  output, which hides hold misses at the top. Each corner has a session.
* The model counts the clock port's driving cell into every arc (25 ps), and
  the top drives the port again. The models are written from a run-time copy
  of ``constraints/func.sdc`` without ``set_driving_cell``.

A top reading the nominal model sees the inputs up to 43 ps better than the
flat timing at SS (run r17). The nominal model leaves out the 5% derates,
the flat budgets count from one reference register's arrival, with its
spread about the mean and the common clock path credited, and the model's
clock pin is a lumped capacitance. We do not model these causes one by one.
``flow/views/model_correct.py`` measures their sum at every port instead:

#. The nominal model of a corner is linked as one instance in a top of its
   own (``scrb_single``) and timed in ``sta`` with the hand-off SDC, the port
   clocks following the top's arrival at the pins
   (``flow/views/model_ports.tcl``).
#. For every port with a flat slack, the difference between that top's slack
   and the flat slack of ``ports_func_CORNER.tsv``, plus a guard of 1 ps
   (``VIEWS_GUARD``) for the 0.1 ps rounding of both, is added to the port's
   setup and hold constraints.
#. At an output the top derates the clock-to-output arc, so the shift is
   divided by the derate. Where one arc can serve setup and hold, the shift
   is placed between the two needs so that both read equally far below the
   flat slack. Where the setup need lies above the hold need, the output
   gets two arcs, each shifted by its own need, since the timer takes the
   longer arc for setup and the shorter for hold. In r28 this was
   ``ring_out_valid`` at FF, whose model read hold 5.3 ps above the flat
   slack and setup 7.8 ps below it.

The shifts are derived from the block's own timing of the same layout, so
every port reads at most the flat slack at both corners. Inputs then read
exactly 1 ps below it. Outputs read 3 to 11 ps below at SS and 1 to 8 ps at
FF, because the flat timing credits the common clock path between the
launching register and the reference register, which a single arc cannot
carry.

The SRAM has a typical view only, so every figure that rests on it is an
estimate. No port path passes an SRAM. The run-time copies of the SEQ
Liberty files drop the condition of the clock gates' clock arcs, as
sign-off's copies do, since OpenSTA otherwise leaves the gated registers
untimed in shift mode.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The block's budgets count from the mean clock arrival at its registers. A top
has no registers of the block to measure, so the hand-off SDC gives each
clock a port clock (``core_clk_ports``, ``ring_clk_ports``) whose latency is
that mean at the corner in the Tcl variable ``scrb_corner`` (SS unless set).
The latency is the clock's arrival at the block's pin plus the insertion
beyond the pin (``scrb_insertion``). A top gives its own arrival at the pins
in ``scrb_clock_pin``, since its clock tree sets it. Without that variable
the SDC takes the arrival of the block's own constraints, a BUFx4 driving
the pin (23.8 ps for ``core_clk`` at SS). Every budget counts from the port
clock, and the crossing bounds cover both. The SRAM's own derate and the
``accum_loop`` group name cells inside the block and are left out.

Integration test
~~~~~~~~~~~~~~~~

``make test-views`` builds the controller's pair (``tests/integration``):
drive group 0 west of group 1 in a 505.5 x 139.9 um die, with group 0's
``ring_out_*`` feeding group 1's ``ring_in_*``. It reads the abstract, links
the models, places both macros, and reads ``scrb_func.sdc`` once for both
groups. Both instances hang on the top's clock ports, so their pins see the
clock later than in the block's own constraints (``core_clk`` by 15.5 ps and
``ring_clk`` by 8.4 ps at SS), and the pair sets ``scrb_clock_pin`` to its own arrival as a balanced top would
(``flow/views/port_clocks.tcl``). The pair is not routed for timing, so its
nets carry no parasitics.

The test judges one way. It fails when a view does not load, when a port
with a flat slack has no path at the top, when any port reads better at the
top than flat, when the worst slack of a port group at the top is above the
flat one or more than 15 ps below it (``VIEWS_BELOW``), or when the ring
link misses setup or hold. The flat figures are the views build's own timing
of the extracted layout.

.. list-table:: Worst slack by port group, layout of run r24, top against flat (ps)
   :header-rows: 1

   * - group
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ingress
     - 65.2 / 67.0
     - 63.4 / 65.3
     - 288.2 / 289.6
     - 27.5 / 28.9
   * - write notify
     - 104.0 / 105.8
     - 50.1 / 52.0
     - 237.9 / 239.3
     - 25.3 / 26.7
   * - hit
     - 173.7 / 181.3
     - 122.4 / 133.9
     - 299.7 / 304.2
     - 63.5 / 70.1
   * - egress
     - 69.4 / 71.3
     - 91.3 / 101.1
     - 257.1 / 258.5
     - 37.1 / 42.4
   * - ring
     - 5513.9 / 5515.3
     - 63.2 / 64.6
     - 5725.9 / 5727.2
     - 28.0 / 29.2

The ring link between the instances has +9364.4 ps of setup and +198.9 ps
of hold at SS, and +9640.1 ps and +94.8 ps at FF (``make signoff`` of r24;
release 1.0.1's layout, r13 with the views of r17, read 1.2 to 10.8 ps below
flat in every group). Two bad inputs must fail with the lines that they
name. ``tests/cases/views_dropped_arc.py`` removes
the setup arc of ``wn0_stripe[3]`` from the SS model, and
``tests/cases/views_uncorrected.py`` passes the nominal SS model, which
reads every port group but the hit outputs better than flat.

Routed abstract
~~~~~~~~~~~~~~~

``write_abstract_lef`` obstructs every layer over the whole outline, pins
included. ``flow/views/abstract_lef.py`` keeps M1 to M7 closed and opens a
window round each signal pin: the pin shape grown by the layer's clearance on
its own layer, and grown by a via's landing pad (half its length, 0.023 um)
and the clearance on the layer above. The clearance is the smallest whole
number of routing pitches beyond the layer's farthest spacing rule, which on
M4 to M6 is the end-of-line keep-out of 0.048 um. The rules are typed in from
the PDK's technology LEF.

.. list-table:: Pin windows (um)
   :header-rows: 1

   * - layer
     - pitch
     - farthest rule
     - clearance
     - window round an M4 pin
     - window round an M5 pin
   * - M4
     - 0.048
     - 0.048
     - 0.096
     - 0.096
     - none
   * - M5
     - 0.048
     - 0.048
     - 0.096
     - 0.119
     - 0.096
   * - M6
     - 0.064
     - 0.048
     - 0.064
     - none
     - 0.087

``make test-abstract`` routes to the abstract's pins. It places the pair as
the integration test does, and reads ``tests/integration/scrb_route.v``, a
netlist of the pair that holds only the nets to be routed, so that the router
sees no other net:

* the ring link from group 0's ``ring_out_*`` to group 1's ``ring_in_*``
  (34 nets),
* ``core_clk``, ``ring_clk``, ``core_rst_n`` and ``ring_rst_n`` of each
  instance, each from a top pin of its own straight above the block pin
  (8 nets),
* ``wn0_*`` and ``wn1_*`` of both instances (144 nets). Group 1's go to pins
  on the east die edge at the same height, and group 0's go up the 10.8 um
  channel between the blocks to pins on the north edge, three M5 tracks apart.

``tests/integration/route.tcl`` runs global and detailed routing on M2 to M7
with 2 threads and at most 16 detailed passes, and writes the DEF.
``tests/integration/route_check.py`` then fails on any of these:

* an error or a router warning in the log (except the global router's note
  that it has no timing), or a block pin without an access point,
* a violation in the router's count or in its report, or a difference
  between the two,
* fewer globally routed nets than the netlist's 186, a net without wires, or
  a net whose wires and vias do not join all its pins,
* a wire, via or patch that overlaps an obstruction of either block,
* a log or report line that it cannot read, or a missing count.

The router makes no check like the obstruction check. It lets a wire enter
an obstruction where the obstruction covers the net's own pin, and it counts
no violation there. With the whole outline obstructed, every routed net ends
inside the obstruction, and the router still reports a clean route.

.. list-table:: Routed pair on run r13's abstract, ``make test-abstract``
   :header-rows: 1

   * - abstract
     - nets routed
     - wire length
     - vias
     - router violations
     - pin access points, planar and via
     - nets inside an obstruction
   * - whole outline obstructed
     - 186 of 186
     - 9,493 um
     - 190
     - 0
     - 432 and 0
     - 186 (fails)
   * - windows of one pitch (0.048 um) on M4 and M5, a trial version of
       the generator
     - none
     -
     -
     -
     - none at ``u_group0/ring_clk`` (DRT-0073, fails)
     -
   * - windows of the table above
     - 186 of 186
     - 9,493 um
     - 198
     - 0
     - 432 and 254
     - 0 (passes)

The good route took 77 s and the whole target 1 min 44 s, bad inputs
included. On run r24's abstract the good route gave the same figures (186
of 186 nets, 9,493 um, 198 vias, 0 violations, 432 planar and 254 via access
points), and both bad inputs failed as expected. The bad inputs are ``tests/cases/abstract_covered_pins.py``, which
writes the abstract with M1 to M7 obstructed over the whole outline, and
``tests/cases/abstract_damaged_route.py``, which takes the wires of
``link_data[0]`` and the vias of ``g0_wn0_hit`` out of the good route and
adds a violation to the router's report. Each must fail with the lines that
it names. The covered abstract fails on the obstruction check alone, for all
186 nets (for example ``FAIL obstruction: net g0_wn0_valid enters a block
obstruction on M4 at (247.308, 110.256)``).

The test leaves these unchecked:

* The ingress, fetch request, egress, scan and outer ring ports are not
  routed. Their pins have the same smallest spacing (0.096 um) as the routed
  ones, but ``in0_*`` and ``in1_*`` have 144 pins each against 36 for a
  notify port.
* The top has no power grid, so the block's M8 and M9 straps are not
  connected, and the routed nets carry no parasitics or timing.
* The route is checked against the abstract only. No DRC has been run on the
  top's wires merged with the block's GDS.

Project faults
--------------

The sign-off command's faults check plants each ``[[fault]]`` of
``signoff/scrb.toml`` in a copy of the project and its build. A fault is
caught when a check or a project test that passes on the clean copy fails on
the faulted one. The command tries the general faults itself, so these are
the ones particular to this design. They are kept in ``tests/faults/``:

* A patch starts with the words "deliberate test bug" and changes a few
  lines of the RTL or of the functional constraints.
* A build script changes one built file of the copy. It writes the new file
  beside the old one and renames it over it, and it stops when the file lies
  outside the working tree. In a checkout ``build`` is a link to the shared
  build folder, which these scripts must never change.

.. list-table::
   :header-rows: 1

   * - fault
     - planted
     - caught by
     - time
   * - ``gf_polynomial``
     - the GF(2^8) multiply reduces by 0x12D
     - bench, all 12 runs
     - 1.5 min
   * - ``gf_member_coefficient``
     - data member 13 is scaled by 2^14 into Q
     - bench, 8 runs
     - 1.5 min
   * - ``accum_collision``
     - two products on one entry in one cycle keep only port 0's
     - bench, 7 runs
     - 1.5 min
   * - ``notify_answer_late``
     - the write-notify answer comes at t+4
     - bench, 5 runs, by the notify monitor
     - 1.5 min
   * - ``notify_commit_race``
     - a hit in the compare stage at the commit edge is left out of the
       record's stale bit
     - bench, the ``stale`` run only
     - 1.5 min
   * - ``localizer_modulo``
     - z is taken modulo 256 instead of 255
     - bench, 6 runs
     - 1.5 min
   * - ``entry_timeout_largest``
     - the entry timeout compare overflows at ENTRY_TIMEOUT 65,535
     - bench, the ``protocol`` run only
     - 2 min
   * - ``push_full_leave``
     - a push is accepted when a stripe leaves a full queue at the same edge
     - bench, the ``ring`` run only
     - 2 min
   * - ``retry_limit_commit``
     - the requeue decision takes a RETRY_LIMIT value written in the commit
       cycle
     - bench, the ``stale`` run only, by its progress guard
     - 2 min
   * - ``egress_pointer_unreset``
     - the egress return buffer's read pointer is left out of the reset
     - ``make signoff-xcheck`` (``eg_tvalid`` unknown)
     - seconds
   * - ``sram_scan_write``
     - the SRAM wrapper no longer disables the macro while ``scan_en`` is
       high
     - the wrapper's unit bench ``tb/unit/sram_tb.sv``
     - 10 s
   * - ``scan_chain_cut``
     - ``cut_scan_chain.py`` takes the 100th flop of chain 5 off its scan
       input in the final database
     - ``make signoff-scan-shift``
     - 40 s
   * - ``sram_off_row``
     - ``move_sram.py`` moves ``u_buf1_q`` 5.4 um north in the placed
       database
     - ``make check-floorplan``
     - seconds
   * - ``notify_output_budget``
     - the write-notify outputs lose their 500 ps output budget
     - sdc
     - 16 min
   * - ``crossing_false_path``
     - the ring to core bound becomes a false path
     - constrained
     - 16 min
   * - ``ack_sync_removed``
     - the ring takes ``x_ack`` without its synchronizer, and
       ``synthesize.sh`` puts the floorplan database of the faulted RTL in
       place of the final one
     - crossings
     - 5 min

The times are those of ``signoff run --only faults -j 2`` on the final
layout of run r2, for the faulted copy, and for the three collision faults
on r15's layout. ``retry_limit_commit`` is caught because the bench waits
for a requeue that never comes, so its message is the bench's general
no-progress guard rather than a check of the record. Each check or command also runs once
on a clean copy, which takes about as long again. The last three faults time
the layout or synthesize the design, so they run only with ``--release``.

The top-level bench holds ``scan_en`` low, so ``sram_scan_write`` is caught
only by the wrapper's unit bench, which the fault builds and runs itself.
``make unit-benches`` runs it too, and CI sees it fail on this fault. The
floorplan database stands in for the final one in ``ack_sync_removed``
because it has scan flops. The crossings check searches the shift mode of a
netlist without them and finds the reset crossing unlisted there, which
would catch the fault for the wrong reason.

Two faults were tried and left out. Deleting the ring to core bound is not
caught, and rightly, because the crossing is then timed as a synchronous
path of one core period, which is no easier. A late notify answer also fails
the targets script, which reads the bench's notify run. When the faults
were written, that script also failed on r2's clock insertion, so its
command could not pass on a clean copy. It passes on r13's layout, but the
bench's ``verdicts`` run already catches the fault.

The 1.1 GHz grade
-----------------

The block has two speed grades of one RTL (frozen at c1c9487, WINDOW_DEPTH
9), one set of pins and one outline. ``scrb`` is the 1.0 GHz grade of release
1.1, whose layout of record stays r24. ``scrb_1100`` runs ``core_clk`` at
909 ps in the functional mode and must drop into the same slot in the chip.
``LEVEL`` selects everything that differs between them. ``scrb`` keeps the
names it was released with, so ``make -n`` of its flow, views and sign-off
is the same as before the grade was added.

.. list-table::
   :header-rows: 1

   * - item
     - ``LEVEL=scrb``
     - ``LEVEL=scrb_1100``
   * - flow settings
     - ``flow/config.mk``
     - ``flow/scrb_1100.mk``, which includes ``flow/config.mk``
   * - constraints
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - ``constraints/scrb_1100/func.sdc``, ``constraints/scrb_1100/shift.sdc``
   * - sign-off configuration and locked limits
     - ``signoff/scrb.toml``, ``signoff/scrb.limits.toml``
     - ``signoff/scrb_1100.toml``, ``signoff/scrb_1100.limits.toml``
   * - design description
     - ``design.json``, ``core_clk`` at 1.0 ns, 1 ps precision
     - ``design_1100.json``, ``core_clk`` at 0.9090909 ns, 1 fs precision
   * - IR drop at the SRAMs' workload power
     - ``signoff/scrb_sram_workload.toml``, 6.8 mW added to each SRAM
     - ``signoff/scrb_1100_sram_workload.toml``, 7.1 mW added to each SRAM
   * - build and sign-off folders
     - ``build/scrb``, ``build/signoff``
     - ``build/scrb_1100``, ``build/signoff/scrb_1100``
   * - hand-off views
     - ``views/scrb.lef``, ``views/scrb_SS.lib``, ``views/scrb_func.sdc``
       and so on
     - ``views/scrb_1100.lef``, ``views/scrb_1100_SS.lib``,
       ``views/scrb_1100_func.sdc`` and so on
   * - flow and sign-off threads (``NUM_CORES``)
     - 8
     - 7

Constraints and clocks
~~~~~~~~~~~~~~~~~~~~~~

The grade's constraints are the 1.0 GHz grade's with three changes:

* ``core_clk`` has a period of 909 ps in the functional mode. The shift mode
  keeps both clocks at 10 ns.
* ``core_rst_n``, ``scan_en`` and scan chains 0 to 38 keep 40% of the
  period, 363.6 ps. The port budgets of the limits stay in absolute time,
  because the neighbours' delays do not scale with this block's clock, so
  the block's own share of an ingress path shrinks by 91 ps.
* Both crossing bounds are one core period, 909 ps, in both modes.

The design description gives ``core_clk`` 0.9090909 ns at a time precision
of 1 fs, so that sign-off's bench, workload power and gate-level runs see
exactly eleven core edges in a ring cycle. At 1 ps precision the half period
rounds to 455 ps, the two clocks slide past each other, and the locked
bench's ``ring`` run fails on a capture edge that alternates between trials
(run b1, ``runs/bench_1100.rst``). The constraints keep 909 ps, which is
0.09 ps tighter than the bench's period.

Synthesis and floorplan
~~~~~~~~~~~~~~~~~~~~~~~

The grade sets ``ABC_CLOCK_PERIOD_IN_PS`` to 909, but the period does not
reach ABC, because Yosys writes the delay target only into its built-in
scripts and the script that the flow passes holds none. The grade's
synthesis is therefore release 1.1's netlist. Run s2 tried thirteen ABC
mappings and found none that starts inside 52.0% and is faster once placed
(``runs/study_1100_synth.rst``).

The grade does not size its floorplan. ``flow/scrb_1100.mk`` clears
``CORE_UTILIZATION`` and sets ``DIE_AREA`` (0 0 236.529 118.265) and
``CORE_AREA`` (4.32 2.16 232.2 116.1) to the 1.0 GHz grade's outline, which
52% of that grade's scan netlist gave. For a grade, ``flow/check_floorplan.py``
derives both from the ``SIZE`` of ``views/scrb.lef`` and ``CORE_MARGIN``,
requires the floorplan to carry them, and fails when utilization at the
floorplan reads above 52.0%. Release 1.1's netlist gives 52.011% there
(13,504.5 um2 of cells and SRAMs in 25,964.6 um2 of core), so a synthesis
that grows by more than about 10 um2 fails the check. Growth from timing
repair after the floorplan counts against the grade's cell area budget
instead. The bad inputs ``tests/cases/floorplan_grade_core.mk`` (a core
0.27 um taller) and ``tests/cases/floorplan_grade_overfull.py`` (52.2%) run
in ``make test-floorplan-check``.

Wide clock leaves
~~~~~~~~~~~~~~~~~

With ``CLOCK_LEAF_WIDE_SPAN`` set, ``flow/clock_post.tcl`` gives
``CLOCK_LEAF_BUFFER_ACCUM`` (``BUFx16f``) to every register leaf whose
registers span more than that many microns, measured as the half-perimeter
of their locations, in place of ``BUFx6f``. The grade sets 75 um. In g1 two
``BUFx6f`` leaves of 25 registers spanned 91 and 94 um and gave 18 clock pins
61 to 68 ps of slew at TT, against sign-off's 60 ps, while no other leaf
spanned more than 71 um. The clock step's log gives the count as ``leaf
buffers of wide leaves``. ``scrb`` leaves the setting unset, so its tree does
not change.

Setup swaps in the ECO
~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival, and the routed
database's constraints hold the arrival that the flow estimated. In g1
sign-off gave +7.8 ps of setup on input paths from ``eg_tready`` into
``u_egress.used[1]``, against a worst setup of +15.7 ps in the flow's last
timing. The budget of those paths counts from the extracted tree's mean
arrival, which the ECO's session never read. With
``ECO_SETUP_SLACK`` set, ``flow/eco.tcl`` therefore reads the level's
constraints again with ``::clock_tree_built`` set, after the hold swaps and
on the extracted tree. For every endpoint below ``ECO_SETUP_SLACK`` the
logic cells of its worst path become their SLVT twins, which keep the
footprint and pins, so placement and routing stand. Registers, clock gates,
delay cells and cells that an earlier swap took are left as they are. The
swaps of an endpoint are undone when any endpoint falls below
``ECO_SETUP_HOLD_FLOOR`` of hold that was above it before, and the log names
the first of them. The grade sets 20 ps and 12 ps. On g1's routed layout the
step took 10 endpoints and 31 cells, and raised the worst setup from 7.8 to
21.4 ps with the worst hold at 8.3 ps, in the ECO's own timing. The ECO's final
check that no swap takes setup or hold below zero and below its value before
covers these swaps as well. ``scrb`` sets neither variable.

Threads and running both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A layout repeats exactly only at a fixed thread count, so each grade's count
is one of its settings: 8 for ``scrb``, as in r25, and 7 for
``scrb_1100``, so that both fit the machine's 15 cores side by side. Sign-off
takes the level's ``NUM_CORES`` as its ``-j``. ``make signoff-grades`` runs
``make signoff`` of both grades at once, each from its own clean folder, and
writes their logs to ``build/signoff_scrb.log`` and
``build/signoff_scrb_1100.log``. It fails when either fails.

``flow/views.mk`` names the run of each level's layout of record in the
headers of its views. The grade has none yet, so its views stop at once
unless ``VIEWS_RUN_scrb_1100`` names the run of the database they are built
from. The grade's ``make signoff`` adds ``make test-slot``, which holds the
grade's abstract to ``views/scrb.lef`` in outline, pins, supply straps and
obstruction, and fails on a copy with ``wn1_hit`` moved one M4 track north
(``tests/cases/slot_moved_pin.py``). The Liberty models of the grade carry
the library names ``scrb_1100_SS`` and ``scrb_1100_FF``, while the cell
stays ``scrb``.

``make ci`` adds the grade's checks (``ci-grade``): the lock, design and bench
checks of ``signoff/scrb_1100.toml``, the bench at the grade's clock,
``signoff run --early`` of the grade's constraints on the 1.0 GHz grade's
placed database, which has the same ports and registers, and the slot test
on the committed abstract (``views/scrb.lef`` until the grade's own is
committed).

Sign-off of the grade
~~~~~~~~~~~~~~~~~~~~~

``signoff/scrb_1100.toml`` includes the grade's locked limits and names the
grade's constraints, build folder, views and design description. Its
crossings are those of ``scrb``, since the RTL is the same. It repeats the
nine top-level bench faults, because several of them show only where a ring
transfer meets a core event, and that alignment moves with the clock ratio.
It plants ``scan_chain_cut`` and ``sram_off_row`` in the grade's own layout,
and its release-only faults are ``notify_output_budget_1100`` and
``crossing_false_path_1100`` in the grade's constraints and
``ack_sync_removed`` synthesized at 909 ps. ``sram_scan_write`` and
``egress_pointer_unreset`` stay in ``signoff/scrb.toml`` alone, because
their benches keep their own clocks and would run the same way again.

``tb/pending`` lists five items of the grade. The locked bench's
``core_reset`` run holds ``core_rst_n`` for 400 core cycles and expects four
ring accesses to end inside it. They take 30 ring cycles, and the fourth
reply comes 367 to 378 ns after the reset begins. At 0.909 ns the reset
lasts 364 ns, so the run fails, while the design answers every access as
the interface specification requires (run b1). The run
fails in the same way at gate level on both netlists, and coverage and
mutants need every bench run to pass. The same RTL and bench are measured
for coverage and mutants under ``signoff/scrb.toml``.

The workload IR configuration of the grade counts each SRAM at 7.1 mW,
sign-off's ``macro_power_mw`` of 28.36 mW on the grade's workload
(``signoff run signoff/scrb_1100.toml --only power`` on r24's database)
shared by the four SRAMs.

Layouts
~~~~~~~

g1 is the grade's first layout: the flow at 909 ps from synthesis, with 7
threads, before the wide-leaf rule and the ECO's setup swaps were added. It
missed the grade's setup margin of +10 ps at SS and sign-off's clock-pin
slew bar on two wide leaves, which led to the two settings above. g3, the
layout of record, is g1's placement taken again through the tree, routing
and ECO with both settings (``runs/route_g3.rst``).

.. list-table:: Layouts g1 and g3 of the 1.1 GHz grade, by stage and at sign-off
   :header-rows: 1

   * - stage or check
     - g1
     - g3
   * - synthesis, placement (ideal clocks)
     - release 1.1's netlist, setup +20.4 ps
     - the same
   * - clock tree and repair
     - setup from -120.1 ps to the 40 ps margin, 315 cells resized, 31
       buffers
     - the same, two wide leaves given ``BUFx16f``
   * - detailed routing
     - 0 violations
     - 0 violations
   * - ECO
     - 3 registers to RVT for hold
     - 5 registers to RVT for hold, 27 cells on 6 endpoints to SLVT for
       setup (5.0 to 20.9 ps)
   * - setup at SS
     - +7.8 ps (``eg_tready`` into ``u_egress.used[1]``)
     - +20.9 ps (``wn1_stripe[2]`` into ``u_lock.sample_stripe[0][34]``),
       +38.6 ps between registers
   * - setup on SRAM paths at SS (estimate, typical view)
     - +352.7 ps
     - +347.9 ps
   * - hold at SS, TT and FF
     - +16.1, +15.8 and +9.2 ps
     - +20.3, +18.3 and +9.3 ps
   * - hold on port paths
     - +27.9 ps (``scan_in[27]`` at FF)
     - +28.4 ps (``scan_in[5]`` at FF)
   * - clock-pin slew at TT
     - 67.95 ps on 18 pins of two wide leaves (fails)
     - 55.0 ps
   * - bench, gate-level runs, coverage, mutants
     - ``core_reset`` fails, listed in ``tb/pending``
     - the same
   * - logic power, ``cell_area_um2``, hold cells
     - 17.47 mW, 8,130.3 um2
     - 17.48 mW, 8,130.4 um2, 1,345
   * - two-instance test at SS and FF
     - passes, port groups 1.2 to 12.5 ps below flat
     - passes, port groups 1.2 to 13.0 ps below flat
   * - sign-off
     - 24 checks passed
     - 26 checks passed, failed only the pending items
