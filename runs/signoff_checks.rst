Sign-off checks added after r2's clean rebuild
==============================================

The clean rebuild of r2 (commit 73f8e9e) ran before the die-area goal, the
committed views and the project faults existed. Each of the three checks was
run since on r2's layout, in a run of its own:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run
   * - ``goals``
     - pass, 2 of 2: ``die_area_um2`` 27,973 (limit 27,980) and
       ``bench_stripe_cycles`` 2,048
     - ``signoff run --only lock,design,bench,placement,goals``, 3 jobs,
       on r2's final layout (``build/signoff/goals``)
   * - ``rebuilt``
     - pass, 5 of 5: the committed LEF, both Liberty models and both SDC
       views equal ``make views``' output from r2's final layout
     - ``signoff run --only rebuilt`` against views built in a build folder
       of their own (5 min 28 s at 2 threads)
   * - ``faults``
     - pass, 10 of 10 in 8 min 23 s at 2 jobs
     - ``signoff run --only faults``
   * - ``faults`` with ``release = true``
     - each of the three caught (a dropped notify budget by ``sdc``, a
       false-pathed crossing by ``constrained``, a missing synchronizer by
       ``crossings``), in 16, 16 and 5 minutes
     - one at a time, without ``release = true``, since ``--release`` cannot
       be combined with ``--only``; no ``--release`` run has been made

One weakness was found on the way. The fault that lets an SRAM be written
during scan shift is not caught by the top-level bench, which holds
``scan_en`` low, nor by any make target. Only the wrapper's unit bench
(``tb/unit/sram_tb.sv``) sees it, and the fault's entry builds and runs that
bench itself. Since then ``make unit-benches`` builds and runs all the
unit benches at the design's window depth, and CI runs it together with
``make test-unit-benches``, which sees the SRAM bench fail on an RTL copy
that carries this fault's patch.
