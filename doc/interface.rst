Honeyguide-SCRB interface
=========================

The scrub engine ``scrb`` takes the member strips of one RAID 6 stripe at a
time from the fetch engine, folds every beat into a P syndrome and a Q
syndrome, and returns one status record for each stripe, followed by a
correction strip where one can be given. This note specifies what is seen at
the ports and registers. It is the reference for the testbench and the
reference model.

Arithmetic
----------

All arithmetic is in GF(2^8) with the polynomial x^8 + x^4 + x^3 + x^2 + 1
(0x11D) and the generator 2. A stripe has N members, 4 <= N <= 16: data
members 0 to N-3, the stored P strip and the stored Q strip. Every strip is
4,096 bytes, sent as 256 beats of 16 bytes. Byte k of beat b (bits 8k+7 to 8k
of ``tdata``) is byte 16b + k of the strip.

For each byte position the block forms

* S_P = P xor d_0 xor d_1 xor ... xor d_(N-3)
* S_Q = Q xor 2^0 d_0 xor 2^1 d_1 xor ... xor 2^(N-3) d_(N-3)

so a clean stripe gives S_P = S_Q = 0 everywhere. Each byte is then put in one
of four classes: both zero, P only (S_P nonzero, S_Q zero), Q only, or both
nonzero. A both-nonzero byte has z = (log S_Q - log S_P) mod 255, with log the
discrete logarithm to base 2.

Verdicts
--------

The verdict is taken over all 4,096 byte positions.

.. list-table::
   :header-rows: 1

   * - code
     - verdict
     - condition
     - correction strip
   * - 0
     - clean
     - every byte both zero
     - none
   * - 1
     - P bad
     - at least one P-only byte, every other byte both zero
     - S_P
   * - 2
     - Q bad
     - at least one Q-only byte, every other byte both zero
     - S_Q
   * - 3
     - data strip z
     - at least one both-nonzero byte, every other byte both zero, the same z
       on every both-nonzero byte, and z < N-2
     - S_P
   * - 4
     - uncorrectable
     - any other mix, or z >= N-2
     - none
   * - 5
     - stale, requeued
     - a write notify hit the stripe (see Write notify)
     - none
   * - 6
     - stale, dropped
     - as 5, but the stripe has already been requeued RETRY_LIMIT times
     - none
   * - 7
     - protocol error
     - a beat of the stripe broke a rule of the fetch interface, or a
       timeout closed part of it
     - none

Codes 5 and 6 take precedence over 7, and 7 over the syndrome verdicts. A
correction strip is applied by xor: for verdict 3 to data strip z, for 1 to the
stored P strip, and for 2 to the stored Q strip.

Ports
-----

All ports but the ring and ``ring_clk`` are synchronous to ``core_clk``.
Inputs are sampled at the rising edge. Every output is driven from a
register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``ring_clk``
     - in
     - 1
     - register ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset of the core domain, active low
   * - ``ring_rst_n``
     - in
     - 1
     - synchronous reset of the ring domain, active low
   * - ``in0_tvalid``, ``in1_tvalid``
     - in
     - 1
     - ingress beat valid
   * - ``in0_tready``, ``in1_tready``
     - out
     - 1
     - ingress ready
   * - ``in0_tdata``, ``in1_tdata``
     - in
     - 128
     - member data
   * - ``in0_tuser``, ``in1_tuser``
     - in
     - 14
     - {tag[1:0], member[3:0], beat[7:0]}
   * - ``fr_valid``
     - out
     - 1
     - fetch request valid
   * - ``fr_ready``
     - in
     - 1
     - fetch request accepted
   * - ``fr_stripe``
     - out
     - 32
     - stripe number
   * - ``fr_members``
     - out
     - 4
     - N-1
   * - ``fr_tag``
     - out
     - 2
     - tag that the fetch engine returns with every beat of the stripe
   * - ``eg_tvalid``
     - out
     - 1
     - egress beat valid
   * - ``eg_tready``
     - in
     - 1
     - egress ready
   * - ``eg_tdata``
     - out
     - 128
     - status record or correction beat
   * - ``eg_tuser``
     - out
     - 1
     - high on the status record
   * - ``eg_tlast``
     - out
     - 1
     - last beat of a stripe's output
   * - ``wn0_valid``, ``wn1_valid``
     - in
     - 1
     - write notify valid
   * - ``wn0_ready``, ``wn1_ready``
     - out
     - 1
     - write notify accepted
   * - ``wn0_stripe``, ``wn1_stripe``
     - in
     - 32
     - stripe that the host is about to write
   * - ``wn0_ack``, ``wn1_ack``
     - out
     - 1
     - answer strobe, exactly 3 cycles after the notify
   * - ``wn0_hit``, ``wn1_hit``
     - out
     - 1
     - answer: the stripe was locked
   * - ``ring_in_valid``
     - in
     - 1
     - ring flit valid, from the previous node
   * - ``ring_in_ready``
     - out
     - 1
     - ring flit accepted
   * - ``ring_in_data``
     - in
     - 32
     - ring flit
   * - ``ring_out_valid``
     - out
     - 1
     - ring flit valid, to the next node
   * - ``ring_out_ready``
     - in
     - 1
     - next node accepts the flit
   * - ``ring_out_data``
     - out
     - 32
     - ring flit
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional operation
   * - ``scan_in``
     - in
     - 40
     - scan chain inputs
   * - ``scan_out``
     - out
     - 40
     - scan chain outputs

Every valid/ready pair follows the AXI4-Stream rules: a transfer takes place
at a rising edge where both are high, and a source that raises valid keeps it
and its data unchanged until the transfer.

Fetch request and ingress
-------------------------

Stripes wait in the descriptor queue (eight places, pushed over the ring) and
the requeue queue (four places). When the lock table entry of the next tag is
free, the block raises ``fr_valid`` with the stripe, N-1 and the tag.
Requeued stripes go ahead of firmware descriptors, each queue in its own order.
A stripe requeued at a commit point at edge c is queued from edge c+1, so no
request raised at edge c+1 or later carries a firmware descriptor ahead of it.
A stripe leaves its queue at the edge at which it is loaded onto ``fr_*``, so
the queue levels in STATUS do not count the request on ``fr_*``.
Tags are handed out in order, 0, 1, 2, 3, 0 and so on, and the lock entry of
the tag is allocated at the transfer. No request is raised while CONTROL.ENABLE
is 0.

The fetch engine returns each member beat on either ingress port with TUSER
{tag, member, beat}. Member codes 0 to 13 are data members, 14 is the stored P
strip and 15 the stored Q strip. It must keep these rules.

* Every beat of a stripe (N members times 256 beat offsets) is sent once, on
  either port, in any order within the rules below.
* Stripes start in request order, and the first beat of a stripe is sent only
  after the last beat of the stripe requested two before it.
* A stripe's first granule opens only once every granule of the stripe before
  it has opened, and a granule opens only once every beat of the granule
  opened two before it has been sent. The block does not check these two
  rules, and an order that breaks them loses rate (see Throughput).
* At most two 64-byte granules (4 beat offsets of every member) are open at
  once. The window holds two open granules and the entries waiting to drain,
  so more can stall both ports until an entry timeout closes a stripe.
* A request for a stripe is accepted only when every host write that was
  notified for that stripe has finished on all members.
* The fetch engine is reset by ``core_rst_n`` with the block, and then starts
  again from tag 0 with no outstanding request.

``inK_tready`` is registered, so a port can take one more beat in the cycle
after it lowers ready. A beat that cannot be placed in the window waits in its
port and stalls it. The window has nine entries, each holding one beat offset
of a stripe from its first beat until it drains, and a beat of a new offset
takes a free entry whenever there is one. So when missing beats hold eight
offsets open, the stripe's other offsets still pass through the ninth entry.

A beat breaks the protocol, and is dropped with ``tready`` kept high, in these
cases. Each sets a flag in the stripe's status record and makes it a protocol
error stripe.

.. list-table::
   :header-rows: 1

   * - case
     - flag
   * - member code outside the stripe (a data member >= N-2)
     - member
   * - the beat offset of this stripe has already been drained, or the stripe's
       fill has ended
     - late
   * - the member has already arrived for this beat offset, including the same
       beat on both ports in one cycle (the beat on port 1 is dropped)
     - duplicate
   * - a beat of a stripe arrives before the stripe requested two before it
       has had a beat
     - order
   * - an entry or the stripe timed out (see Timeouts)
     - timeout

A beat whose tag has no lock entry is dropped and counted in FOREIGN_BEATS,
since it has no stripe to mark. A member beat repeated after its offset has
completed is flagged late or duplicate, depending on whether the offset has
drained yet; either flag gives verdict 7.

Two beats of one beat offset on the two ports in one cycle, from different
members, are both accepted and combine. When the two ports bring the first
beats of two stripes in one cycle, or both need a new window entry while only
one is free, the block places the two beats in either order, and the other
one waits in its port. A beat that arrives for a stripe whose
syndrome buffer is still held by the stripe two before it (filling, localizing
or sending) waits in its port. The last beats of that stripe can still be on
their way through the other port or the window when a legal fetch engine sends
the next stripe's first beat, so this is no error. A fetch engine that breaks
the order rule this way stalls the port until the older stripe times out.

Timeouts
--------

Each window entry counts the cycles since its last beat. After ENTRY_TIMEOUT
cycles it is closed: its partial syndromes are discarded, its beat offset
counts as drained, and the stripe gets the timeout flag. The oldest stripe
whose fill has not ended has a stripe timer, restarted by each of its beats.
A stripe's timer starts at its allocation, or when the previous stripe's fill
ends if that is later.
After STRIPE_TIMEOUT cycles the stripe's open entries are closed, every offset
still missing counts as drained, and the stripe gets the timeout flag. Both
kinds of timer hold their value while a beat waits in a port for a syndrome
buffer that is localizing or sending, and the stripe timer also holds while
the stripe's own buffer is still held by the stripe two before it. A wait for
a buffer that is still filling holds no timer, so that a fetch order that
stalls the older stripe ends in its timeout. A value of 0 turns a timeout off.
The stripe timer runs until the stripe's last entries have drained, so a
nonzero STRIPE_TIMEOUT must be at least 16.
A timer stops at its largest value, so the largest setting still times out. A
stripe with the timeout flag still ends with its record and frees its lock
entry and buffer.

Counted at the port, for beats that the port takes without a wait, an entry
whose previous beat was taken at edge e times out as follows:

* A beat of the entry taken at edge e + ENTRY_TIMEOUT or earlier is in time.
* A beat taken at edge e + ENTRY_TIMEOUT + 1 meets the timeout. It is taken
  without a flag of its own, the entry still closes, and the stripe has the
  timeout flag.
* A beat taken later is dropped with the late flag.

The stripe timer does the same with STRIPE_TIMEOUT, counted from the last beat
of the stripe on either port.

Egress
------

For every stripe the block sends its status record (``eg_tuser`` high), in
request order. Where the verdict gives a correction strip, the record is
followed by 256 correction beats, beat b holding bytes 16b to 16b+15 of S_P or
S_Q. ``eg_tlast`` is high on the record when no strip follows, and else on the
last correction beat.

The cycle in which ``eg_tvalid`` first rises with a record is the record's
commit point. The stripe's stale state is frozen there, its lock entry is
released, and a stale stripe is requeued. The record's content does not change
after the commit point.

Status record:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - stripe number
   * - 35:32
     - N-1
   * - 39:36
     - verdict code
   * - 43:40
     - z for verdict 3, else 0
   * - 47:44
     - retry count: times this stripe has been requeued before this scrub
   * - 49:48
     - tag
   * - 50
     - a correction strip follows
   * - 55:51
     - 0
   * - 56
     - flag member
   * - 57
     - flag late
   * - 58
     - flag duplicate
   * - 59
     - flag order
   * - 60
     - flag timeout
   * - 63:61
     - 0
   * - 76:64
     - number of byte positions with S_P or S_Q nonzero (0 to 4,096)
   * - 127:77
     - 0

The bad-byte count is given for every verdict. For a stale or protocol error
stripe it describes the data as received, without the dropped beats. A stripe
with the timeout flag has offsets that were never written, so its count is
not specified.

Write notify
------------

The host sends a notify for a stripe before its first member write, and
starts the write only after the answer. A notify is accepted at edge t when
``wnK_valid`` and ``wnK_ready`` are both high. The block answers with
``wnK_ack`` high for one cycle, sampled by the host at edge t+3, and
``wnK_hit`` with it. The answer does not wait for anything, so a port takes
a notify every cycle.

The notify hits if a lock entry holds its stripe after edge t, that is with
every allocation and release at edges up to t counted. An entry that is hit is
stale, and the record it commits is stale (verdict 5 or 6).

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - allocation (``fr_valid`` and ``fr_ready``) at edge t
     - hit
   * - allocation at edge t+1 or later
     - miss; the fetch engine's rule keeps the fetch behind the write
   * - commit point at edge t or earlier
     - miss; the committed record is not stale
   * - commit point at edge t+1 or later
     - hit; the record is stale
   * - both ports on one entry, any cycles
     - both hit, the entry is stale
   * - two entries hold the same stripe
     - hit, both are stale

A stale record requeues the stripe with its retry count plus one, unless the
count has reached RETRY_LIMIT, in which case the record has verdict 6 and the
stripe is dropped. The record and the requeue decision use the same
RETRY_LIMIT, so a record with verdict 5 is always requeued and one with
verdict 6 never is. RETRY_LIMIT is at most 15, so the 4-bit retry count never
wraps. The requeue queue has one place for each tag, so a requeue never
waits. NOTIFY_HITS counts every answer with a hit, so it grows by two when
both ports answer a hit in one cycle.

A correction strip describes the stripe at the time it was read. A host write
that is notified after the commit point gets a miss while the correction is
still being sent. Firmware must therefore stop host writes to the stripe, let
the outstanding ones finish, scrub the stripe again and apply only the
correction of that second scrub, before it lets writes resume.

Register ring
-------------

The ring is a chain of nodes, each a block instance, clocked by ``ring_clk``.
Flits move on valid/ready handshakes. A packet is two flits: a header and a
data flit.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 31
     - reply
   * - 30
     - write
   * - 29
     - error (replies)
   * - 28:24
     - 0
   * - 23:16
     - hop count
   * - 15:8
     - 0
   * - 7:0
     - register address

A node forwards a reply unchanged. It forwards a request with a nonzero hop
count after decrementing it, and takes a request whose hop count is zero. For
that it sends a reply: the header with reply set, hop count 0, the same write
bit and address, the error bit, and a data flit, which holds the read value
for a read. Packets leave a node in the order they entered
it. A node holds one packet, so ``ring_in_ready`` is low while it is sending or
serving one.

The error bit is set for an unknown address, a write to a read-only register,
a read of DESC_PUSH, a push that the descriptor queue refuses, and an access to
a core register while the core domain is in reset. Such an access has no
effect, and a read with the error bit returns data 0.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
     - domain
     - reset value
     - content
   * - 0x00
     - ID
     - RO
     - ring
     - 0x53435242
     - block identifier
   * - 0x01
     - CONTROL
     - RW
     - ring
     - 0x1
     - bit 0 ENABLE: fetch requests may be raised
   * - 0x02
     - ENTRY_TIMEOUT
     - RW
     - ring
     - 0x1000
     - bits 15:0, cycles
   * - 0x03
     - STRIPE_TIMEOUT
     - RW
     - ring
     - 0x10000
     - bits 23:0, cycles
   * - 0x04
     - RETRY_LIMIT
     - RW
     - ring
     - 0x3
     - bits 3:0
   * - 0x05
     - DESC_STRIPE
     - RW
     - ring
     - 0x0
     - stripe number of the next push
   * - 0x06
     - DESC_PUSH
     - WO
     - core
     - n/a
     - bits 3:0 N-1 (3 to 15); pushes {DESC_STRIPE, N-1}
   * - 0x07
     - STATUS
     - RO
     - core
     - 0x0
     - 3:0 descriptor queue level, 7:4 lock entry valid (bit 4+t for tag t),
       10:8 requeue level
   * - 0x08
     - RING_STATUS
     - RO
     - ring
     - n/a
     - bit 0 the core domain is in reset
   * - 0x10
     - STRIPES
     - RO
     - core
     - 0
     - records committed
   * - 0x11
     - CLEAN
     - RO
     - core
     - 0
     - verdict 0 records
   * - 0x12
     - P_BAD
     - RO
     - core
     - 0
     - verdict 1 records
   * - 0x13
     - Q_BAD
     - RO
     - core
     - 0
     - verdict 2 records
   * - 0x14
     - DATA_BAD
     - RO
     - core
     - 0
     - verdict 3 records
   * - 0x15
     - UNCORRECTABLE
     - RO
     - core
     - 0
     - verdict 4 records
   * - 0x16
     - STALE
     - RO
     - core
     - 0
     - verdict 5 records
   * - 0x17
     - DROPPED
     - RO
     - core
     - 0
     - verdict 6 records
   * - 0x18
     - PROTOCOL
     - RO
     - core
     - 0
     - verdict 7 records
   * - 0x19
     - NOTIFY_HITS
     - RO
     - core
     - 0
     - notifies answered with a hit, on both ports
   * - 0x1A
     - FOREIGN_BEATS
     - RO
     - core
     - 0
     - beats dropped for a tag with no lock entry

The data flit of a read request is ignored. A write's reply carries its data
flit as received. Bits outside a register's field are ignored on a write and
read as 0.

Counters are 32 bits and wrap. Each counts every event, so FOREIGN_BEATS
grows by two when both ports drop a foreign beat in one cycle. A read of a
counter or of STATUS returns its value at one core edge between the request's
arrival at the node and the reply, so it counts every event before the
request and none after the reply. A write to a counter or to STATUS has the
error bit and changes nothing, and an event in that cycle still counts.

A push is refused when the descriptor queue is full or N-1 is below 3. The
queue level is taken before a stripe leaves the queue at the same core edge,
so a push that the core takes in the cycle that a stripe leaves a full queue
is refused and must be repeated.

The configuration registers live in the ring domain, and the core works from
a copy of each. The core never writes a ring register. A write to one updates
the ring's register and is then passed to the core, which takes it at one
core edge between the request and the reply. From the reply on, every fetch
request, timer and commit uses the new value. A request that was raised
before a write that clears CONTROL.ENABLE stays until it is taken, but no
request is raised after the write's reply. The ring sends every configuration
register to the core again after either domain leaves reset, before it serves
the next access, and the core uses reset values until then. A write to a
configuration register during a core reset has no error, since it reaches the
core with the resend.

Resets
------

Both resets are synchronous and active low. Each is registered once in its
domain. The port handshake outputs (``inK_tready``, ``wnK_ready``,
``fr_valid``, ``ring_in_ready``, ``eg_tvalid``, ``ring_out_valid``) fall at
the first edge that samples the reset low, one edge before the logic behind
them is reset, so no transfer is taken after that edge. The first four can rise
at the first edge that samples the reset high, when that logic is already
running. So the first transfer after a reset is taken at the second rising
edge after the reset pin goes high.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - the other domain
   * - ``core_rst_n`` alone
     - 64 ``core_clk`` cycles
     - window, accumulator, syndrome buffers, localizer, egress, lock table,
       both queues, counters, the core's configuration copy
     - ring accesses to core registers end with the error bit; the ring
       resends the configuration after the reset
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles
     - the ring node and the packet it holds, configuration registers to their
       reset values
     - the core keeps working, with its configuration until the resend after
       the reset gives it the reset values
   * - both
     - both lengths
     - everything
     - n/a

A ring reset clears a packet that is half way across a link of the node,
so the neighbour would take the rest of it as a new packet. The ring is
therefore reset as a whole, with every node together, or at a node only while
no packet is on its links. The ring reset's minimum length assumes a core
clock period of at most 7.5 ns, so that the core sees a cancelled request
fall within it.

The core reset's length lets the ring see it and finish or end any transfer
between the domains before the core runs again. During a core reset
``eg_tvalid`` and every ``wnK_ack`` are low, except that a notify accepted
before the reset is still answered exactly 3 cycles after it, from the table as
it stood. This includes a notify, and a fetch request transfer, at the first
edge that samples ``core_rst_n`` low, because the lock table is cleared only at
the next edge. Stripes in flight at a core reset are lost without a record.
Firmware reads STATUS and STRIPES after a core reset and pushes the lost
stripes again.

Throughput
----------

A stripe of N members fills its syndrome buffer in about 128N cycles at two
beats a cycle. The buffer is then held for 512 cycles of localizing and for
the record, plus 256 cycles where a correction strip is sent. With two buffers
the sustained time per stripe is the larger of 128N and half of the fill,
localizing and sending time, plus at most 20 cycles a stripe at the stripe
boundaries. The table holds for fetch orders in which each port carries its
own granule:

.. list-table::
   :header-rows: 1

   * - N
     - cycles per stripe, no correction
     - cycles per stripe, with correction
   * - 4
     - 513
     - 641
   * - 5
     - 640
     - 705
   * - 6
     - 768
     - 769
   * - 7 to 16
     - 128N
     - 128N

The fetch rules also let both ports draw on both open granules. A port can
then carry the first beat of stripe k+2 as soon as the last beat of stripe k is
sent and the last granule of stripe k+1 has opened. That beat waits in its
port for stripe k's buffer pair, which is localizing or sending, and the beats
of stripe k+1 behind it on that port wait too. The fetch rules leave at most
the last granule of stripe k+1 (4N beats) outstanding, so stripe k+1's fill
ends at most 4N cycles after the pair is free. The pair is free 512 cycles
after stripe k's fill ends, or 768 with a correction strip, so a stripe takes
the larger of the first table's figure and 512 + 4N cycles (768 + 4N with a
correction strip). In such orders a stripe takes up to these cycles, plus at
most 20 cycles a stripe at the stripe boundaries, at N = 4 to 6:

.. list-table::
   :header-rows: 1

   * - N
     - cycles per stripe, no correction
     - cycles per stripe, with correction
   * - 4
     - 528
     - 784
   * - 5
     - 640
     - 788
   * - 6
     - 768
     - 792

From N = 7 the first table holds in these orders too.

The 16-member sustained figure must be at most 2,100 cycles a stripe, and it
is in every fetch order that keeps the fetch rules.

Collisions
----------

Where two requests can meet on one address or resource, the outcome is given
above, or the order is stated as free. This table collects the cases and the
testbench run (``+test=NAME``) and step that shows each of them.

Two outcomes would take the top-level testbench billions or millions of
cycles, so they are shown on their own unit instead. The counter wrap is a
formal proof on the core register unit, and the largest stripe timeout is a
unit bench of the window. Each has a make target that must see it fail on an
RTL copy with the outcome changed.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - meeting
     - outcome
     - shown by
   * - both ingress ports, one beat offset, different members, one cycle
     - both beats are taken and combine in one entry, new or open
     - protocol, two members of one offset at once
   * - both ingress ports, the same (tag, member, offset), one cycle
     - port 1's beat is dropped with the duplicate flag
     - protocol, one beat on both ports
   * - a member sent again after its offset has completed
     - dropped as duplicate before the drain and as late after it, order
       free, verdict 7 either way
     - protocol, duplicate member and late beats
   * - first beats of two stripes on the two ports in one cycle
     - both are taken, in either order, and both stripes end as if apart
     - protocol, first beats of two stripes in one cycle
   * - both ports need a new entry while one is free
     - one beat waits in its port, order free
     - orders, with two granules opened in pairs and in turn, which fill the
       window (which port waits is not checked)
   * - a new offset while missing beats hold eight entries open
     - the beat takes the ninth entry, and the other offsets pass through it
       in turn, with no beat dropped
     - protocol, eight entries held open
   * - a beat and its entry's timeout
     - in time up to ENTRY_TIMEOUT cycles after the entry's previous beat, at
       one cycle more taken without a flag with the stripe's timeout flag,
       later late
     - protocol, a beat in the cycle its entry or stripe times out (gaps of
       37 to 45 cycles at ENTRY_TIMEOUT 40)
   * - a beat and its stripe's timeout
     - as for the entry, with STRIPE_TIMEOUT and the stripe's last beat
     - protocol, as above at STRIPE_TIMEOUT 40
   * - a beat for a buffer pair still held by the stripe two before
     - waits in its port, and the timers hold while the pair is localizing or
       sending
     - protocol, timers held behind a waiting beat, and egress held past both
       timeouts
   * - foreign beats on both ports in one cycle
     - both dropped, FOREIGN_BEATS grows by two
     - protocol, foreign beats on both ports
   * - an entry freed by its drain and taken by a new offset
     - the new offset starts from zero, and a product can land on an entry in
       the cycle that it is cleared
     - every run (each record and correction beat is checked), workload and
       orders at full rate
   * - both notify ports on one lock entry, one cycle
     - both hit, the entry is stale, NOTIFY_HITS grows by two
     - stale, both ports on one entry, and the counter check at the end of
       the run
   * - one notify, two entries with the same stripe
     - hit, both entries are stale
     - stale, two entries hold one stripe
   * - a notify at edge t, allocation at edge t or t+1
     - hit at t, miss at t+1
     - stale, notifies around the allocation edge
   * - a notify at edge t, commit point (release of the entry) at t-1, t or
       t+1
     - miss at t-1 and t, hit at t+1 with a stale record
     - stale, notifies around the commit edge
   * - a notify at the first edge of a core reset
     - answered at t+3 from the table as it stood
     - core_reset, reset of minimum length in traffic
   * - a requeue at commit edge c and a firmware descriptor
     - no request raised at c+1 or later carries a descriptor ahead of the
       requeue
     - every run, in the bench's fetch request monitor, to the edge
   * - a push in the cycle that a stripe leaves a full descriptor queue
     - the push is refused
     - ring, push as a stripe leaves a full queue (STATUS reads find the
       edge at which the core takes a ring access, a push placed at that
       edge is refused and one placed an edge earlier is accepted). The
       step assumes that the core takes a push at the edge at which it
       would take a read, which the ports cannot show.
   * - a counter read while the counter counts
     - its value at one core edge between the request and the reply
     - notify, counter reads in traffic
   * - a ring write to a counter while it counts
     - error bit, no change, the event still counts
     - notify, refused writes in traffic and the counter check at the end
   * - a write that clears CONTROL.ENABLE and a fetch request being raised
     - no request is raised after the write's reply
     - backpressure, CONTROL.ENABLE cleared in traffic
   * - a RETRY_LIMIT write and a stale commit
     - the record and the requeue decision use one value
     - stale, RETRY_LIMIT written in a commit cycle (the commit is moved
       across the write by bisection down to one edge), and every run
       matches each record's verdict with the requeue
   * - a configuration write and the resend after a reset
     - the resend goes first, then the write, so the core ends with the
       written value
     - core_reset, programmed retry limit after a reset (the resend), and a
       write during a long core reset read back from the ring's register
       (its use by the core is not checked)
   * - a ring access to a core register during a core reset
     - error bit and no effect, except a configuration write, which is resent
     - core_reset, ring accesses during a long core reset
   * - retry count at RETRY_LIMIT 15
     - dropped with retry count 15, the count never wraps
     - stale, retry count at its largest value
   * - a 32-bit counter at its largest value
     - wraps to 0
     - formal proof ``make counter-proof`` (SBY, smtbmc with Z3, by
       induction from any state): each of the eleven counters at 0xFFFFFFFF
       holds 0 after one event, or 1 after two in one cycle, and a cover
       reaches the wrap on every counter. The proof reads the counter
       register, not a ring read of it. ``make test-counter-proof`` sees it
       fail on counters that stop at their largest value.
   * - the entry timer at its largest setting
     - the timer stops at its largest value and still times out
     - protocol, entry timeout at its largest setting (beats 65,535 and
       65,536 cycles after their entries' previous beats)
   * - the stripe timer at its largest setting
     - the timer stops at its largest value and still times out
     - window timer unit bench (``tb/unit/window_timer_tb.sv``, in ``make
       unit-benches``): at STRIPE_TIMEOUT 16,777,215 the stripe's open
       entries close with the timeout flag, the same number of edges past the
       setting, counted from its last beat at the window, as at
       STRIPE_TIMEOUT 300. It is not checked at the ingress ports, and a
       timer that wraps instead of stopping passes it, because the stripe
       expires in the cycle in which the timer reaches the setting. ``make
       test-window-timer`` sees it fail on a stripe timer that never times
       out at its largest setting.
