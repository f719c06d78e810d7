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

The mutant inverts the OR at ``j = 6``, ``k = 5``, so only ``z_zeros[6]``
can change. We show that no result can change:

* Group step. A group's ``s3_split`` can differ only when the group has a
  byte whose P and Q syndromes are both nonzero and whose z has bit 6 set,
  so the group's ``s3_z`` is at least 64.
* Stripe step. If that group is the stripe's first with both syndromes
  nonzero, ``z_ref`` is at least 64 and fails ``z_fits``, since a stripe has
  at most 15 data members, so the verdict is 4 with either split. If
  ``z_ref`` was set by an earlier group, ``s3_z`` differs from it and both
  splits are set. ``z_split`` feeds only the data-strip verdict, and
  ``res_z`` leaves only with verdict 3, so ``res_verdict``, ``res_z`` and
  ``res_bad_bytes`` never differ.

``make mutant-proofs`` checks both steps with Yosys's SAT solver on models
of the two stages in ``tests/mutants``: the group step as a combinational
proof, the stripe step by induction. Each proof is also run without its
assumption and must fail there. CI runs the target. The models restate
stages 3 and 4 of the localizer by hand, so the proof rests on their match
with ``rtl/scrb_localizer.sv``.

``signoff run signoff/scrb.toml --only gatesim,bench -j 8`` on r15's layout
at commit 8d3a09c passed both: the bench 16 of 16 and the gate-level runs
24 of 24 on the synthesized and final netlists. The full sign-off
(``signoff run signoff/scrb.toml -j 6``) on the same layout at commit
86b083c then gave ``SIGNOFF PASS`` with 31 checks passed, mutants at 29 of
30, and the z_zeros mutant as the only survivor.
