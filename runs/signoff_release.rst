Release run of scrb: the command's own lines
============================================

``signoff run signoff/scrb.toml --release -j 8`` at commit e72e33a, in a clean
clone with the locked limits beside it and an empty HOME, on the layout that
``make signoff`` built there from commit 10f11cf (run r15). It took 47 min 40 s.
The lines below are the command's output, unchanged.

::

    signoff 1.6d: scrb (block, asap7); logs in build/signoff/release
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      5 of 5 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    6 of 6 items passed, 46 s
    PASS  grid         7 of 7 items passed, 54 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  crossings    6 of 6 items passed, 74 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  parasitics   3 of 3 items passed, 239 s
    PASS  electrical   13 of 13 items passed, 239 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 242 s
            note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 244 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  macros       7 of 7 items passed, 253 s
    PASS  lvs          7 of 7 items passed, 276 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  equiv        6 of 6 items passed, 306 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 35 more
    PASS  power        4 of 4 items passed, 778 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  coverage     3 of 3 items passed, 781 s
            note: 2 points in constant functions, or in code that constants switch off, are not counted
    PASS  exceptions   3 of 3 items passed, 834 s
    PASS  constrained  19 of 19 items passed, 834 s
    PASS  clocks       16 of 16 items passed, 834 s
    PASS  sdc          21 of 21 items passed, 835 s
    PASS  routing      6 of 6 items passed, 979 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  bench        16 of 16 items passed, 1026 s
    PASS  gatesim      24 of 24 items passed, 1099 s
    PASS  ir           2 of 2 items passed, 1102 s
            note: static, with ideal supplies: VDD over its 21 pin shapes on M9; VSS over its 21 pin shapes on M9
    PASS  drc          3 of 3 items passed, 1139 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: the deck ran on 58 of the die's 288 windows; --seed draws others
            note: 41078 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  rtl          6 of 6 items passed, 1180 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 35 more
    PASS  mutants      2 of 2 items passed, 1197 s
            note: survivor 0 (all): rtl/scrb_window.sv:132: u_window.free[7] stuck at 0 in '|free', in the logic of u_window.free_any (Yosys's $reduce_or, pin A, bit 7 of 9)
            note: survivor 1 (all): rtl/scrb_localizer.sv:198: 'z_zeros[j] | (both[k] & ~s2_z[8*k + j])' inverted, in the logic of u_localizer.z_zeros
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       13 of 13 items passed, 1647 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS scrb: 31 passed; not applicable: frozen, antenna, levels
