Release notes
=============

``scrb`` is the RAID 6 parity-verify scrub engine, one flat ASAP7 macro with
four 256x128 SRAMs at 1.0 GHz at SS. The committed hand-off views are those
of run r31 (``runs/route_r31.rst``), the layout of record of release 1.1.1,
whose RTL mends three reset boundaries of release 1.1 (section Release
1.1.1). A 1.1 GHz grade of release 1.1's RTL, ``scrb_1100``, has a layout
(run g3) and is not released (section Release 1.2).

Status
------

Release 1.1 keeps the RTL (frozen at c1c9487), outline, pins, port budgets,
targets and bench of release 1.0.1 and recovers power and area in the flow.
Run r24, built by the flow of commit 00e6800, is its layout of record; its
views and sign-off's record figures are committed at b637b8d, where the
record run on r24 gave ``SIGNOFF PASS`` (30 checks passed, frozen, antenna
and levels with nothing to judge). Run r25, ``make signoff`` in a clean
clone of b637b8d with the locked limits beside it, an empty HOME and 8
threads, rebuilt the same final database in 2 h 26 min and gave ``SIGNOFF
PASS`` with 31 checks passed. Release 1.1 is commit b35ce5c:
in the same clone, moved to b35ce5c, ``signoff run signoff/scrb.toml
--release`` gave ``SIGNOFF PASS`` with nothing open in 49 minutes, 31 checks
passed and all sixteen project faults caught. ``runs/release_1.1.rst``
records both runs with the tool's own lines.

Release 1.0.1 is commit 92c81bf. We built its layout with
``make signoff`` in a clean clone of commit 4906cd3 (run r17, the same
layout and figures as r13) and ran ``signoff run signoff/scrb.toml
--release`` at 92c81bf, which gave ``SIGNOFF PASS`` with nothing open in 42
minutes, with all sixteen project faults caught
(``runs/release_1.0.1.rst``). Every release is built from its commit, as
the next section describes.

Release 1.2 has not been made.

Release 1.1.1 is commit d087eb7. Its RTL, which mends three reset
boundaries, is frozen at 4bc9626, and its layout of record is r31 (flow of
b915f01, views at 20e89dd). The record run on r31 at 20e89dd gave ``SIGNOFF
PASS`` with 30 checks passed, and ``signoff run signoff/scrb.toml
--release`` on r31's build at d087eb7 gave ``SIGNOFF PASS`` with nothing
open in 38 minutes: 31 checks passed, nineteen project faults caught and 16
of 16 record figures matched. Run r32, ``make signoff`` in a clean clone of
7613c28 (d087eb7 with documents changed only) from an empty build folder,
rebuilt every database of r31 with the same hash in 2 h 03 min and gave
``SIGNOFF PASS`` with 31 checks passed and 16 of 16 record figures matched
(``runs/route_r31.rst``).

Releases
--------

Each release is named by its commit. The repository carries no release
tags.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - layout of record
     - runs
     - configuration
   * - 1.0
     - e72e33a
     - r13
     - r15, ``make signoff`` at 10f11cf; the release run at e72e33a
       (``runs/signoff_release.rst``)
     - ``signoff/scrb.toml``, 1.0 GHz
   * - 1.0.1
     - 92c81bf
     - r13, rebuilt by r17
     - r17, ``make signoff`` at 4906cd3; the release run at 92c81bf
       (``runs/release_1.0.1.rst``)
     - ``signoff/scrb.toml``, 1.0 GHz
   * - 1.1
     - b35ce5c
     - r24, built by the flow of 00e6800, views at b637b8d
     - r24 (``runs/route_r24.rst``); r25, ``make signoff`` at b637b8d; the
       release run at b35ce5c (``runs/release_1.1.rst``)
     - ``signoff/scrb.toml``, 1.0 GHz
   * - 1.2
     - not released
     - r31 for ``scrb``; none yet for ``scrb_1100`` (g3 is of release 1.1's
       RTL and not signed off)
     - r26 (``runs/rebuild_r26.rst``), g1 and g3 (``runs/route_g3.rst``)
     - ``signoff/scrb.toml``, 1.0 GHz, and ``signoff/scrb_1100.toml``,
       1.1 GHz
   * - 1.1.1
     - d087eb7
     - r31, RTL 4bc9626, flow b915f01, views at 20e89dd
     - r29 (``make signoff`` at 93ac03a), r31 and its record run at 20e89dd,
       the release run at d087eb7 (``runs/route_r31.rst``)
     - ``signoff/scrb.toml``, 1.0 GHz

A release is built in a clean clone at its commit (``git checkout
b35ce5c`` for release 1.1), with the lock of that release's time at
``../shared/lock``. The sign-off command's lock check compares the locked
limits and bench with that lock, so it needs the lock of the release's own
time.
``make signoff`` then builds the layout from an empty folder and signs it
off, and ``signoff run signoff/scrb.toml --release`` repeats the release
run. The release commits of 1.0.1 and 1.1 change no input of the layout or
the views of the commits that their layouts were built at. Release 1.0's
release run used r15's build of 10f11cf.

Release 1.1.1
~~~~~~~~~~~~~

The RTL of commit 4bc9626 changes release 1.1 at three reset boundaries.
``eg_tvalid`` and ``ring_out_valid`` now fall at the first edge that samples
their reset pin low, like the other handshake outputs, so no beat or flit
leaves after that edge. The ring reply (``x_rdata``, ``x_err``) has no reset
and holds until the next request is captured, so a read answered as a core
reset begins returns the value that the core answered with, or the error bit
with data 0. The shift mode now times ``scan_en`` on both clocks. The block
keeps release 1.1's die, core, pins and supply straps, and its abstract
equals release 1.1's but for its header line, so it drops into the same slot.

.. list-table:: r31 against its targets (record run at 20e89dd unless noted)
   :header-rows: 1

   * - target
     - r31
   * - ``SIGNOFF PASS``
     - 30 checks passed; frozen, antenna, levels and record n/a
   * - setup at SS at least 0
     - +41.6 ps (``fr_ready`` into a clock gate's enable)
   * - hold at least 0
     - +16.8, +12.1 and +8.3 ps at SS, TT and FF
   * - clock-pin slew at TT at most 60 ps, port-register skew at most 50 ps
     - 58.99 ps, 31.4 ps at SS
   * - cell slew at most 320 ps
     - 314.8 ps
   * - static IR drop at most 2.5%
     - 1.04% on VDD, 0.99% on VSS
   * - die at most 27,980 um2, 16-member stripe at most 2,100 cycles
     - 27,973 um2, 2,048 cycles
   * - clock insertion at most 350 ps at SS (targets script)
     - mean 248.5 ps, max 283.8 ps
   * - power on the workload (reported)
     - 43.02 mW, SRAMs 27.30 mW
   * - project faults caught
     - 16 of 16, three of them the mends taken out again

Release 1.2
~~~~~~~~~~~

Release 1.2 is planned to add the 1.1 GHz grade ``scrb_1100`` beside the
1.0 GHz grade, on the RTL of release 1.1.1 (frozen at 4bc9626) and the same
pins and outline, with ``core_clk`` at 909 ps and its own configuration
(``signoff/scrb_1100.toml``), views and layout. The 1.0 GHz grade would
keep r31 and its views. The grade's only layout, run g3
(``runs/route_g3.rst``), meets every target of the grade but is of release
1.1's RTL (c1c9487), from before the reset mends, so release 1.2 needs a new
layout of the grade.

The locked bench's ``core_reset`` run cannot pass at the grade's clock. It
holds the core reset for 400 core cycles and expects four ring accesses,
which take 30 ring cycles, to end within it. At 0.909 ns the reset lasts
364 ns, and the fourth reply comes 367 to 378 ns after it begins. The
design answers every access correctly, and the failure is the bench's own
count in core cycles (run b1, ``runs/bench_1100.rst``). The run and the
gate-level, coverage and mutant items that depend on it stand in
``tb/pending``, so the grade's sign-off can give ``SIGNOFF OPEN`` at best,
and ``signoff run --release`` allows nothing open.

.. list-table:: Targets of the 1.1 GHz grade against its layout of record g3
   :header-rows: 1

   * - target of the grade
     - g3
   * - ``SIGNOFF PASS``, and nothing open in the release run
     - 26 checks passed; bench, coverage, mutants and gatesim fail on
       ``core_reset`` only, all pending
   * - setup at SS at least +10 ps
     - +20.9 ps (``wn1_stripe[2]`` into ``u_lock.sample_stripe[0][34]``)
   * - setup at SS at least +20 ps on SRAM paths (estimate)
     - +347.9 ps
   * - hold at least +3.5 ps, and +10 ps on port paths
     - +9.3 ps at FF, +28.4 ps on port paths (``scan_in[5]``)
   * - worst cell slew at most 315 ps
     - 284.8 ps
   * - clock-pin slew at TT at most 60 ps, port-register skew at most 45.45 ps
     - 55.0 ps, 41.4 ps
   * - logic power at most 18.4 mW
     - 17.48 mW
   * - ``cell_area_um2`` at most 8,577.6 um2, hold cells at most 2,525
     - 8,130.4 um2, 1,345
   * - static IR drop at most 2.5% with the SRAMs at 4 mW
     - 1.14%
   * - the 1.0 GHz grade's outline and abstract
     - the same (``make test-slot``)
   * - two-instance test: no port better than flat, no group more than
       15 ps below
     - passes at SS and FF, groups 1.2 to 13.0 ps below flat
   * - project faults caught
     - 11 of 11 (the release-only faults not run)

Release 1.1
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - target of release 1.1
     - release 1.0.1 (r17)
     - release 1.1 (r24)
   * - logic power on the workload (total, SRAMs)
     - at most 16.4 mW
     - 18.2 mW (45.5, 27.3)
     - 15.97 mW (43.27, 27.30)
   * - ``cell_area_um2``
     - at most 8,148 um2
     - 8,577.6 um2
     - 8,123.1 um2
   * - hold cells
     - at most 2,525
     - 6,133
     - 1,495
   * - setup at SS
     - at least +20 ps
     - +23.9 ps
     - +20.5 ps
   * - hold at SS and FF
     - at least +3.5 ps
     - +12.0 and +3.5 ps
     - +24.4 and +8.3 ps
   * - hold on port paths
     - at least +10 ps
     - +3.5 ps
     - +23.9 ps
   * - worst cell slew
     - at most 315 ps
     - 319.2 ps
     - 307.6 ps

* Scan chains are dealt out by clock leaf after the tree, each keeping its
  end flops, with the leaves of a chain ordered from the latest clock
  arrival to the earliest, so no hop needs a lock-up latch.
* Hold is repaired by path class with margins measured on r17, and with the
  kit's RVT delay cells.
* Clock leaves that drive registers alone are ``BUFx6f``, ``BUFx16f`` below
  the accumulator's entry gates; the tree has no dummy loads.
* The ECO keeps 5 ps inside the slew limit, slows any gate that drives a
  hold miss, and makes a scan register that drives one directly RVT.
* The static IR drop with 6.8 mW added to each SRAM is computed in ``make
  signoff`` (1.24% on r24) and is no longer a known limit.

The power and area breakdowns of both layouts are ``runs/power_area_r17.rst``
and ``runs/power_area_r24.rst``; the levers and the runs that judged them
are in ``runs/recovery_r18.rst``, ``runs/route_r22.rst`` and
``runs/route_r24.rst``.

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

The 1.1 GHz grade's views take the level's name (``views/scrb_1100.lef``,
``views/scrb_1100_SS.lib`` and so on) and are committed with its layout of
record. The integration notes, section The 1.1 GHz grade, say which views go
with which grade.

Figures
-------

Release 1.1's figures are from r24's sign-off in ``make signoff`` and the
project's scripts on its final layout; release 1.0.1's from r17's, whose
layout is r13's.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - r17 (1.0.1)
     - r24 (1.1)
   * - setup at SS, extracted, 5% OCV
     - slack >= 0 at 1.0 GHz
     - +23.9 ps
     - +20.5 ps
   * - hold at FF and SS
     - slack >= 0
     - +12.0 ps at SS, +3.5 ps at FF
     - +24.4 ps at SS, +8.3 ps at FF
   * - ``accum_loop``, every path into an entry
     - slack >= 0 at SS
     - +208.0 ps
     - +219.3 ps
   * - clock insertion at SS, with the late derate
     - <= 350 ps
     - mean 260.9 ps, latest 304.5 ps
     - mean 257.8 ps, latest 312.5 ps
   * - clock-pin slew at TT, port-register skew
     - 60 ps, 50 ps
     - 53.3 ps, 33.3 ps
     - 58.2 ps, 37.9 ps
   * - static IR drop, 4 mW added to each SRAM
     - <= 2.5% per rail
     - 1.12% on VDD, 1.05% on VSS
     - 1.21% on VDD, 1.10% on VSS
   * - static IR drop, 6.8 mW added to each SRAM
     - reported
     - 1.14% (r17)
     - 1.24% on VDD, 1.12% on VSS
   * - power on the sustained workload
     - reported
     - 45.5 mW, of which the SRAMs 27.3 mW
     - 43.27 mW, of which the SRAMs 27.30 mW
   * - die
     - <= 27,980 um2, 2:1
     - 236.5 x 118.3 um, 27,973 um2
     - the same
   * - 16-member stripe
     - <= 2,100 cycles
     - 2,048
     - 2,048
   * - write-notify answer
     - 3 cycles
     - 3 on all 75,039 answers
     - 3 on all 75,039 answers
   * - SLVT share
     - <= 28%
     - 0.3%
     - 0.2%

Known limits
------------

* The SRAM (``fakeram_256x128``) has a typical view only. Its timing gets a
  derate of 10% at every corner, 5% more than the logic's, and every figure
  that rests on it is an estimate: the SRAM read and write paths, the hold
  at its inputs, its share of the power and the static IR drop. Sign-off adds
  the specification's 4 mW to the view's own 2.8 mW on the sustained
  workload, so its IR figure counts 6.8 mW a SRAM, and ``make signoff`` also
  computes the drop with 6.8 mW added.
* The models' output arcs read up to 11.5 ps below the block's flat slack,
  because the flat timing credits the clock path that the launching
  register shares with its reference register, which one arc cannot carry.
  A top must set ``scrb_clock_pin`` to its own clock arrival at the block's
  pins and keep the hand-off SDC's derates.
* The routing test of the abstract covers 186 nets (ring link, clocks,
  resets and both write-notify ports), not the ingress, egress, fetch or
  scan ports, and the routed pair is not checked against the block's GDS.
* ASAP7 has no antenna rules and no LVS deck. LVS traces the GDS's metal and
  vias to the cells' pins, and extracts no device.
* Some margins of r31 are thin: clock-pin slew is 58.99 ps at TT against
  60 ps, worst cell slew 314.8 ps against 315 ps, hold at FF +8.3 ps, and
  the die is 7 um2 inside its goal. Flat timing of a top with
  two instances can read hold inside a block a few picoseconds worse than the
  block alone, so the top should check the scan input ports' hold with its
  own input delays.
* Sign-off's DRC deck runs on a sample of the die's windows (58 of 288) and
  does not judge about 40,000 markers in 15 or 16 rules that the kit's
  stock blocks break too (40,565 in r31's record run). On r31 six more
  draws, ``--seed 1`` to ``--seed 6``, passed, and with the record run's
  draw they cover about 160 of the 288 windows.
* The Throughput section's figures for orders in which both ports draw on
  both open granules, and its 16-member figure in every order, rest on two
  fetch rules on the order in which granules open, which the block does not
  check. In run o1 (``runs/fetch_orders_rate.rst``) two orders that break
  them kept every record correct but took up to 2,547 cycles a 16-member
  stripe. The bound is measured on the bench's fetch model in that run, not
  proved.
* One mutant of sign-off's draw survives the top-level bench, an inverted
  term of the localizer's group compare (``u_localizer.z_zeros``).
  ``make mutant-proofs`` proves it equivalent on ``rtl/scrb_localizer.sv``
  (``runs/mutants.rst``).
* The chains are dealt out by clock leaf after the tree, but 591 shift hops
  still join two leaves. Their hold rests on the order of the leaves and
  on hold cells, with no lock-up latch.
* Parts of three collision checks rest on what the ports cannot show. The
  bench's step for a push as a stripe leaves a full queue assumes that the
  core takes a push at the edge at which it would take a read. A stripe
  timer that wraps at its largest value instead of stopping passes the
  window timer bench, which measures at the window's ports. The counter
  proof reads the counter registers, not a ring read after the wrap. The
  interface specification's Collisions table gives each.

Open items
----------

The pending list (``tb/pending``) holds no item of ``scrb``, and no target
of the requirements is open for it. For the 1.1 GHz grade it holds five
items: the bench's ``core_reset`` run, the same run at gate level on the
synthesized and final netlists, and coverage and mutants, all for the
reason given in section Release 1.2.

The 1.1 GHz grade's g3 was built from the RTL before the mends, and its
shift constraints still hold ``scan_en`` at 1, so its sign-off does not time
``scan_en``.
