Honeyguide-SCRB ordering models
===============================

The lock table, the stripe queue and the two write-notify ports together
decide which records are stale, which stripes are fetched again and what the
host is told. We checked this protocol with two Murphi models before writing
``scrb_lock`` and ``scrb_queue``. Both run under rumur with ``make model``,
which is not part of CI. Each model is built at the smallest size at which
requests collide: four tags, two stripe numbers, two notify ports and, in the
message model, a retry limit of 1.

Message model
-------------

``lock_messages`` has one rule for each message or step, fired in any order:

* a fetch request raised, from the requeue queue, from a requeue on its way,
  or from a firmware descriptor;
* the request accepted by the fetch engine, which allocates the entry;
* the first beat of a stripe, which claims its buffer pair, and its fill end;
* the commit point, with the stale bit frozen and the entry released, then the
  end of egress, which frees the pair;
* a requeue arriving at the queue;
* a notify accepted and compared, then its stale bit written and answered,
  then the host write finished.

The fetch engine keeps the rules of the interface specification (section
Fetch request and ingress). It starts stripes in request order, starts one
only after the stripe requested two before it has ended its fill, and accepts
no request for a stripe from the edge at which a notify for it is accepted
until that write has finished. A message that its receiver's state does not
expect stops the run with an error: an allocation of a held entry, a commit of
a free entry, a fill end for a pair that the stripe does not own, a first beat
while the pair fills another stripe, or a requeue into a full queue.

It checks:

* ownership, as above, and that the valid entries are exactly the requested
  and uncommitted ones;
* data, in that a host write never overlaps an entry that no notify has hit,
  and a record is stale exactly when a notify has hit its entry;
* order, in that tags are allocated in order, records commit in request order
  and no firmware descriptor is requested ahead of a committed requeue;
* deadlock, with rumur's stuck check and the liveness property that from every
  state the block can drain to idle.

It leaves out the descriptor queue (a descriptor with either stripe number is
always at hand), the window and the beats between the first and the last, the
localizer (merged into the commit, which takes full pairs in tag order), core
reset, timeouts and protocol errors. It allows one requeue on its way at a
time, because the queue takes ``requeue_valid`` in the cycle after the commit
and commits are at least a cycle apart. Fill end is one step for the fetch
engine's last beat and the window's drain of it, so a first beat never meets a
pair that is still filling. The design plan lets such a beat wait.

Notify pipeline model
---------------------

``notify_pipeline`` fires one rule per rising edge. The rule picks the inputs
of the cycle before it: the core reset pin, a notify or none on each port, an
allocation of the next tag and a commit of the oldest entry. Allocation and
commit happen only while the logic runs, in any cycle. The state is the lock
table (valid, stale, stripe), both pipelines (``wnK_ready``, the sample stage
at t, the compare stage at t+1, the answer registers at t+2) and the
registered reset. The only bypass is ``entry_stale_view``, which adds the
compare stage to the stale bit at the commit. The stages after the first have
no reset.

A reference beside it applies the rule of the interface specification
(section Write notify): a notify at edge t hits when an entry holds its stripe
after every allocation, release and reset at edges up to t. It checks that:

* the host samples ``wnK_ack`` exactly at t+3 for every accepted notify, and
  at no other edge, across core resets of any length;
* ``wnK_hit`` equals the reference answer;
* every record's stale bit equals the reference at its commit edge;
* no notify is accepted while the table is in reset, and a free entry is never
  stale.

It leaves out the retry count and requeue, entry fields other than the stripe,
and power-up. The model starts with empty pipelines, whereas the flops after
the sample stage power up unknown and are flushed by the fourth edge of the
first reset.

Results
-------

Both models were run with three threads, and their verifiers were compiled
with ``-O2 -mcx16``.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``lock_messages``
     - 1,714,064
     - 8,756,532
     - 52 to 58 s
     - no error, liveness holds
   * - ``notify_pipeline``
     - 194,760
     - 9,760,320
     - 38 to 42 s
     - no error

The first message model also had a two-place descriptor queue, a separate
localizer step and a separate answer step. It explored 96 million states in
13 minutes and had not finished its liveness check. Merging the answer into
the stale write and cutting the descriptor queue to one place gave 7.1 million
states, merging the localizer into the commit 5.1 million (167 s), and leaving
the descriptor queue out the figure above. The whole ``make model`` run,
including the mutants below, takes about two minutes.

``make model`` also builds four mutants. Each turns one mechanism off and must
fail with its own error, which shows that the checks can fail.

.. list-table::
   :header-rows: 1

   * - mutant
     - error
     - states to the error
   * - message model, no requeue candidate on its way
     - firmware descriptor raised ahead of a committed requeue
     - 146
   * - message model, no stale view at the commit
     - record stale bit disagrees with the notifies
     - 93
   * - pipeline model, no stale view at the commit
     - record stale bit disagrees with the meeting rule
     - 191
   * - pipeline model, reset on the stages after the first
     - answer strobe not exactly 3 cycles after the notify
     - 58

Counterexamples
---------------

Stale view at the commit. Without the compare stage in ``entry_stale_view``, a
notify that hits an entry at edge t and a commit of that entry at edge t+1
give a hit to the host and a clean record, which the plan's bypass prevents.

Requeue order. If the queue only takes requeues from its own places, a stale
commit at edge c raises ``requeue_valid`` in the cycle before c+1, and a
request loaded at c+1 takes a waiting firmware descriptor first. The stripe
that the host is writing then waits behind a stripe pushed after it.

Requeue places. The same queue overflows its four places. The shortest trace
has four requests for one stripe A (tags 0 to 3) and a firmware descriptor B
waiting. One notify hits all four entries. Tag 0 commits stale and B takes the
freed tag 0 in the next cycle. With no further request raised, tags 1, 2 and 3
commit stale, B is hit and commits stale too, and the fifth requeue finds the
queue full. With the requeue on its way as a candidate, every requeue is
matched by a free entry, so four places are enough.

Late-stage reset. With a reset on the compare and answer stages, a notify
accepted at the first edge that samples ``core_rst_n`` low is never answered.

Decisions
---------

* A requeue on its way is a request candidate after the requeue queue's head
  and ahead of the descriptors. The interface specification now says that a
  stripe requeued at edge c is queued from edge c+1.
* A stripe leaves its queue when it is loaded onto ``fr_*``, so the STATUS
  levels do not count the request on ``fr_*``.
* The table is cleared at the second edge that samples the reset pin low. A
  notify, and a fetch request transfer, at the first such edge still count, and
  that notify is answered from the table as it stood.
* At one edge an entry takes reset, then allocation, then release, then the
  stale bit. A compare hit on an entry released at the same edge is dropped,
  because the record already took it through ``entry_stale_view``.
* The requeue decision uses the same stale view, retry count and limit as the
  egress verdict in the commit cycle. A stale stripe requeues when its retry
  count is below RETRY_LIMIT, and is dropped otherwise.

Cases for the top-level bench
-----------------------------

Edges are rising ``core_clk`` edges. The commit edge c of a stripe is the edge
at which ``eg_tvalid`` rises with its record. The bench can find c in a first
run and repeat the run with the notify placed relative to it, since the block
is deterministic.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - expected
   * - notify against the commit
     - One stripe A, fully fetched. A single notify for A on ``wn1`` at edge
       t = c-1 in one run and t = c in another.
     - For t = c-1, ``wn1_ack`` and ``wn1_hit`` high at t+3, record verdict
       5, then a fetch request for A with retry 1. For t = c, ``wn1_hit`` low
       at t+3, the record has the syndrome verdict and no request follows.
   * - requeue ahead of a waiting descriptor
     - Tags 0 to 3 requested and accepted, tag 0 with stripe A. A descriptor B
       is pushed and waits (STATUS descriptor level 1). A notify for A is
       accepted before c.
     - At edge c+1 ``fr_valid`` rises with ``fr_stripe`` A, ``fr_tag`` 0 and
       the record's retry count plus one. B is requested only after A's
       request is taken and a further entry is free.
   * - four stale commits with requests held off
     - Four requests for A on tags 0 to 3, descriptor B waiting, one notify
       for A before the first commit, CONTROL.ENABLE written 0 before that
       commit. After all four records, ENABLE is written 1.
     - Four records with verdict 5. STATUS shows requeue level 4 and
       descriptor level 1. After ENABLE is set, four requests for A with
       retry 1 on tags 0, 1, 2, 3. B follows with retry 0 once an entry is
       free again.
   * - notify at the reset edge
     - Tag 0 holds A. Notifies for A on ``wn0`` and for a stripe that no entry
       holds on ``wn1``, both at the first edge r that samples ``core_rst_n``
       low. Notifies offered at every edge after r until the reset ends.
     - ``wn0_ack`` and ``wn0_hit`` high at r+3, ``wn1_ack`` high and
       ``wn1_hit`` low at r+3. ``wnK_ready`` low from r on, no other
       ``wnK_ack`` during the reset, ``wnK_ready`` high after the first edge
       that samples the pin high, and the first notify taken at the next edge.
