Top-level bench at the 1.1 GHz grade's clock (run b1)
=====================================================

The grade's design description runs the locked bench with
``+period_ns=0.909`` against the ring clock's 10 ns, so the core sees about
eleven edges per ring cycle instead of ten. Run b1 built the bench and the
frozen RTL (commit e357d37, bench equal to release 1.1's) with Verilator
5.046 on two threads, with the same sources and options as the project's own
script bench plus ``--assert``, and ran the twelve entries of the bench list
at several core periods. ``tests/bench_period/run.sh`` repeats every run
below. At 1.0 ns all twelve pass. At 0.909 ns ten pass and two fail:

.. code-block:: text

   BENCH FAIL core_reset: the ring accesses outlasted the core reset (core edge 15961, ring edge 1452, 14524000 ps)
   BENCH FAIL ring: push of stripe 87b9d3e6 accepted (core edge 24004, ring edge 2184, 21844000 ps)

Both come from expectations that the bench derives from the 10:1 ratio.
In both runs the design answers every access as the interface specification
requires.

The bench's time precision is 1 ps, so half of 0.909 ns is rounded to 0.455 ns
and the simulated core period is 0.910 ns (edge 1000 at 910 ns), a ratio of
10.989:1. Runs at ``+period_ns=0.91`` give the same edges and the same two
failures. The cause of each failure was found with a copy of the bench in the
build folder, made by ``tests/bench_period/probe.py``, that prints the core
edge at which ``u_regs`` captures each ring access (with ``desc_count`` and
``desc_pop`` of ``u_queue``), the core reset's edges and each ring access's
send and reply edges. The probes only print. Times in the printed lines are
the bench's ``$time`` and are rounded to whole nanoseconds.

Core reset
----------

The step "ring accesses during a long core reset" of ``+test=core_reset``
asserts ``core_rst_n`` for 400 core cycles, waits 60 cycles, and makes four
accesses: a STRIPES read and a DESC_PUSH write that must be refused, a
RING_STATUS read that must return 1, and an ENTRY_TIMEOUT write that must be
accepted. The core must still be in reset when the fourth reply arrives.

At 0.909 ns all four replies are correct. The fourth arrives 5 core edges
after the reset ends:

.. code-block:: text

   DIAG core_rst_n fall t=14156000 edge=15556 ring_edge=1415
   DIAG access hdr=00010010 sent_ring=1422 done_ring=1428 start_core=15619 now_core=15697 ... core_low_edges=140
   DIAG access hdr=40010006 sent_ring=1430 done_ring=1436 start_core=15707 now_core=15785 ... core_low_edges=228
   DIAG access hdr=00010008 sent_ring=1438 done_ring=1444 start_core=15795 now_core=15873 ... core_low_edges=316
   DIAG core_rst_n rise t=14520000 edge=15956 ring_edge=1452
   DIAG access hdr=40010002 sent_ring=1446 done_ring=1452 start_core=15883 now_core=15961 ... core_low_edges=0

During a core reset the ring node answers on its own, so every access takes
6 ring cycles from send to reply at every period, and the four take 30 ring
cycles from the first send to the last reply. From the reset's first edge to
the fourth reply we measured 367 to 378 ns over all runs. A reset of 400 core
cycles lasts 400 ns at 1.0 ns, with the fourth reply at edge 375 of 400, but
only 364 ns at 0.910 ns. The reset length is the test's own choice in core
cycles and is not a limit of the specification, which gives 64 ``core_clk``
cycles as the minimum. The design follows the section Resets and the section
Register ring of the interface specification here: core registers are refused
with the error bit during a core reset, RING_STATUS bit 0 is set, and a
configuration write has no error.

Ring
----

The step "push as a stripe leaves a full queue" of ``+test=ring`` cannot see
the core edge at which the core takes a ring access. It finds that edge by
bisection with STATUS reads, one trial at a time, and then sends two pushes.
The push at the offset where a read first saw eight descriptors must be
refused, and the push one edge earlier must be accepted. This holds only if
the number of core edges from the bench's start of an access (counted at a
falling ring edge) to the core's capture is the same in every trial.

At 10:1 every ring edge falls at the same phase of the core clock, so that
count is constant. At 10.989:1 the ring edge moves by 10 ps against the core
clock in each ring cycle, about half a core period between two trials, so the
count changes by one edge from trial to trial:

.. list-table::
   :header-rows: 1

   * - core period (ns)
     - core edges from start to capture, trial by trial
     - ``+test=ring``
   * - 1.0
     - 48 in all 10 trials
     - pass
   * - 0.95
     - 50 and 51
     - pass
   * - 0.93
     - 51 and 52
     - fail, push refused
   * - 0.909 (0.910)
     - 53, 52, 53, 52 and so on
     - fail, push accepted
   * - 0.9090909 at 1 fs precision (exactly 11:1)
     - 53 in all 10 trials
     - pass

At 0.909 ns the bisection ended with offsets 52 and 53, and the push at 53
was captured one edge after the stripe left the queue, with seven
descriptors, so it was accepted:

.. code-block:: text

   DIAG pop edge=23946 t=21791000 desc_count=8
   DIAG take edge=23947 t=21792000 op=2 addr=06 desc_count=7 desc_pop=0 push_valid=1 push_accept=1 status_level=7 rst_low=0
   BENCH FAIL ring: push of stripe 87b9d3e6 accepted (core edge 24004, ring edge 2184, 21844000 ps)

With other ring phases (seeds 1 and 3 below) the error goes the other way. The
push that the bench expects to be accepted is captured in the cycle of the
stripe's leaving and is refused:

.. code-block:: text

   DIAG take edge=22902 t=20841000 op=2 addr=06 desc_count=8 desc_pop=1 push_valid=1 push_accept=0 status_level=8 rst_low=0
   DIAG pop edge=22902 t=20841000 desc_count=8

Both outcomes follow the section Register ring of the interface
specification. The queue level is taken before a stripe leaves at the same
core edge, so a push captured in that cycle is refused and one captured an
edge later is accepted. The specification also places the capture only
somewhere between the request's arrival at the node and the reply, so a
capture edge that moves with the phase of two asynchronous clocks is within
it. In every run with the probes (0.909 ns at three phases, 0.93 ns and
exactly 11:1), every push was accepted exactly when the queue held fewer than
eight descriptors in its capture cycle, and every STATUS read returned that
cycle's level.

Periods and phases
------------------

The table gives every run of the list at each period, with the ring clock at
the bench's default phase (seed 0). The margin of ``+test=core_reset`` is the
number of core edges by which the 400-cycle reset outlasts the fourth reply.

.. list-table::
   :header-rows: 1

   * - core period (ns)
     - ``+test=core_reset``
     - ``+test=ring``
     - other ten runs
   * - 1.0
     - pass, +25 edges
     - pass
     - pass
   * - 0.98
     - pass, +14
     - pass
     - pass
   * - 0.95
     - pass, +8
     - pass
     - pass
   * - 0.94
     - pass, +2
     - pass
     - pass
   * - 0.93
     - fail, -4
     - fail
     - pass
   * - 0.92
     - pass, +1
     - pass
     - pass
   * - 0.91
     - fail, -5
     - fail
     - pass
   * - 0.909
     - fail, -5
     - fail
     - pass

The passes at 0.92 ns after the failures at 0.93 ns are not a threshold. Each
ring access starts at a ring edge, so the fourth reply moves in 10 ns steps
with the phase, and ``+test=core_reset`` can fail at any period below about
0.945 ns. The capture count of ``+test=ring`` alternates at every period whose
ratio to 10 ns is not a whole number (0.95 ns included), so that run passes or
fails by the order in which the trials meet the two counts.

The bench has no seed argument of its own. ``+verilator+seed+N`` reseeds
``$urandom``, which moves the ring clock's start (3.70 ns at the default,
3.18, 3.19 and 3.12 ns at seeds 1 to 3) and also changes the bench's random
stripes. At 0.909 ns all four give the same result: ten passes,
``+test=core_reset`` failing by 4 or 5 edges, and ``+test=ring`` failing
(accepted at the default seed, refused at seeds 1 to 3).

Conclusion
----------

Neither failure is a design fault. ``+test=core_reset`` counts its long reset
in core cycles but fills it with four ring accesses of fixed length in ring
cycles, which fit only when 400 core cycles exceed 367 to 378 ns, that is at
a core period above about 0.92 to 0.945 ns.
``+test=ring`` predicts the capture edge of a push from reads in earlier
trials, which is valid only when the ring and core clocks keep a fixed phase,
as they do at 10:1. At exactly 11:1 the ring run passes and the core reset run
still fails by 7 edges, which separates the two causes.

With the locked bench, the grade's ``bench`` check fails on these two runs at
0.909 ns. To pass there, the bench would need a core reset that covers the
four accesses at the grade's clock (378 ns, or 416 cycles at 0.909 ns, before
any margin), and a push placed from the capture edge measured in the same
trial, or an expected verdict that accepts either edge when that is not
known.

Not checked in this run: gate-level runs and ring phases other than the
four above.

The grade's design description
------------------------------

The grade is 1.1 GHz, so its core period is 10/11 ns and the ring clock
keeps exactly eleven core edges a cycle. Its design description therefore
gives ``core_clk`` 0.9090909 ns with a time precision of 1 fs, and sign-off
runs the bench at that period. The grade's constraints keep the locked
909 ps, which is 0.09 ps tighter. Sign-off's bench check of the grade's
configuration then passed 15 of 16 items, ``+test=ring`` among them, and
failed ``+test=core_reset`` alone:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 134 s
           fail run/test=core_reset: BENCH FAIL core_reset: the ring accesses outlasted the core reset (core edge 15976, ring edge 1452, 14523000000 ps)

The same run fails in the gate-level runs of both netlists of the grade's
first layout (g1), and stands in the pending list of the grade. The ring
run's dependence on a whole ratio of the two clocks stays a limit of the
bench: at a core period that does not divide 10 ns it passes or fails by the
ring phase.
