Runs r27 to r31: the layout of the reset mends
==============================================

The RTL of commit 4bc9626 mends three reset boundaries: ``eg_tvalid`` and
``ring_out_valid`` also take their reset pin, and the ring reply
(``x_rdata``, ``x_err``) has no reset. The shift mode now leaves ``scan_en``
free and times it on both clocks. Each run below was ``make signoff`` in a
clone with an empty HOME and 8 threads, with the locked limits beside it.

r27: the core sized from the mended netlist
-------------------------------------------

r27 (commit d268619) sized the core from the scan netlist as before. The
mended netlist is 16.5 um2 larger at the floorplan (13,521 against
13,504.5 um2 of cells and SRAMs), and 52% of it gave a larger die than the
specification's 27,980 um2:

::

    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 236.665 118.333 ) um

That is 28,005 um2, so the goal check would fail. We stopped the run in clock
tree synthesis. From commit 6b9abe5 the flow keeps release 1.1's die and core
(``DIE_AREA``, ``CORE_AREA``), and the netlist starts at 52.1% there.

r28: release 1.1's outline, pins placed afresh
----------------------------------------------

r28 (commit 6b9abe5) routed clean and ended its ECO at +26.1 ps of setup by
the flow's own extraction. Three findings stopped it from being the layout
of record:

* The IO placer placed the pins afresh in their edge regions. The abstract
  differed from release 1.1's and the 1.1 GHz grade's in 509 items
  (``tests/integration/slot.py``), so the chip would have had to route to
  new pin places for a mend of the RTL.
* ``make views`` stopped, because the FF model read ``ring_out_valid``'s hold
  5.3 ps above the flat slack and its setup 7.8 ps below it:

  ::

      model_correct: ring_out_valid: its clock to output must grow -6.5 ps for setup and shrink 6.6 ps for hold, which one arc cannot carry

* Its sign-off (at c47be43, with views built from it) passed 27 checks and
  failed four. ``crossings`` and ``rebuilt`` failed on the configuration
  (below). ``record`` failed on the figures of a new layout, as it must
  before they are committed. ``clocks`` failed on six registers 40 um from
  their ``BUFx6f`` leaf buffer, on a 125 um net:

  ::

      fail slew/func/TT: 96.127 ps (at most 60), u_localizer.s0_q[59]$_DFF_P_/CLK; 20 of 8485 pins over
      fail unlisted/shift: 1 crossings with no [[crossing]] entry: u_lock.notify_ready[0] (core_clk) to u_ring.u_core_sync.capture (ring_clk)
      fail views/scrb_*.lib: 4 files are committed and 2 built: scrb_1100_FF.lib, scrb_1100_SS.lib

  Its setup at SS was +9.9 ps, on ``eg_tready`` into
  ``u_egress.eg_tdata[81]``, and its hold +9.4 ps.

The fixes that followed, before r29 and r30:

* The floorplan places every signal pin where release 1.1's abstract has it
  (``flow/pins_release_1.1.tcl`` through ``FOOTPRINT_TCL``), and ORFS's IO
  placement step finds nothing left to place. On r28's floorplan the 685
  pins came out equal to release 1.1's rectangles.
* An output whose setup need lies above its hold need gets two
  clock-to-output arcs, one for each need. At one instance the FF model then
  reads ``ring_out_valid`` 1.0 ps below flat for setup and 0.8 ps for hold.
* ``signoff/scrb.toml`` names each view that ``rebuilt`` compares, since
  ``views/scrb_*.lib`` also matched the 1.1 GHz grade's, and the core reset
  view's crossing has an entry for the shift mode, which now sees it through
  the first synchronizer stage's scan mux. Crossings then passed on r28.
* The shift constraints bound ``scan_en``'s launch on the other clock to one
  shift period instead of a false path, which the CI proxy's early run
  refused (``no bound on the paths to _98054_/SE ... and 236 more``).

r29: release 1.1's pins
-----------------------

r29 (commit 93ac03a) kept release 1.1's pins. Its ECO began at setup
-21.2 ps with 88 slew misses and ended at -12.5 ps:

::

    ECO before: setup -21.2 ps, hold 5.9 ps, slew violations 88, capacitance violations 0
    ECO after: setup -12.5 ps, hold 7.7 ps, slew violations 85, capacitance violations 0

Every slew miss lay on one net. A ``BUFx24`` drove 136 gates of the window's
entry map from one corner of their 8 x 19 um patch. The router took it over
45 um of M3, 29 um of M2 and 415 vias, 9.9 kOhm in all, and the far pins
reached 390 ps while the buffer's output had 25 ps. The global-route
estimate had shown no miss there. The worst path at SS:

::

    136  117.1   25.5   41.4  364.9 v place6792/Y (BUFx24_ASAP7_75t_SL)
      1    1.0   30.6  224.9  589.8 v _71903_/Y (OA211x2_ASAP7_75t_L)
    ...
                             -12.5   slack (VIOLATED)

Its clock pins also read up to 114 ps at TT, on nine clock gates that one
leaf near the root fed across 200 um, and 64 ps on registers, where
sign-off allows 60.

We stopped r29 after its final database. Two settings followed in
commit 5f618a6, each read only by the stage that it changes:

* ``CLOCK_LEAF_FAR`` (35 um): after the tree, the registers of a leaf that
  lie farther than that from its buffer move to buffers of their own, one
  for each 35 um square that holds some, of the same cell and fed from the
  same net.
* ``ROUTE_MAX_FANOUT`` (100): global routing's repair splits every net of
  more than 100 loads. r29 had three (136, 116 and 101 loads).

r30: far clock gates moved too
------------------------------

r30 rebuilt r29 from the tree on, with the far rule applied to clock gates
as well. It moved 72 registers and gates to 30 new buffers. The gates' new
buffers hung long wires on the upper levels of the tree, and the tree's own
report after its repair read:

::

    clock arrival at 8489 sinks (slow): mean 274.2 ps, min 118.3 ps, max 359.4 ps, spread 241.1 ps, 105 over 350 ps
    port registers of core_clk (slow): 879, mean arrival 278.5 ps, 256 more than 50 ps from it, worst +62.1 ps

r29's tree had read a maximum of 342.7 ps and port registers within 30.2 ps.
We stopped r30 in global routing. From commit f1df2fc the far rule moves
registers only, and from b915f01 a buffer that drives clock gates alone,
spread over more than 75 um (``CLOCK_GATE_LEAF_SPAN``), becomes ``BUFx16f``
once the tree's other edits are done.

r31: the layout of record
-------------------------

r31 is r29's clone moved to commit b915f01, with the tree and every later
stage removed, so ``make signoff`` rebuilt it from clock tree synthesis on
r29's placement. Synthesis, floorplan and placement are r29's, which read
none of the changed settings. The clean build r32 (below) repeats it.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - tree (``4_1_cts.log``)
     - 58 far registers on 21 new leaf buffers, two buffers of clock gates
       alone made ``BUFx16f``; estimate at SS: mean 268.1 ps, max 316.6 ps,
       none over 350 ps; port registers within 34.3 ps of their mean;
       setup +41.8 ps
   * - global route (``5_1_grt.log``)
     - no overflow, 505,883 um; 3 fanout and 41 slew misses repaired with
       74 buffers in 36 nets
   * - detailed route (``5_2_route.log``)
     - 0 violations after the last pass, 26 min 52 s
   * - ECO (``5_4_eco.log``, its own extraction)
     - setup +44.4 ps, hold +4.4 ps and two slew misses before; hold +6.9 ps
       and no slew or capacitance miss after

``make signoff`` of r31 built its views and ran sign-off at b915f01. That
sign-off passed every check that it reached but ``rebuilt``, whose committed
views were still r24's, and it was stopped by the kernel for memory in its
faults check, while a second sign-off (the first record run) ran its faults
beside it. The rest of ``make signoff`` ran and passed: the two-instance
test of the views (port groups 1.3 to 11.5 ps below flat at SS and FF), the
routed abstract (186 of 186 nets), the scan shift (40 chains of 197 to 236
flops), the four-state check, the targets script, the accumulate paths and
the IR drop at the SRAMs' workload power. ``make`` then exited with an error
for the sign-off step.

r31's views were committed at 20e89dd, and the record run
(``signoff run signoff/scrb.toml --record``) in a copy of r31's build at
20e89dd, alone on the machine, gave:

::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  slack        36 of 36 items passed, 296 s
    PASS  clocks       16 of 16 items passed, 904 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scrb: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table:: r31 against r28, r29 and release 1.1's r24 (sign-off unless noted)
   :header-rows: 1

   * - figure
     - r24
     - r28
     - r29 (flow's ECO)
     - r31
   * - setup at SS
     - +20.5 ps
     - +9.9 ps
     - -12.5 ps
     - +41.6 ps (``fr_ready`` into a clock gate's enable)
   * - hold at FF
     - +8.3 ps
     - +9.4 ps
     - +7.7 ps
     - +8.3 ps
   * - clock-pin slew at TT
     - 58.2 ps
     - 96.1 ps
     - 64.2 ps (own reading)
     - 58.99 ps
   * - port-register skew at SS
     - 37.9 ps
     - not read
     - not read
     - 31.4 ps
   * - worst cell slew
     - 307.6 ps
     - not read
     - 395.5 ps
     - 314.8 ps
   * - power on the workload
     - 43.27 mW
     - 43.30 mW
     - not run
     - 43.02 mW
   * - cell area
     - 8,123.1 um2
     - 8,130.5 um2
     - not run
     - 8,127.1 um2
   * - pins
     - release 1.1's
     - moved
     - release 1.1's
     - release 1.1's

Release run
-----------

In the same copy of r31's build, moved to commit d087eb7, which changes no
input of the layout or the views of 20e89dd, the release run took 38
minutes alone on the machine:

::

    PASS  faults       19 of 19 items passed, 1309 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS scrb: 31 passed; not applicable: frozen, antenna, levels

Release 1.1.1 is commit d087eb7.

r32: clean rebuild
------------------

r32 is ``make signoff`` in a clean clone of commit 7613c28 (release 1.1.1
with its notes), from an empty build folder, alone on the machine at 8
threads. It exited with status 0 after 2 h 03 min (the flow 66 min, of which
detailed routing took 32 min). Every database of the flow, from synthesis to
the final one, has the hash of r31's, and so do the final netlist and SDC.
The final GDS differs from r31's only in the date fields of its 144 library
and cell headers, the SPEF only in its date line, and the synthesis netlist
only in the clone's path in its source attributes.

.. list-table::
   :header-rows: 1

   * - database
     - r31
     - r32
   * - ``2_floorplan.odb``
     - d64cf9d14224
     - d64cf9d14224
   * - ``3_place.odb``
     - f8671ee9092d
     - f8671ee9092d
   * - ``4_cts.odb``
     - ac2a529847ef
     - ac2a529847ef
   * - ``5_2_route.odb``
     - c6c29813a21d
     - c6c29813a21d
   * - ``6_final.odb``
     - a32ea173c977
     - a32ea173c977

Its sign-off matched all 16 record figures:

::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  faults       16 of 16 items passed, 393 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS scrb: 31 passed; not applicable: frozen, antenna, levels

The rest of ``make signoff`` passed as in r31: the two-instance test (port
groups 1.3 to 11.5 ps below flat at SS and FF), the routed abstract (186 of
186 nets), the scan shift (40 chains of 197 to 236 flops), the four-state
check, the targets script (insertion mean 248.5 ps and max 283.8 ps at SS,
3-cycle notify answers on 75,039), the accumulate paths and the IR drop with
6.8 mW added to each SRAM.

DRC draws on r31
----------------

Sign-off's DRC deck runs on a random draw of 58 of the die's 288 windows of
10 um. We ran ``signoff run signoff/scrb.toml --only drc --seed N`` on r31's
build for N = 1 to 6, each of 58 windows and each passing with no marker
outside the stock rules (39,790 to 40,131 stock markers a draw). The draws
overlap, so with the record run's own draw they cover about 160 of the 288
windows (each window placed by the centre of its smallest layer box in the
drawn GDS, where the record draw's 58 windows came out as 57). The rest of
the die has not been run through the deck.

