Release 1.1 runs
================

Run r25 is ``make signoff`` in a clean clone of commit b637b8d, with the
locked limits beside it, an empty HOME and 8 threads. It rebuilt the layout
of record r24 from an empty build folder. The databases of placement
(e96c3e04, as in r13, r17 and r22) and of the tree (721ac21b) equal r23's,
whose tree r24 kept; that of global routing differs, as it did between r15
and r17, while the routed database (cdbffe6d) equals r23's and r24's, the
ECO wrote the same lines as r24's, and the final database (20556b9a) equals
r24's. The two GDS files differ in 828 bytes, all inside the records that
carry the library's and the structures' dates. Sign-off gave SIGNOFF PASS: the
views equal a fresh build (``rebuilt``) and every figure of the record
matched r24's.

Sign-off of r25
---------------

The command's own lines, unchanged.

::

    signoff 1.6d: scrb (block, asap7); logs in build/signoff/full
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    6 of 6 items passed, 51 s
    PASS  grid         7 of 7 items passed, 59 s
    PASS  design       14 of 14 items passed, 63 s
    PASS  equiv        6 of 6 items passed, 87 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 35 more
    PASS  crossings    6 of 6 items passed, 182 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  lvs          7 of 7 items passed, 262 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  parasitics   3 of 3 items passed, 327 s
    PASS  electrical   13 of 13 items passed, 327 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 328 s
            note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 328 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  macros       7 of 7 items passed, 552 s
    PASS  routing      6 of 6 items passed, 765 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  bench        16 of 16 items passed, 772 s
    PASS  coverage     3 of 3 items passed, 811 s
            note: 2 points in constant functions, or in code that constants switch off, are not counted
    PASS  power        4 of 4 items passed, 915 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  exceptions   3 of 3 items passed, 992 s
    PASS  constrained  19 of 19 items passed, 993 s
    PASS  clocks       16 of 16 items passed, 993 s
    PASS  sdc          21 of 21 items passed, 994 s
    PASS  gatesim      24 of 24 items passed, 1100 s
    PASS  drc          3 of 3 items passed, 1116 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: the deck ran on 58 of the die's 288 windows; --seed draws others
            note: 40076 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 1150 s
            note: static, with ideal supplies: VDD over its 21 pin shapes on M9; VSS over its 21 pin shapes on M9
    PASS  rtl          6 of 6 items passed, 1181 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 35 more
    PASS  mutants      2 of 2 items passed, 1190 s
            note: survivor 1 (all): rtl/scrb_localizer.sv:198: 'z_zeros[j] | (both[k] & ~s2_z[8*k + j])' inverted, in the logic of u_localizer.z_zeros
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       13 of 13 items passed, 440 s
            note: 3 faults are planted only at a release
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_stripe_cycles=2048 synth_cells=55461 die_area_um2=27973 core_area_um2=25965 cell_area_um2=8123.1 wire_length_um=4.1566e+05 power_mw=43.272 period_ns=1 setup_slack_ns=0.020526 hold_slack_ns=0.008309 timed_endpoints=35640 exceptions=10 excepted_endpoints=344 max_delays_ns=1
    SIGNOFF PASS scrb: 31 passed; not applicable: frozen, antenna, levels

The project's scripts in the same ``make signoff`` passed: the two-instance
test at SS and FF with both damaged-view cases failing as expected, the
routed abstract test::

    route: routed nets 186 of 186, wire length 9493 um, vias 198, violations 0, block pin access points 432 planar and 254 via, 0 pins without

with both damaged-abstract cases failing as expected, scan shift through
all 40 chains (198 to 236 flops), the four-state check, the targets script
(write-notify answer in 3 cycles on all 75,039 answers, utilization 52.0% at
floorplan and 52.9% routed, clock insertion at SS mean 257.8 ps and max
312.5 ps, 87 SLVT cells, 0.2%) and the accumulate paths.

The whole ``make signoff`` took 145 min 52 s (``time``) and ended with exit
status 0; the static IR drop with each SRAM at 6.8 mW, its last step, passed
at 1.24% as on r24.

Release run
-----------

The same clone was moved to commit b35ce5c, which adds r25's record and
documents and changes no input of the layout or the views, and
``signoff run signoff/scrb.toml --release -j 8`` ran there with the locked
limits beside it and an empty HOME. It gave ``SIGNOFF PASS`` with nothing
open in 49 min 23 s (``time``), exit status 0: 31 checks passed, frozen,
antenna and levels had nothing to judge, all sixteen project faults were
planted and caught, the three release faults among them, and ``record``
passed 16 of 16 against r24's record. Coverage was 98.0% of lines and
97.1% of branches, mutants 96.7% (29 of 30, the survivor proved
equivalent) and 100% of control mutants. The command's own lines,
unchanged:

::

    signoff 1.6d: scrb (block, asap7); logs in build/signoff/scrb
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 40 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    6 of 6 items passed, 57 s
    PASS  grid         7 of 7 items passed, 63 s
    PASS  design       14 of 14 items passed, 69 s
    PASS  equiv        6 of 6 items passed, 163 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 35 more
    PASS  parasitics   3 of 3 items passed, 174 s
    PASS  electrical   13 of 13 items passed, 176 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 180 s
            note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 184 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  macros       7 of 7 items passed, 255 s
    PASS  crossings    6 of 6 items passed, 282 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  lvs          7 of 7 items passed, 298 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  clocks       16 of 16 items passed, 658 s
    PASS  exceptions   3 of 3 items passed, 658 s
    PASS  constrained  19 of 19 items passed, 658 s
    PASS  sdc          21 of 21 items passed, 659 s
    PASS  coverage     3 of 3 items passed, 777 s
            note: 2 points in constant functions, or in code that constants switch off, are not counted
    PASS  power        4 of 4 items passed, 854 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  routing      6 of 6 items passed, 1000 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  bench        16 of 16 items passed, 1105 s
    PASS  drc          3 of 3 items passed, 1133 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: the deck ran on 58 of the die's 288 windows; --seed draws others
            note: 40076 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  gatesim      24 of 24 items passed, 1146 s
    PASS  ir           2 of 2 items passed, 1195 s
            note: static, with ideal supplies: VDD over its 21 pin shapes on M9; VSS over its 21 pin shapes on M9
    PASS  mutants      2 of 2 items passed, 1226 s
            note: survivor 1 (all): rtl/scrb_localizer.sv:198: 'z_zeros[j] | (both[k] & ~s2_z[8*k + j])' inverted, in the logic of u_localizer.z_zeros
    PASS  rtl          6 of 6 items passed, 1257 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 35 more
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       16 of 16 items passed, 1688 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_stripe_cycles=2048 synth_cells=55461 die_area_um2=27973 core_area_um2=25965 cell_area_um2=8123.1 wire_length_um=4.1566e+05 power_mw=43.272 period_ns=1 setup_slack_ns=0.020526 hold_slack_ns=0.008309 timed_endpoints=35640 exceptions=10 excepted_endpoints=344 max_delays_ns=1
    SIGNOFF PASS scrb: 31 passed; not applicable: frozen, antenna, levels
