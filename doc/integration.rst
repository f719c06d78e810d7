Integration notes
=================

The controller carries two instances of ``scrb``, one for each drive group. The
instances have separate ingress, fetch request, egress and write-notify ports,
and they share the register ring. Ports, registers and their timing are
specified in the interface specification, and the pin sides and the outline are
in the design plan, section Floorplan.

Instances
---------

The two instances are chained on the register ring. The ring leaves the
controller, passes the first instance, then the second, and returns to the
controller. An instance is addressed by its position alone, so there are no
strap pins.

.. list-table::
   :header-rows: 1

   * - instance
     - ring position
     - hop count of its requests
   * - drive group 0
     - first after the controller
     - 0
   * - drive group 1
     - second
     - 1

Each node decrements a nonzero hop count and forwards the request, and it
forwards replies unchanged. Since a node keeps packets in order, the
controller receives the replies in the order of its requests. The ID register
(0x53435242) at each hop count confirms the chain after power-up.

A host write is notified to the instance of its drive group. Notifying both
instances is also safe, since a miss has no effect, but where stripe numbers
of the two groups overlap it can requeue a stripe of the other group for
nothing.

Fetch engine
------------

The fetch engine must keep the rules of the interface specification, section
Fetch request and ingress:

* Every beat of a requested stripe (N members times 256 beat offsets) is sent
  exactly once, on either ingress port, with the tag of its request in TUSER.
* Stripes start in request order, and the first beat of a stripe is sent only
  after the last beat of the stripe requested two before it.
* At most two 64-byte granules are open at once. With more, the window can
  run out of entries, and a stripe can then end with a timeout instead of its
  verdict.
* A request for a stripe is accepted only when every host write notified for
  that stripe has finished on all members. The fetch engine therefore needs
  a view of the host's outstanding writes by stripe.
* The fetch engine is reset by ``core_rst_n`` together with the block, and
  then starts again from tag 0 with no request outstanding.

A beat that breaks a rule is dropped, with ``tready`` kept high, and its
stripe ends with a protocol-error record. A beat whose tag has no lock entry
is counted in FOREIGN_BEATS instead. Egress backpressure slows the block
but does not make a good stripe time out.

Host write path
---------------

* The host sends a notify on ``wn0`` or ``wn1`` before the first member write
  of a stripe.
* It waits for the answer (``wnK_ack`` with ``wnK_hit``, three cycles after
  the notify) before it starts the write.

A port takes a notify every cycle outside reset. A hit needs no action from
the host, because the block requeues the stripe by itself.

Firmware
--------

Programming. After both resets, firmware reads ID at each hop count and
writes ENTRY_TIMEOUT, STRIPE_TIMEOUT and RETRY_LIMIT where the reset values do
not suit the system, before the first push. CONTROL.ENABLE is 1 from reset,
so fetch requests start with the first push, and firmware clears it to hold
the queue.

Pushing descriptors. For each stripe, firmware writes DESC_STRIPE and then
DESC_PUSH with N-1. A reply with the error bit means that the push was
refused (queue full or N-1 below 3) and must be repeated later. STATUS gives
the queue levels.

Results. Each stripe returns one status record on egress, in request order,
followed by its correction strip where the verdict gives one. A stripe that
is hit again after RETRY_LIMIT requeues ends with verdict 6 and is dropped,
and firmware pushes it again later. The counters are 32 bits and wrap, so
firmware works with the difference between two reads.

Corrections. A correction describes the stripe as it was read, and a host
write after the commit point is not seen by it. Before applying one, firmware
must:

#. Stop host writes to the stripe and let the outstanding ones finish.
#. Scrub the stripe again.
#. Apply only the correction of that second scrub, by XOR into the strip that
   its verdict names.
#. Let host writes resume.

After a core reset. Stripes in flight are lost without a record. RING_STATUS
bit 0 shows the core reset, and accesses to core registers return the error
bit until it ends. The ring resends the configuration by itself. Firmware
then reads STATUS and STRIPES, which start again from zero, and pushes the
stripes that have no record again.

After a ring reset. The configuration registers return to their reset values,
and the core takes these with the resend, so firmware programs them again
before it relies on them. The core keeps working meanwhile.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - supplied as
   * - ``core_clk``
     - 1.0 GHz in functional mode, 100 MHz in scan shift
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - synchronous to ``core_clk``, active low, at least 64 ``core_clk``
       cycles
   * - ``ring_rst_n``
     - synchronous to ``ring_clk``, active low, at least 4 ``ring_clk``
       cycles

Both resets are synchronous, so each clock must run while its reset is low.
The resets can be applied alone or together, and at power-up both are
applied. ``core_rst_n`` must also reset the fetch engine. The block's clock
insertion delay is at most 350 ps, to match the fetch engine and the
controller fabric.

Scan
----

All flops of the block are on 40 scan chains (``scan_in[39:0]`` to
``scan_out[39:0]``, on the south edge), each of at most 320 flops. ``scan_en``
high selects shift, with both clocks at 100 MHz, and ``scan_en`` must be low
in functional operation. The ``ring_clk`` flops have separate chains. The
clock gates open while ``scan_en`` is high, and the SRAMs are disabled then.
The SRAMs are not tested by scan. The chain lengths are known once the chains
are stitched in the layout.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - use
   * - GDS
     - layout for chip assembly
   * - LEF
     - abstract with pins and obstructions for placement and routing
   * - Liberty
     - timing model of the block
   * - netlist
     - Verilog netlist of the final layout
   * - SPEF
     - extracted parasitics
   * - SDC
     - constraints for the ``func`` and ``shift`` modes

All of them are built by make from the final database. The SRAMs have only a
typical timing view, so timing in the Liberty view that rests on them is an
estimate.
