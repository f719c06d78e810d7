Honeyguide-SCRB design plan
===========================

Honeyguide-SCRB is the RAID 6 parity-verify scrub engine of the RAID-on-chip
controller, one flat ASAP7 macro ``scrb`` closed at 1.0 GHz at the SS corner
(0.63 V, 100 C). The port-level behaviour is in the interface specification.
This plan gives the units, their timing, the floorplan and the clocking.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - contents
   * - top
     - ``scrb``
     - both
     - wiring, reset registers
   * - ingress (x2)
     - ``scrb_ingress``
     - core
     - 2-entry skid buffer with registered ``tready``, TUSER decode
   * - GF lanes (x2)
     - ``scrb_gf_lanes``
     - core
     - 16 GF(2^8) multipliers by 2^i, P/Q select, product register
   * - window
     - ``scrb_window``
     - core
     - entry tags and member maps, protocol checks, completion, drain order,
       drained-offset maps, buffer claims, timeouts
   * - accumulator
     - ``scrb_accum``
     - core
     - WINDOW_DEPTH entries of 256 bits with their own clock gates, drain
       register
   * - syndrome buffers
     - ``scrb_syndrome``, ``scrb_sram``
     - core
     - buffer pair states, four ``fakeram_256x128`` behind wrappers
   * - localizer
     - ``scrb_localizer``
     - core
     - 16 GF log tables, z per byte, verdict reduction
   * - egress
     - ``scrb_egress``
     - core
     - status record, commit point, correction strip, output buffer
   * - lock table
     - ``scrb_lock``
     - core
     - four entries, two notify pipelines, stale bits, requeue decision
   * - stripe queue
     - ``scrb_queue``
     - core
     - descriptor queue (8), requeue queue (4), fetch request
   * - core registers
     - ``scrb_regs``
     - core
     - core side of the ring crossing, configuration copy, counters
   * - register ring
     - ``scrb_ring``
     - ring
     - ring node, configuration registers, ring side of the crossing
   * - wrappers
     - ``scrb_sync``, ``scrb_clock_gate``
     - both
     - two-stage synchronizer, ICG with test enable

Resets
------

The top registers each reset pin once in its own domain (``core_rst_q``,
``ring_rst_q``). The handshake flops that a port's partner sees
(``inK_tready``, ``wnK_ready``, ``fr_valid``, ``ring_in_ready``) take the pin
as their reset, so they close at the first edge that samples the pin low. All
other logic takes the registered copy and is reset one edge later. The notify
pipelines have no reset after their first stage, whose input is gated by
``wnK_ready``, so a notify that was accepted before a reset still gets its
answer, and the pipeline is empty three cycles into any reset.

Unit timing
-----------

The units talk over the signals of their port lists. Their timing is fixed
here, so that each unit can be built and tested on its own.

Beat path. The window looks at both ingress heads every cycle. For a head that
it takes, it raises ``headK_pop`` and, unless the beat is dropped,
``issueK_valid`` with the one-hot entry, in the same cycle. The lane group
registers the beat at that edge (e0), registers the product and the entry
select at the next edge (e1), and the accumulator adds the product into the
entry at e2. Every entry computes

    next = ((drain clear or reset) ? 0 : entry) xor (hit0 ? product0 : 0) xor (hit1 ? product1 : 0)

so both ports can update one entry in one cycle, and a product can land on an
entry in the cycle that it is cleared. The accumulate loop (entry register,
clear, AND-XOR, entry register) is the path group ``accum_loop``.

Drain path. The window's drain register loads a slot at edge D, and the
window frees the entry at that same edge. The accumulator registers the slot at
D+1, reads the entry into its output register and clears it at D+2. Since a
completed entry is drained at D >= e0 + 1 of its last beat, its last product
(landing at e0 + 2 <= D + 1) is in the value read at D+2, and a beat that
takes the freed entry (issued at D+1 or later) lands at D+3 or later. A slot
with no entry and ``drain_last`` set is a marker that ends a stripe's fill
without a write. A closed entry is drained with ``drain_write`` low, which
clears it without a buffer write.

Buffer pairs. Pair p serves the stripes whose tag has bit 0 equal to p. Its
states are FREE, FILLING, FULL and BUSY (localizing and sending). The window
raises ``claim_valid`` in the cycle that it takes the first beat of a stripe
whose pair is FREE, and the pair is FILLING from that edge. The syndrome unit
writes each drained word at its beat offset (S_P into ``u_bufP_p``, S_Q into
``u_bufP_q``) and moves the pair to FULL with the slot that has ``in_last``.
The localizer takes FULL pairs in tag order (``loc_take``, FULL to BUSY),
reads a word of each macro every second cycle (data three edges after the
request) and offers its result with ``res_valid`` until ``res_ready``. The
egress loads the record into its output register at the commit edge
(``commit_valid``, ``commit_tag``, ``commit_verdict``), reads the correction
strip through its own read port (data three edges after the request), and
raises ``done`` once the stripe's last beat is accepted, which moves the pair
to FREE.

Window rules. For the head beat of tag t, pair p = t[0]:

* the lock entry of t is not valid: drop, ``foreign_beat``;
* the pair's owner is t and it is FILLING: normal beat;
* the pair's owner is t and it is not FILLING: drop, flag late;
* the owner is the other tag of the pair and the pair is FREE: claim, normal
  beat;
* the owner is the other tag and the pair is FILLING: drop, flag order;
* the owner is the other tag and the pair is FULL or BUSY: wait.

A normal beat whose member is outside the stripe is dropped with flag member,
one whose offset is set in the drained map is dropped with flag late, and one
whose member has arrived is dropped with flag duplicate. Otherwise it hits the
entry with its (tag, offset), or takes a free entry, or waits when none is
free. When both heads need a new entry with the same (tag, offset), they share
one. Port 1's beat is a duplicate when port 0 carries the same (tag, member,
offset) in the same cycle. An entry is complete when its member map equals the
stripe's member set, and complete or closed entries drain in order, one a
cycle. Flags are kept per tag and cleared when the tag is allocated.

Lock table. An entry is allocated at the edge of the fetch request transfer
(``alloc_valid``) and released at the commit edge. A notify sampled at edge t
is compared with the table as it stands after edge t, in the cycle between t
and t+1. The match sets the stale bit at t+1, and the answer registers load at
t+2, so the host samples them at t+3. ``entry_stale_view`` is the stale bit
or a match in the compare stage, so a record that commits at t+1 is stale.
At the commit edge a stale entry with retry count below RETRY_LIMIT raises
``requeue_valid`` in the next cycle, with the count plus one.

Stripe queue. ``fr_valid`` is a register. A request is raised when the lock
entry of the next tag is free, a queue holds a stripe and ENABLE is set. The
transfer is ``alloc_valid`` with ``alloc_*`` equal to ``fr_*``.

Register crossing. The ring side holds ``x_req``, ``x_op``, ``x_addr`` and
``x_wdata`` in ring-clock registers, the core side answers with ``x_ack``,
``x_rdata`` and ``x_err`` in core-clock registers, as a four-phase handshake.
Each side sees the other's request or acknowledge through a ``scrb_sync``, and
the data that it then reads has been held since before. The ring side sees the
core's reset through a ``scrb_sync`` on ``core_rst_q``.

Memories
--------

``scrb_sram`` registers the request (edge 1), the macro samples it at edge 2,
and the wrapper's output register takes ``rd_out`` at edge 3 in the cycle after
a read, and holds it otherwise. ``ce_in`` is forced low while ``scan_en`` is
high. The kit's behavioural model of ``fakeram_256x128`` ORs a write into the
old word, so simulation uses the project's own model with overwrite semantics
and the macro's pins.
