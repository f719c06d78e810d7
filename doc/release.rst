Release notes
=============

``scrb`` is the RAID 6 parity-verify scrub engine, one flat ASAP7 macro with
four 256x128 SRAMs at 1.0 GHz at SS. These notes go with the hand-off views
of the layout of record, run r13 (``runs/route_r13.rst``), which r17 rebuilt
from a clean clone of commit 4906cd3 with the same figures.

Status
------

Release 1.0.1 is commit 92c81bf. We built the layout with ``make
signoff`` in a clean clone of commit 4906cd3, with an empty HOME and 8
threads (run r17, the same layout and figures as r13), and moved the clone
to 92c81bf. That commit adds the new collision steps of the bench, the
window timer unit bench, the counter proof, their faults, r17's record and
documents, and changes no input of the layout or the views. There
``signoff run signoff/scrb.toml --release`` gave ``SIGNOFF PASS`` with
nothing open in 42 minutes. 31 checks passed, frozen, antenna and levels
had nothing to judge, and all sixteen project faults were caught
(``runs/release_1.0.1.rst``). The locked limits stood beside the clone, and
the lock check passed.

Release 1.1, in progress
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 keeps the RTL, outline, targets and bench of 1.0.1 and recovers
power and area in the flow. The scan chains are restitched by clock leaf
after the tree, hold is repaired by path class with margins measured on
r17 and with the kit's RVT delay cells, the clock leaves are ``BUFx6f``
(``BUFx16f`` below the accumulator's entry gates) without dummy loads, and
the ECO keeps 5 ps inside the slew limit and slows any gate that drives a
hold miss. On run r22 the logic power fell from 18.2 to 15.9 mW, the cell
area from 8,578 to 8,106 um2 and the hold cells from 6,133 to 1,496, with
setup at +38.2 ps and hold at +8.3 ps at FF (``runs/route_r22.rst``). r22
missed sign-off's clock-pin slew below the accumulator's gates. Run r23
corrects it and passes 29 checks, with logic power 15.97 mW, cell area
8,123 um2, setup +20.5 ps and hold +2.55 ps at FF, which misses the
release's +3.5 ps on one shift hop. The release needs the new views and record
figures committed, a clean rebuild with ``SIGNOFF PASS`` and a release run
with nothing open.

Release 1.0.1
~~~~~~~~~~~~~

The layout, RTL and flow settings are those of 1.0. The changes are in the
hand-off views, their tests and the verification.

* Timing models. Each port's setup, hold and clock-to-output arcs carry the
  difference between the block's flat timing and a top's reading of the
  nominal model, so the models never read a port better than the block. The
  hand-off SDC counts the port clocks from the top's own clock arrival at
  the block's pins (``scrb_clock_pin``). In 1.0's pair test a top read the
  inputs up to 58.8 ps better than flat at SS, 43 ps of it from the nominal
  models, and the test allowed 60 ps either way. It now fails when a port
  reads better than flat or a port group more than 15 ps below it.
* Abstract. The M1 to M7 obstruction has a window round each signal pin,
  and ``make test-abstract`` routes 186 nets of two instances to the pins
  with no violation. The router accepted 1.0's obstruction over the pins
  without a violation while every wire ended inside it, so the test also
  fails on any wire inside an obstruction.
* Mutants. The surviving ``z_zeros`` mutant of the localizer is proved
  equivalent on the RTL by k-induction, and the proof fails without its
  start-state assumption and on a mutant that changes a result.
* Collisions. The four outcomes of the interface specification that no run
  showed are shown: three by new steps of the top-level bench, the largest
  stripe timeout by the window timer unit bench, and the counter wrap by a
  proof on ``rtl/scrb_regs.sv``. Each fails on an RTL copy with its outcome
  changed, and the three bench faults are project faults of sign-off.
* Records. ``runs/worst_paths_r13.rst`` holds the worst paths of the
  layout of record from r17's sign-off.

Release 1.0 is commit e72e33a, whose release run on r15's build of the same
layout is in ``runs/signoff_release.rst``.

Views
-----

``make views`` builds every view from the final database into
``build/scrb/views``. The text views are committed under ``views/`` and
sign-off's ``rebuilt`` check compares them with a fresh build.

.. list-table::
   :header-rows: 1

   * - view
     - corners and modes
     - file
   * - abstract LEF: outline, signal pins on their edges (M4 west and east,
       M5 north and south), ``VDD`` and ``VSS`` on the M8 and M9 straps,
       M1 to M7 obstructed but for a window round each signal pin
     - none
     - ``views/scrb.lef``
   * - Liberty timing model with port arcs and setup and hold at the inputs,
       brought to the block's flat timing at every port
     - SS and FF, functional mode
     - ``views/scrb_SS.lib``, ``views/scrb_FF.lib``
   * - constraints for integration: clocks, port budgets against the port
       clocks, the crossings' bounds and the mode's case analysis
     - functional and scan shift
     - ``views/scrb_func.sdc``, ``views/scrb_shift.sdc``
   * - GDS
     - none
     - ``build/scrb/views/scrb.gds``
   * - gate netlist, without and with the physical-only cells
     - none
     - ``build/scrb/views/scrb.v``, ``scrb_physical.v``
   * - SPEF
     - SS and FF (one extraction, as sign-off's)
     - ``build/scrb/views/spef/``
   * - timing reports (setup and hold, ``accum_loop`` and the port groups),
       clock report, static IR report
     - SS and FF, both modes
     - ``build/scrb/views/reports/``

Figures
-------

All figures are from r17's sign-off and the project's scripts on its final
layout, which is r13's.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - r17
   * - setup at SS, extracted, 5% OCV
     - slack >= 0 at 1.0 GHz
     - +23.9 ps
   * - hold at FF and SS
     - slack >= 0
     - +12.0 ps at SS, +3.5 ps at FF
   * - ``accum_loop``, every path into an entry
     - slack >= 0 at SS
     - +208.0 ps
   * - clock insertion at SS, with the late derate
     - <= 350 ps
     - mean 260.9 ps, latest 304.5 ps
   * - clock-pin slew at TT, port-register skew
     - 60 ps, 50 ps
     - none over
   * - static IR drop, 4 mW per SRAM
     - <= 2.5% per rail
     - 1.12% on VDD, 1.05% on VSS
   * - power on the sustained workload
     - reported
     - 45.5 mW, of which the SRAMs 27.3 mW
   * - die
     - <= 27,980 um2, 2:1
     - 236.5 x 118.3 um, 27,973 um2
   * - 16-member stripe
     - <= 2,100 cycles
     - 2,048
   * - write-notify answer
     - 3 cycles
     - 3 on all 75,039 answers
   * - SLVT share
     - <= 28%
     - 0.3%

Known limits
------------

* The SRAM (``fakeram_256x128``) has a typical view only. Its timing gets a
  derate of 10% at every corner, 5% more than the logic's, and every figure
  that rests on it is an estimate: the SRAM read and write paths, the hold
  at its inputs, its share of the power (4 mW each in the specification's
  IR budget, about 6.8 mW each on the sustained workload) and the static IR
  drop.
* The models' output arcs read 3 to 11 ps below the block's flat slack,
  because the flat timing credits the clock path that the launching
  register shares with its reference register, which one arc cannot carry.
  A top must set ``scrb_clock_pin`` to its own clock arrival at the block's
  pins and keep the hand-off SDC's derates.
* The routing test of the abstract covers 186 nets (ring link, clocks,
  resets and both write-notify ports), not the ingress, egress, fetch or
  scan ports, and the routed pair is not checked against the block's GDS.
* ASAP7 has no antenna rules and no LVS deck. LVS traces the GDS's metal and
  vias to the cells' pins, and extracts no device.
* Some margins are thin: hold at FF is +3.5 ps on a scan input behind
  ``scan_in[27]``, the worst cell slew is 319.2 ps against the limit of
  320 ps, and the die is 7 um2 inside its goal. Flat timing of a top with
  two instances can read hold inside a block a few picoseconds worse than the
  block alone, so the top should check the scan input ports' hold with its
  own input delays.
* Sign-off's DRC deck runs on a sample of the die's windows (58 of 288 in
  the release run, and two more draws of 58 passed on 1.0's identical
  layout) and does not judge
  41,078 markers in 16 rules that the kit's stock blocks break too.
* One mutant of sign-off's draw survives the top-level bench, an inverted
  term of the localizer's group compare (``u_localizer.z_zeros``).
  ``make mutant-proofs`` proves it equivalent on ``rtl/scrb_localizer.sv``
  (``runs/mutants.rst``).
* Chain membership is fixed when the chains are stitched after global
  placement, and the regrouping by clock leaf after the tree only reorders
  within a chain, so some scan hops are long (100 um from
  ``eg_tdata[29]`` to ``mem_wdata_q[76]``).
* Parts of three collision checks rest on what the ports cannot show. The
  bench's step for a push as a stripe leaves a full queue assumes that the
  core takes a push at the edge at which it would take a read. A stripe
  timer that wraps at its largest value instead of stopping passes the
  window timer bench, which measures at the window's ports. The counter
  proof reads the counter registers, not a ring read after the wrap. The
  interface specification's Collisions table gives each.

Open items
----------

The pending list of sign-off is empty, and no target of the requirements
is open.
