Release 1.0.1 runs
==================

Run r17 is ``make signoff`` in a clean clone of commit 4906cd3, with the
locked limits beside it, an empty HOME and 8 threads. It rebuilt the layout
of record r13 from an empty build folder in 2 h 13 min. Every stage's
database hash equals r15's except that of global routing (``5_1_grt``),
whose database differs while the routed, ECO and filled databases that
follow it are equal. Sign-off gave SIGNOFF PASS, and every figure of the
record matched r13's.

Run r16 was the same command at commit 180b610. It was stopped in detailed
routing once the new views and tests had landed, so that one uninterrupted
``make signoff`` would build them.

Sign-off of r17
---------------

The command's own lines, unchanged.

::

    signoff 1.6d: scrb (block, asap7); logs in build/signoff/full
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    6 of 6 items passed, 44 s
    PASS  grid         7 of 7 items passed, 54 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 115 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 35 more
    PASS  macros       7 of 7 items passed, 144 s
    PASS  crossings    6 of 6 items passed, 151 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  parasitics   3 of 3 items passed, 166 s
    PASS  electrical   13 of 13 items passed, 166 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 167 s
            note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 168 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  lvs          7 of 7 items passed, 250 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  clocks       16 of 16 items passed, 501 s
    PASS  exceptions   3 of 3 items passed, 501 s
    PASS  constrained  19 of 19 items passed, 506 s
    PASS  sdc          21 of 21 items passed, 507 s
    PASS  coverage     3 of 3 items passed, 685 s
            note: 2 points in constant functions, or in code that constants switch off, are not counted
    PASS  bench        16 of 16 items passed, 693 s
    PASS  power        4 of 4 items passed, 734 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  routing      6 of 6 items passed, 738 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  gatesim      24 of 24 items passed, 850 s
    PASS  ir           2 of 2 items passed, 862 s
            note: static, with ideal supplies: VDD over its 21 pin shapes on M9; VSS over its 21 pin shapes on M9
    PASS  drc          3 of 3 items passed, 959 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: the deck ran on 58 of the die's 288 windows; --seed draws others
            note: 41078 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  rtl          6 of 6 items passed, 996 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 35 more
    PASS  mutants      2 of 2 items passed, 1013 s
            note: survivor 1 (all): rtl/scrb_localizer.sv:198: 'z_zeros[j] | (both[k] & ~s2_z[8*k + j])' inverted, in the logic of u_localizer.z_zeros
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       10 of 10 items passed, 185 s
            note: 3 faults are planted only at a release
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_stripe_cycles=2048 synth_cells=55461 die_area_um2=27973 core_area_um2=25965 cell_area_um2=8577.6 wire_length_um=4.6836e+05 power_mw=45.533 period_ns=1 setup_slack_ns=0.023911 hold_slack_ns=0.00348 timed_endpoints=35640 exceptions=10 excepted_endpoints=344 max_delays_ns=1
    SIGNOFF PASS scrb: 31 passed; not applicable: frozen, antenna, levels

Views and tests of r17
----------------------

The views that ``make views`` built equal the committed ones (``rebuilt``,
5 of 5 above). The two-instance test reads every port group at or below its
flat slack:

::

    SS: worst slack by port group, top against flat (ps), at most flat and 15.0 ps below it
      group          check  ports      flat       top  top-flat
      ingress        setup    656      60.0      58.1      -1.9
      ingress        hold     656      49.8      47.9      -1.9
      write_notify   setup    132     178.4     176.5      -1.9
      write_notify   hold     132      29.2      27.3      -1.9
      hit            setup     12     173.7     167.2      -6.5
      hit            hold      12     192.2     181.4     -10.8
      egress         setup    264      78.1      76.2      -1.9
      egress         hold     264      57.4      55.5      -1.9
      ring           setup     68    5615.2    5613.8      -1.4
      ring           hold      68      38.1      36.7      -1.4
      ring link      setup     34              9466.7
      ring link      hold      34               147.0
    FF: worst slack by port group, top against flat (ps), at most flat and 15.0 ps below it
      group          check  ports      flat       top  top-flat
      ingress        setup    656     276.4     274.9      -1.5
      ingress        hold     656      17.9      16.5      -1.4
      write_notify   setup    132     287.9     286.4      -1.5
      write_notify   hold     132       9.8       8.3      -1.5
      hit            setup     12     299.2     294.3      -4.9
      hit            hold      12     104.9      97.3      -7.6
      egress         setup    264     212.1     210.7      -1.4
      egress         hold     264       7.9       6.4      -1.5
      ring           setup     68    5771.1    5769.9      -1.2
      ring           hold      68      20.0      18.8      -1.2
      ring link      setup     34              9687.7
      ring link      hold      34                71.8

The routed abstract test and the bad inputs of both tests:

::

    route: routed nets 186 of 186, wire length 9493 um, vias 198, violations 0, block pin access points 432 planar and 254 via, 0 pins without
    tests/cases/views_dropped_arc.py: failed as expected
    tests/cases/views_uncorrected.py: failed as expected
    tests/cases/abstract_covered_pins.py: failed as expected
    tests/cases/abstract_damaged_route.py: failed as expected

Release run
-----------

The clone was then moved to commit 92c81bf, which changes no input of the
layout or the views, and ``signoff run signoff/scrb.toml --release -j 8``
ran there on r17's build with the locked limits beside the clone and an
empty HOME. It took 42 min 14 s. The lines below are the command's output,
unchanged.

::

    signoff 1.6d: scrb (block, asap7); logs in build/signoff/scrb
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      5 of 5 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 42 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    6 of 6 items passed, 57 s
    PASS  grid         7 of 7 items passed, 62 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  crossings    6 of 6 items passed, 126 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  macros       7 of 7 items passed, 163 s
    PASS  parasitics   3 of 3 items passed, 173 s
    PASS  electrical   13 of 13 items passed, 174 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 176 s
            note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 178 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  equiv        6 of 6 items passed, 235 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 35 more
    PASS  lvs          7 of 7 items passed, 302 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  bench        16 of 16 items passed, 805 s
    PASS  constrained  19 of 19 items passed, 825 s
    PASS  clocks       16 of 16 items passed, 825 s
    PASS  exceptions   3 of 3 items passed, 825 s
    PASS  sdc          21 of 21 items passed, 826 s
    PASS  coverage     3 of 3 items passed, 836 s
            note: 2 points in constant functions, or in code that constants switch off, are not counted
    PASS  power        4 of 4 items passed, 852 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  routing      6 of 6 items passed, 892 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  gatesim      24 of 24 items passed, 971 s
    PASS  ir           2 of 2 items passed, 976 s
            note: static, with ideal supplies: VDD over its 21 pin shapes on M9; VSS over its 21 pin shapes on M9
    PASS  drc          3 of 3 items passed, 1056 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: the deck ran on 58 of the die's 288 windows; --seed draws others
            note: 41078 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  rtl          6 of 6 items passed, 1079 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 35 more
    PASS  mutants      2 of 2 items passed, 1113 s
            note: survivor 1 (all): rtl/scrb_localizer.sv:198: 'z_zeros[j] | (both[k] & ~s2_z[8*k + j])' inverted, in the logic of u_localizer.z_zeros
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       16 of 16 items passed, 1410 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_stripe_cycles=2048 synth_cells=55461 die_area_um2=27973 core_area_um2=25965 cell_area_um2=8577.6 wire_length_um=4.6836e+05 power_mw=45.533 period_ns=1 setup_slack_ns=0.023911 hold_slack_ns=0.00348 timed_endpoints=35640 exceptions=10 excepted_endpoints=344 max_delays_ns=1
    SIGNOFF PASS scrb: 31 passed; not applicable: frozen, antenna, levels
