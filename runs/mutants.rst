Surviving mutants
=================

Sign-off's ``mutants`` check on the layout of record (r15 and its release
run, commit e72e33a) caught 28 of 30 mutants of its draw, and 20 of 20
control mutants. Two survived the top-level bench:

.. list-table::
   :header-rows: 1

   * - mutant
     - why the bench missed it
     - outcome
   * - ``u_window.free[7]`` held at 0 in ``|free`` (``free_any``)
     - no run left entry 7 as the only free window entry while a new offset
       wanted one
     - caught by a new step of ``+test=protocol`` (commit 164b835)
   * - one term of the localizer's group compare inverted
       (``z_zeros[6]``, byte 5)
     - the term can only change results that are already decided
     - equivalent at the results, proved below

New protocol step
-----------------

The step "eight entries held open" sends a four-member stripe with member 1
of offsets 0 to 7 left out, so those eight entries stay open until the
stripe times out. Offsets 0 and 1 start in one cycle on the two ports,
which leaves entry 7 as the only free one, and every other offset of the
stripe then passes through it. The stripe must end with
one record, verdict 7 and the timeout flag alone. On the mutant the first
new offset waits with entry 7 free, the stripe times out first, and the
waiting beats are dropped as late, so the record carries the late flag too.
The step runs once on each buffer pair, which keeps the later protocol steps
on the buffer pairs that they used before.

``signoff run signoff/scrb.toml --only bench,coverage,mutants -j 4`` on
commit 164b835 then gave:

.. list-table::
   :header-rows: 1

   * - figure
     - before (release run, e72e33a)
     - after (164b835)
   * - mutants caught
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
   * - control mutants caught
     - 20 of 20
     - 20 of 20
   * - lines, branches
     - 98.0%, 97.1%
     - 98.0%, 97.1%
   * - bench runs
     - 16 of 16
     - 16 of 16

The interface specification now states that the window has nine entries and
that a beat of a new offset takes any free one, and its collision table has
the case.

The group-compare mutant
------------------------

The mutant inverts the OR at ``j = 6``, ``k = 5`` of the ``z_zeros`` loop in
``rtl/scrb_localizer.sv`` (line 198 in the mutants list), so only
``z_zeros[6]`` can change. The argument that no result changes has two steps:

* Group step. Bit 6 of the group's split is ``z_ones[6]`` and ``z_zeros[6]``,
  so ``s3_split`` can differ only when a byte with both syndromes nonzero has
  bit 6 of its z set. That bit is bit 6 of ``s3_z``.
* Stripe step. If that group is the stripe's first with both syndromes
  nonzero, its z becomes ``z_ref``, which is then at least 64 and fails
  ``z_fits``, so the verdict is 4 with either split. ``data_members`` comes
  from the 4-bit N-1 field, so it is at most 15 whatever ``tag_members``
  holds. If ``z_ref`` was set by an earlier group, either it has bit 6 and
  the same holds, or it differs from ``s3_z`` and both copies set
  ``z_split``. ``z_split`` feeds only the
  data-strip verdict, and ``res_z`` is nonzero only with verdict 3.

Proof on the RTL
~~~~~~~~~~~~~~~~

``make mutant-proofs`` proves this on the RTL as written. The script makes
the mutant at run time from ``rtl/scrb_localizer.sv`` with
``tests/mutants/mutate.py``, which inverts the OR at the given bit and byte
and renames the module. Each of its two substitutions must match the source
exactly once, so a change to the localizer stops the proof rather than
proving an old copy. The miter (``tests/mutants/localizer_miter.sv``) holds
the RTL and the mutant with every input and the reset shared, and asserts in
every cycle that all outputs are equal: ``res_valid``, ``res_verdict``,
``res_z`` and ``res_bad_bytes``, and also ``loc_take``, ``rd_valid``,
``rd_addr`` and the tag and pair outputs.

What the proof assumes:

* Both copies start in one arbitrary state. Each of the localizer's 40
  registers is assumed equal in the two copies in the first cycle, as in a
  simulation of the mutant from the same start. ``p_seen``, ``bad_bytes``,
  ``z_ref`` and the data stages have no reset, so without this the copies
  can differ at once.
* Nothing else. Every input, the reset included, is free in every cycle. The
  argument uses no rule of the interface specification (section Arithmetic
  limits a stripe to 14 data members), because the 4-bit width of the N-1
  field already keeps ``data_members`` at 15 or less.

The proof runs on SymbiYosys with the ``smtbmc z3`` engine, by k-induction
of depth 1. The two steps above are written as asserts in
``tests/mutants/localizer_proof.sv`` and proved with the results: every flop
but ``s3_split`` and ``z_split`` is equal, ``s3_split`` is equal unless bit 6
of ``s3_z`` is set, and ``z_split`` is equal unless ``both_seen`` is set and
bit 6 of ``z_ref`` is set. A cover task must reach a cycle in which the two
``z_split`` differ, which shows that the mutant copy really carries the
change. A time-out (300 s), a tool error or an undecided result fails the
target.

Bad inputs
~~~~~~~~~~

Two variants must fail with a counterexample on a result. They run on the
miter without the lemmas, so that the counterexample runs on until a result
differs instead of stopping at a lemma.

* ``without_split_start``. ``tests/mutants/without_split_start.patch``
  drops the start assumption on ``z_split``. The counterexample starts with a
  stripe ending (``finish`` high, ``both_seen`` high, ``z_ref`` 1) and the
  two ``z_split`` apart, and one cycle later the RTL gives verdict 3 with
  ``res_z`` 1 and the mutant verdict 4.
* ``other_mutant``. The same substitution at bit 0, byte 5. A group with
  ``s3_z`` 9 gives the mutant a split that the RTL does not have, and in
  step 3 the RTL gives verdict 3 with ``res_z`` 9 and the mutant verdict 4.

The script also feeds ``mutate.py`` a source that holds the term twice and
requires it to refuse.

``make mutant-proofs`` at commit 9781f69 printed:

.. code-block:: text

   PASS equivalent: the z_zeros mutant gives the same outputs as rtl/scrb_localizer.sv in every cycle (3 s)
   PASS reach: the two z_split registers can differ (7 s)
   PASS without_split_start: fails with a counterexample as it must (3 s)
     step 1: assert (res_verdict[0] == res_verdict[1]);
     step 1: assert (res_z[0] == res_z[1]);
   PASS other_mutant: fails with a counterexample as it must (19 s)
     step 3: assert (res_verdict[0] == res_verdict[1]);
     step 3: assert (res_z[0] == res_z[1]);
   PASS mutate.py refuses a source that holds the term twice

The whole target takes about 33 s and runs in ``make ci``.

Earlier proof on hand models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before this, ``make mutant-proofs`` proved the two steps with Yosys's SAT
solver on hand-written models of stages 3 and 4 (``group_split.sv`` and
``stripe_verdict.sv``), which rested on their match with the RTL. The RTL
proof covers both steps on the localizer itself, so the models were removed.

Sign-off runs
~~~~~~~~~~~~~

``signoff run signoff/scrb.toml --only gatesim,bench -j 8`` on r15's layout
at commit 8d3a09c passed both: the bench 16 of 16 and the gate-level runs
24 of 24 on the synthesized and final netlists. The full sign-off
(``signoff run signoff/scrb.toml -j 6``) on the same layout at commit
86b083c then gave ``SIGNOFF PASS`` with 31 checks passed, mutants at 29 of
30, and the z_zeros mutant as the only survivor.
