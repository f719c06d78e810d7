Honeyguide-SCRB design plan
===========================

Honeyguide-SCRB is the RAID 6 parity-verify scrub engine of the RAID-on-chip
controller. It is one flat ASAP7 macro, ``scrb``, built for 1.0 GHz at the SS
corner (0.63 V, 100 C), with about 50,000 cells and four 256x128 SRAMs
(``fakeram_256x128``). The block folds the member strips of a stripe into its
P and Q syndromes as the beats arrive, two 128-bit beats a cycle. It keeps the
syndromes of two stripes in the SRAMs and sends a verdict for each stripe,
with a correction strip where one can be given. What is seen at the ports and
registers is specified in the interface specification. The controller carries
two instances, one for each drive group.

Data flow
---------

In normal operation a stripe moves through the block from the west edge to the
east edge.

* Firmware pushes a descriptor (stripe number and N-1) over the register ring.
  It crosses into the core domain and waits in the stripe queue.
* When the lock entry of the next tag is free, the queue raises a fetch
  request with that tag, and the lock entry is allocated at the transfer. The
  fetch engine returns the member beats of the stripe on either ingress port,
  with the tag, the member code and the beat offset in TUSER.
* Each ingress port holds the beat in its skid buffer. The window looks up the
  head beat's (tag, beat offset) in its entries, takes a free entry for a new
  offset, and issues the beat to its lane group.
* The lane group forms a 256-bit product. A data beat goes unchanged into its
  P half and scaled by 2^i into its Q half, while the stored P strip goes only
  into the P half and the stored Q strip only into the Q half. The accumulator
  XORs both ports' products into their entries in place.
* An entry that has all members of the stripe drains into the stripe's
  syndrome buffer pair, one S_P word and one S_Q word at its beat offset, and
  is free again.
* Once all 256 offsets have drained, the pair is FULL. The localizer reads it,
  8 bytes a cycle for 512 cycles, and forms the verdict.
* Egress sends the status record and, where the verdict gives one, the
  256-beat correction strip. The first cycle in which the record is valid is
  the commit point, which releases the lock entry.

Host write notifies run alongside. Each is compared with the lock table and
answered three cycles after it is taken. A hit marks the stripe stale, and its
record then requeues it.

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

Unit timing
-----------

The units talk over the signals of their port lists. Their timing is fixed
here so that each unit can be built and tested on its own.

Beat path. The window looks at both ingress heads every cycle. For a head that
it takes, it raises ``headK_pop`` and, unless the beat is dropped,
``issueK_valid`` with the one-hot entry, in the same cycle. The lane group
registers the beat at that edge (e0), registers the product and the entry
select at the next edge (e1), and the accumulator adds the product into the
entry at e2. Every entry computes::

    next = ((drain clear or reset) ? 0 : entry) xor (hit0 ? product0 : 0) xor (hit1 ? product1 : 0)

Both ports can therefore update one entry in one cycle, and a product can land
on an entry in the cycle that it is cleared. The accumulate loop (entry
register, clear, AND-XOR, entry register) is the path group ``accum_loop``.

Drain path. The window's drain register loads a slot at edge D, and the window
frees the entry at that same edge. The accumulator registers the slot at D+1,
reads the entry into its output register and clears it at D+2. A completed
entry is drained at D >= e0 + 1 of its last beat, so its last product (landing
at e0 + 2 <= D + 1) is in the value read at D+2. A beat that takes the freed
entry is issued at D+1 or later and lands at D+3 or later. A slot with no entry
and ``drain_last`` set is a marker that ends a stripe's fill without a write. A
closed entry is drained with ``drain_write`` low, which clears it without a
buffer write.

Buffer pairs. Pair p serves the stripes whose tag has bit 0 equal to p. Its
states are FREE, FILLING, FULL and BUSY (localizing and sending). The window
raises ``claim_valid`` in the cycle that it takes the first beat of a stripe
whose pair is FREE, and the pair is FILLING from that edge. The syndrome unit
writes each drained word at its beat offset (S_P into ``u_bufP_p``, S_Q into
``u_bufP_q``) and moves the pair to FULL with the slot that has ``in_last``.
The localizer takes FULL pairs in tag order (``loc_take``, FULL to BUSY). It
reads a word of each macro every second cycle, with the data three edges after
the request, and offers its result with ``res_valid`` until ``res_ready``. The
egress loads the record into its output register at the commit edge
(``commit_valid``, ``commit_tag``, ``commit_verdict``). It reads the correction
strip through its own read port, with the data three edges after the request,
and raises ``done`` once the stripe's last beat is accepted, which moves the
pair to FREE.

Window rules. For the head beat of tag t, with pair p = t[0]:

* If the lock entry of t is not valid, the beat is dropped as a
  ``foreign_beat``.
* If the pair's owner is t and the pair is FILLING, it is a normal beat.
* If the pair's owner is t and the pair is not FILLING, the beat is dropped
  with flag late when the fill of t has ended, and with flag order when it has
  not begun (the stripe two before t has had no beat yet).
* If the owner is the other tag of the pair and the pair is FREE, the beat
  claims the pair and is a normal beat.
* If the owner is the other tag and the pair is FILLING, FULL or BUSY, the
  beat waits. Only a wait for a FULL or BUSY pair holds the timers.

Pair p resets FREE with owner tag p+2, so the first beats of tags 0 and 1
claim their pairs. Only one pair is claimed in a cycle, so port 1 waits a
cycle when both ports bring the first beat of a different stripe. A stripe
whose stripe timer expires before its first beat claims its pair without a
pop and ends its fill with a marker slot, so that it still gives a record.
The per-tag flags and ``foreign_beat`` are registered one edge after the
drop, and ``drain_last`` is always carried by a marker slot.

A normal beat whose member is outside the stripe is dropped with flag member.
One whose offset is set in the drained map is dropped with flag late, and one
whose member has arrived is dropped with flag duplicate. Otherwise the beat
hits the entry with its (tag, offset), or takes a free entry, or waits when
none is free. When both heads need a new entry with the same (tag, offset),
they share one. Port 1's beat is a duplicate when port 0 carries the same
(tag, member, offset) in the same cycle. An entry is complete when its member
map equals the stripe's member set, and complete or closed entries drain in
order, one a cycle. Flags are kept per tag and cleared when the tag is
allocated.

Lock table. An entry is allocated at the edge of the fetch request transfer
(``alloc_valid``) and released at the commit edge. A notify sampled at edge t
is compared with the table as it stands after edge t, in the cycle between t
and t+1. The match sets the stale bit at t+1, and the answer registers load at
t+2, so the host samples them at t+3. ``entry_stale_view`` is the stale bit or
a match in the compare stage, so a record that commits at t+1 is stale. At the
commit edge, a stale entry with a retry count below RETRY_LIMIT raises
``requeue_valid`` in the next cycle, with the count plus one. At one edge an
entry takes reset first, then allocation, release and the stale bit, so a
match on an entry that is released at that edge is dropped. The fields of a
free entry follow ``alloc_*`` of its tag and mean nothing until it is valid.
``notify_hit`` is the compare stage's hit, high in the cycle whose edge loads
the answer registers.

Stripe queue. ``fr_valid`` is a register. A request is raised when the lock
entry of the next tag is free, a queue holds a stripe and ENABLE is set. The
transfer is ``alloc_valid``, with ``alloc_*`` equal to ``fr_*``. A requeue that
arrives with ``requeue_valid`` is a candidate in that same cycle, after the
head of the requeue queue and ahead of the descriptor queue. Without this a
descriptor can be requested ahead of a stripe that committed stale one edge
before, and the requeue queue then needs a fifth place (see the ordering
models, section Counterexamples). A stripe leaves its queue when it is loaded
into the ``fr_*`` registers, and a new request can load at the edge of a
transfer when the next tag's entry is already free.

Register crossing. The ring side holds ``x_req``, ``x_op``, ``x_addr`` and
``x_wdata`` in ring-clock registers. The core side answers with ``x_ack``,
``x_rdata`` and ``x_err`` in core-clock registers, as a four-phase handshake.
Each side sees the other's request or acknowledge through a ``scrb_sync``, and
the data that it then reads has been held since before. The ring side sees the
core's reset through a ``scrb_sync`` on ``core_rst_q``.

Memories
--------

``scrb_sram`` registers the request at edge 1, and the macro samples it at
edge 2. The wrapper's output register takes ``rd_out`` at edge 3 in the cycle
after a read, and holds it otherwise. ``ce_in`` is forced low while
``scan_en`` is high. The kit's behavioural model of ``fakeram_256x128`` ORs a
write into the old word, so simulation uses the project's own model with
overwrite semantics and the macro's pins.

Rate and window depth
---------------------

Rate
~~~~

Each ingress port takes one 16-byte beat a cycle, so the block takes two beats
a cycle. A stripe of N members is N x 256 beats and fills its buffer pair in
128N cycles, which is 2,048 cycles for N = 16. The target of 2,100 cycles for
a 16-member stripe leaves 52 cycles of stalls per stripe. A 16-member stripe
has 64 granules, 32 on each port when each port carries separate granules, so
the window may cost about 1.6 cycles at a granule boundary and no more.

A buffer pair is held from the first beat of its stripe until the last egress
beat is accepted:

* fill, 128N cycles
* localizer, 512 cycles (4,096 bytes at 8 bytes a cycle)
* status record, 1 cycle
* correction strip, 0 or 256 cycles

The hold time is therefore H = 128N + 513 without a strip and 128N + 769 with
one. Stripe k+2 uses the pair of stripe k and cannot start before that pair is
free, and stripe k+1 cannot fill faster than the ports allow, so the time per
stripe is the larger of 128N and H/2. Without a strip, 128N is the larger for
N of 5 and more, and N = 4 takes 513 cycles. With a strip, H/2 = 64N + 384.5
decides up to N = 6, which gives 641 cycles at N = 4, 705 at N = 5 and 769 at
N = 6. From N = 7 the fill decides. The throughput table of the interface
specification follows from this, with a few cycles added at stripe boundaries
in practice.

Window depth
~~~~~~~~~~~~

An entry holds one beat offset of one stripe, and a 64-byte granule spans four
beat offsets. Each open granule therefore keeps four entries busy until the
last of its members arrives, and the two open granules that the fetch
interface allows need 8 entries.

Below 8 entries a beat of the second open granule can find no free entry. It
then stalls its port, and the beats that would complete the first granule can
be queued behind it, on that port and on the other. In the best case one port
idles until the other completes a granule, which halves the rate. With both
ports blocked this way the window deadlocks until the entry timeout ends the
stripe as a protocol error.

Above 8, the extra entries cover granules that complete together. When both
ports finish a granule within a few cycles, 8 entries complete at once and
drain one a cycle. In the same four cycles the next two granules need 8 new
entries (member-major order takes a new offset every cycle on each port). With
12 entries, the 4 spare entries and the 4 that drain in those cycles supply
all 8, so more than 12 entries buy nothing. At 8 entries this case can cost up
to about four cycles at a boundary, against the 1.6 cycles allowed, unless the
ports drift apart. WINDOW_DEPTH therefore lies between 8 and 12, and the bench
decides within that range.

The depth is chosen by this rule:

* First, the rate must hold on the worst fetch orders in which each port
  carries its own granule (bench runs workload and orders, member-major
  within a granule). Orders that keep the fetch rules and in which both
  ports draw on both open granules are slower at N = 4 to 6, as the
  interface specification's Throughput section gives, and stay within the
  16-member rate.
* Among the depths that hold the rate, we take the one nearest the planned
  50,000 cells.

The first synthesis ran at 8. Each further entry adds 256 flops, 512
two-input XORs, the clear and hit gating, a 256-bit leg of the drain mux and
the window's compare and timer, about 2,400 cells in the flow's synthesis
(53,155 cells at 8, 55,465 at 9 and 62,738 at 12). At 8 the bench's order with
two granules opened in turn, member-major on both ports, takes 2,112 cycles a
stripe. At 9 the worst order takes 2,066, so WINDOW_DEPTH is 9. The window
depth record in runs/ gives the figures and the runs that made them.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - core clock
     - ``core_clk``
     - 1.0 ns
     - 10 ns
   * - ring clock
     - ``ring_clk``
     - 10 ns
     - 10 ns

The two clocks are asynchronous in both modes. The ``func`` mode holds
``scan_en`` at 0. The ``shift`` mode leaves it free, so that its paths to the
scan muxes and clock gates are timed with the shift and capture paths, each
against the clock of the register that it reaches. In shift mode both clocks
run at 100 MHz. The ``ring_clk`` flops sit on separate chains, so
no chain crosses between the clocks.

Resets
------

The top registers each reset pin once in its own domain (``core_rst_q``,
``ring_rst_q``). The handshake flops that a port's partner sees
(``inK_tready``, ``wnK_ready``, ``fr_valid``, ``ring_in_ready``, ``eg_tvalid``,
``ring_out_valid``) take the pin as their reset, so they close at the first
edge that samples the pin low. The two valid flops also take the registered
copy, so they stay low until the logic behind them runs. All
other logic takes the registered copy and is reset one edge later. The notify
pipelines have no reset after their first stage, whose input is gated by
``wnK_ready``. A notify that was accepted before a reset therefore still gets
its answer, and the pipeline is empty three cycles into any reset.

Minimum lengths
~~~~~~~~~~~~~~~

The interface specification asks for at least 64 ``core_clk`` cycles of
``core_rst_n`` and 4 ``ring_clk`` cycles of ``ring_rst_n``. Each length must
cover the longest sequence that the reset starts.

For the core reset this is the register crossing. A request that the ring has
outstanding must be dropped, and the core must see it low before it runs
again, because it would otherwise serve the old request after the reset. From
the first edge that samples the pin low:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - ``core_rst_q`` falls
     - 1 core cycle, 1 ns
   * - the ring sees it through its two-stage synchronizer
     - up to 3 ring cycles, 30 ns
   * - the ring drops the request and ends the access with the error bit
     - 1 ring cycle, 10 ns
   * - the core's synchronizer passes the low request
     - 3 core cycles, 3 ns
   * - total
     - about 45 ns

This is well under 64 ns, and the margin of about two ring cycles covers the
phase of ``ring_clk``, which can take any value. The notify pipelines empty in
three cycles, and the other core units are cleared at the first edge of the
registered reset, so the crossing sets the length.

The ring reset drops the request at the first edge of the ring's registered
reset, at most two ring edges (20 ns) after the pin falls. The core sees the
low request within three core cycles and lowers ``x_ack``, so the crossing is
idle about 23 ns into the reset. Four ring cycles (40 ns) make sure that the
acknowledge of the old access is low before the ring issues its first request
after the reset, so that request cannot be taken as already answered.

Clock domain crossings
----------------------

Only the register crossing and the core reset view pass between the clocks:

* ``x_req`` (ring to core) and ``x_ack`` (core to ring) each go through a
  ``scrb_sync`` and form a four-phase handshake.
* ``x_op``, ``x_addr`` and ``x_wdata`` are held by the ring from before
  ``x_req`` rises until the acknowledge is seen. ``x_rdata`` and ``x_err`` are
  written at the core edge where ``x_ack`` rises and have no reset, so they
  hold until the core captures the next request, through a core reset too:
  the ring node may take them up to two ring cycles after a core reset has
  cleared ``x_ack``. None of them is synchronized.
* ``core_rst_q`` reaches the ring through a ``scrb_sync`` as ``core_running``.
  The core needs no view of the ring reset, because a ring reset shows up on
  the core side as a request that drops.

Configuration writes, descriptor pushes and reads of core registers all use the
one handshake. An access takes some 6 to 8 ring cycles, mostly the two passes
through the ring side's synchronizer. Each held data path is given a maximum
delay bound rather than a false path, and the bound must be shorter than the
time a strobe takes through its synchronizer, so the data has settled before
the strobe that qualifies it is seen.

Timing budget
-------------

The period is 1,000 ps with 30 ps of setup uncertainty and 5% OCV. For a path
from an input pin to the first flop we subtract the input delay and the
uncertainty, then 5% of the 350 ps clock insertion at the capture flop (about
18 ps), and divide what is left by 1.05 for the late derate on the cells and
wires inside. Outputs are counted the same way from the launch flop. The
BUFx4 driver that the constraints put on each input takes a few more
picoseconds.

.. list-table::
   :header-rows: 1

   * - interface
     - input delay
     - left inside
     - output delay
     - left inside
   * - ingress, fetch request
     - 400 ps
     - about 520 ps
     - 400 ps
     - about 520 ps
   * - egress
     - 450 ps
     - about 470 ps
     - 450 ps
     - about 480 ps
   * - write notify
     - 550 ps
     - about 380 ps
     - 500 ps
     - about 430 ps
   * - register ring
     - 4 ns
     - about 5.6 ns
     - 4 ns
     - about 5.6 ns

The window lookup (the beat's tag and offset against all entries, then the
one-hot select) and the compare of a 32-bit notify against four entries each
need most of a cycle, so neither can follow its input delay in the same cycle.
Both the ingress and the notify inputs are therefore registered in the first
flop after the input buffer. Outputs leave flops, which leaves only the clock
to output and the output buffer in the output budgets.

The accumulate loop has about 900 ps, which is the period less the uncertainty,
divided by 1.05, and less the clock derate on the branches where launch and
capture part. The loop itself is short (entry flop, clear, AND-XOR, entry
flop). The risk lies in the product buses, whose 256 bits each reach all
entries and spread across the accumulator. The loop is reported as a separate
path group, ``accum_loop``, so that it stays visible.

The SRAMs have only a typical view, which we time with a 10% derate. The clock
to output of 218 ps becomes 240 ps, and setup and hold of 50 ps become 55 ps.
The read path from the macro to the wrapper's output register then has about
700 ps, which is ample. Each of the 138 inputs of each macro needs 55 ps of
hold plus 8 ps of hold uncertainty, which a flop's clock to output alone does
not cover, so hold buffers are planned in the wrapper channels. All figures
that rest on the SRAM view are estimates.

Floorplan
---------

Area and outline
~~~~~~~~~~~~~~~~

Counting the registers that the unit timing fixes gives about 8,000 flops.

.. list-table::
   :header-rows: 1

   * - group
     - flops
   * - accumulator entries (8 x 256)
     - 2,048
   * - lane groups (beat, member, entry select, product, hit)
     - 808
   * - ingress skid buffers (2 x 2 x 142)
     - 568
   * - SRAM wrappers (4 x (138 request + 128 read word))
     - 1,064
   * - drained-offset maps (2 filling stripes)
     - 512
   * - drain register and accumulator output
     - about 300
   * - window entries, timers and flags
     - about 400
   * - localizer
     - about 500
   * - egress
     - about 250
   * - lock table and notify pipelines
     - about 250
   * - stripe queue and fetch request
     - about 500
   * - core registers and counters
     - about 450
   * - ring node and configuration registers
     - about 250

Control state that is not listed and the pipeline stages that the localizer and
egress need at 1 ns bring our estimate to 9,000 to 10,000 scan flops, within
the planned 50,000 cells.

At 0.36 um2 for an ``SDFHx1`` scan flop, 9,500 flops take about 3,500 um2. The
other 40,500 cells are mostly two-input XORs (0.13 um2), NANDs and inverters
(0.04 to 0.06 um2), and at a little under 0.09 um2 each they add another 3,500
um2. The four SRAMs take 4 x 16.72 x 84 = 5,618 um2. At 52% utilization the
12,600 um2 of cells and macros need a core of about 24,300 um2, and with the
2:1 outline (long west to east) this is about 220 x 110 um. The cells then use
about 38% of the area left outside the macros, which leaves room for buffers,
hold fixes and the wide buses. We derive the outline again from the synthesized
area at RTL freeze.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 4bc9626 (WINDOW_DEPTH 9), the last commit that
changed ``rtl/``: it mends the reset boundaries of release 1.1, whose RTL was
frozen at c1c9487. Later RTL changes need a reason from a report, a review or
a failing test. The outline below was derived at c1c9487, and the block
keeps it: the mended netlist is 13,521 um2 after the scan swap, 16.5 um2
more, and starts at 52.1% in the same core, since 52% would need a die
larger than the specification allows. Synthesis at c1c9487 gives 55,465
cells and 12,770 um2,
of which the four SRAMs are 5,618 um2 and the standard cells 7,152 um2 (8,485
flops). The scan swap raises this to 13,503 um2, since an ``SDFHx1`` is
larger than the ``DFFHQN`` it replaces. At 52% utilization the core is
25,965 um2, and with the 2:1 outline, long west to east, it is 227.9 x
113.9 um. The die, with the margins of 4.32 um west and east and 2.16 um north
and south, is 236.5 x 118.3 um. The core is 7% larger than the first estimate,
because the standard cells come to 7,885 um2 after the swap against the
7,000 um2 estimated, with fewer flops (8,485) and more logic than counted.

Placement
~~~~~~~~~

::

                         north: ring_*, core_clk, ring_clk, resets
            +--------------------------------------------------------------------------+
     in0_*  | ingress 0 | lanes 0 |             |   localizer, lock, queue    |        |  eg_*
            |           |         |             +----+----+----+----+----+----+ egress |
     fr_*   |-----------+---------| accumulator | P0 | ch | Q0 | P1 | ch | Q1 |        |
            |           |         |  and drain  |    |    |    |    |    |    |        |
     in1_*  | ingress 1 | lanes 1 |             |    |    |    |    |    |    |        |  wn0_*, wn1_*
            +--------------------------------------------------------------------------+
                         south: scan_* (west half)

* Ingress and the lanes sit by their west pins, port 0 in the north half and
  port 1 in the south half. The accumulator sits between the outputs of the two
  lane groups, so both 256-bit product buses are short, with the drain register
  on its east side.
* The four SRAMs form one row flush with the south edge in the east half,
  ordered P0, Q0, P1, Q1 from west to east. The macros are 16.72 x 84 um with
  all signal pins on one long edge on M4, and they obstruct M1 to M4, so they
  stand upright (R0 or MY only).
* Each pair is mirrored around a channel that holds the wrappers and their
  hold buffers. P0 and P1 are placed MY, with their pins facing east, and Q0
  and Q1 are placed R0, with their pins facing west. The two wrappers of a
  channel hold about 530 flops (about 190 um2). With their hold buffers at a
  moderate density they fill a strip about 8 um wide over the 84 um height, so
  we start with a 10 um channel, which also leaves room for the 2 x 267
  signal pins to escape on M4.
* The row is 4 x 16.72 + 2 x 10 = 87 um wide and 84 um tall. It leaves a band
  of about 26 um above it for the localizer, the lock table and the queue, and
  a column at its east end for egress next to its pins.
* The core registers and the ring node sit by the north edge.

Pin sides follow the interfaces:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - west
     - ``in0_*`` (north half), ``fr_*`` (middle), ``in1_*`` (south half)
     - 328
   * - east
     - ``eg_*``, ``wn0_*``, ``wn1_*``
     - 204
   * - north
     - ``ring_*``, ``core_clk`` (middle), ``ring_clk``, ``core_rst_n``,
       ``ring_rst_n``
     - 72
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out`` (west half)
     - 81

West and east pins are on M4 and north and south pins on M5. At a 48 nm track
pitch the 110 um west edge has about 2,290 tracks, so the 328 west pins fit at
a spacing of several tracks next to the units that use them. The scan pins
stay in the west half of the south edge, because the SRAM row covers the east
half.

The first cut is judged at global placement (drain and read data wire
lengths, channel congestion, the spread of the accumulator) and moved where
the data disagrees. The positions are computed in a Python floorplan script
that finds the macros and pins by query.

Clock tree
----------

``core_clk`` enters at the middle of the north edge. The farthest sink, at a
south corner, is then 110 um across and 110 um down. The tree drives about
9,500 flop clock pins and four SRAM clock pins, behind clock gates (one for
each accumulator entry). With about 20 sinks for each buffer, 10,000 sinks need
four levels below the root. With a clock gate level and a root buffer, a path
has five to six stages, and at about 50 ps a stage at SS this comes to about
300 ps, under the limit of 350 ps at each flop and SRAM clock pin. This cap
balances the block with the fetch engine and the controller fabric. The stage
delay is an estimate, and the clock tree run will measure it.

* Each SRAM clock pin is 25 fF, as much as about 54 scan flop clock pins
  (0.46 fF each). The SRAM clock pins are taken off the flop leaves and each
  gets a separate leaf buffer. It is placed so that the SRAM clock arrives
  slightly before the clock of the wrapper flops. This eases hold at the SRAM
  inputs, and the read path gains the same amount.
* Clock wires are estimated on M5 and the layers above, and the root nets get
  double width and double spacing.
* The clock gates take ``scan_en`` as their test enable, so gated flops
  shift.

``ring_clk`` drives only the ring node, the configuration registers and the
ring side of the crossing. It enters next to the ring pins on the north edge
and gets a small separate tree.

As built
~~~~~~~~

The layout of record is run r13. Its floorplan is the first cut above: the
SRAMs stand from x = 119.3 to 205.3 um on the south edge, P0 and P1 turned
MY, with channels of 9.56 um between P0 and Q0 and between P1 and Q1, and the
core is 227.9 x 113.9 um. The clock structure differs from the plan in these
points:

* The tree is the builder's, of LVT ``BUFx16f`` and ``BUFx12``, with leaf
  clusters of 25 registers within 50 um and clusters of up to ten clock gates
  within 100 um, and the wires estimated on M5. There are 50 clock gates, one
  for each accumulator entry and one for each wide register group of the
  other units.
* After the tree, the clock hook moves leaf buffers to their registers,
  trims the builder's balancing buffers while a register arrives after
  315 ps, hangs each SRAM clock pin on a leaf of its own one level above its
  request registers' leaf, regroups each scan chain by clock leaf, and gives
  the root nets double spacing. Double width is not used, because the kit's
  width table leaves no legal width between one and five times the minimum.
* The builder places some branch points on the SRAM row, which
  legalization moves into the channels, so some tree nets reach across the
  row. They cross it on M6, which global routing keeps at full capacity
  (``runs/clock_tree_r11.rst``).
* r13 measures, with sign-off's parasitics and the 5% late derate, a mean
  arrival of 260.9 ps and a latest register at 304.5 ps at SS, against the
  limit of 350 ps, and the SRAM clock pins at 233.6 to 240.4 ps.

Power grid
----------

The grid has M1 rails along the rows and M8 and M9 straps that carry the
block's supply pins. The SRAM supply pins are M4 stripes across each macro,
so M5 straps over the macros connect them to the upper straps. Further straps
on M5 and M6 are added where the IR analysis asks for them.

The static IR drop is at most 2.5% per rail, which is about 16 mV on VDD and
16 mV on VSS at 0.63 V. Each SRAM is counted at 4 mW, which is 6.3 mA from a
16.72 x 84 um footprint. The logic's power comes from the activity of the
sustained workload run.

Cell flavours
-------------

* LVT for the flops, the clock tree and the general logic.
* SLVT only where a path needs it, at most 28% of cells (about 14,000 of
  50,000).
* RVT where slack allows, to recover leakage.

Scan
----

Every flop is a scan flop, including the accumulator entries and the
synchronizers. The chains are stitched by location after global placement,
so each chain is short. As built, the 39 core chains hold 211 or 212 flops
and the ring chain 236. After the tree, the registers of each chain are
regrouped by clock leaf, so that neighbours share a leaf, and the shift
paths within one leaf are repaired to a hold margin of 5 ps instead of
20 ps. This took the hold buffers from 9,413 in r2 to 5,051 in r13
(``runs/clock_tree_r11.rst``, ``runs/route_r13.rst``). A chain holds at most
320 flops, and the 40 chains (``scan_in[39:0]``, ``scan_out[39:0]``) hold up
to 12,800 flops, against our estimate of 9,000 to 10,000. The ``ring_clk``
flops (about 250) take a separate chain, and the core flops share the
rest. The clock gates take ``scan_en`` as test enable, and the SRAM wrappers
hold ``ce_in`` low while ``scan_en`` is high. The SRAMs are not tested by
scan.

Status
------

The figures of the syntheses, placements and routed runs are in runs/, each
with the run and commit that made it. The cell, flop and area figures in this
plan that are not quoted from there are the estimates made before the first
synthesis.
