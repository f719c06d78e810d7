Release notes
=============

``scrb`` is the RAID 6 parity-verify scrub engine, one flat ASAP7 macro with
four 256x128 SRAMs at 1.0 GHz at SS. These notes go with the hand-off views
of the layout of record, run r13 (``runs/route_r13.rst``), which r15 rebuilt
from a clean clone of commit 10f11cf with the same figures.

Status
------

Release 1.0 is commit e72e33a. We built the layout with ``make signoff``
in a clean clone of commit 10f11cf, with an empty HOME and 8 threads (run
r15, the same layout and figures as r13), and moved the clone to e72e33a,
which adds only the unit-bench targets, their notes and r13's record. There
``signoff run signoff/scrb.toml --release`` gave ``SIGNOFF PASS`` with
nothing open: 31 checks passed, frozen, antenna and levels had nothing to
judge, and all thirteen project faults were caught
(``runs/signoff_release.rst``). The locked limits stood beside the clone,
and the lock check passed.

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
       M1 to M7 obstructed
     - none
     - ``views/scrb.lef``
   * - Liberty timing model with port arcs and setup and hold at the inputs,
       nominal delays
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

All figures are from r15's sign-off and the project's scripts on its final
layout, which is r13's.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - r15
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
* The Liberty models carry nominal delays, because the timing model writer
  leaves the derates out. The hand-off constraints keep the 5% derates, so
  that the top applies them to the models. A top read through the models
  sees the inputs up to 53 ps more optimistically than the flat timing of
  the block at SS (``doc/flow.rst``, section Hand-off views), and
  integration must keep that margin on the block's inputs.
* ASAP7 has no antenna rules and no LVS deck. LVS traces the GDS's metal and
  vias to the cells' pins, and extracts no device.
* Some margins are thin: hold at FF is +3.5 ps on a scan input behind
  ``scan_in[27]``, the worst cell slew is 319.2 ps against the limit of
  320 ps, and the die is 7 um2 inside its goal. Flat timing of a top with
  two instances can read hold inside a block a few picoseconds worse than the
  block alone, so the top should check the scan input ports' hold with its
  own input delays.
* Sign-off's DRC deck runs on a sample of the die's windows (58 of 288 in
  the release run, and two more draws of 58 passed) and does not judge
  41,078 markers in 16 rules that the kit's stock blocks break too.
* Two mutants of sign-off's draw survive the top-level bench: entry 7's
  term in ``u_window.free_any`` held at 0, and one inverted term of the
  localizer's group compare (``u_localizer.z_zeros``). After the release, a new step of the bench's protocol run catches the
  first (29 of 30 caught, commit 164b835), and ``make mutant-proofs`` proves
  the second equivalent at the localizer's results (``runs/mutants.rst``).
* Chain membership is fixed when the chains are stitched after global
  placement, and the regrouping by clock leaf after the tree only reorders
  within a chain, so some scan hops are long (100 um from
  ``eg_tdata[29]`` to ``mem_wdata_q[76]``).
* Some collisions of the interface specification are not shown by a bench
  run, because they need 2^32 events or an edge that the ports do not show.
  The specification's collision table lists them.

Open items
----------

The pending list of sign-off is empty, and no target of the requirements
is open.
