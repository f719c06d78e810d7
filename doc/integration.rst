Integration notes
=================

The controller carries two instances of ``scrb``, one for each drive group.
Each instance has its own ingress, fetch request, egress and write-notify
ports, and the two share the register ring. Ports, registers and their cycle
rules are in the interface specification, and the outline, pin sides and
clocking are derived in the design plan.

Figures in these notes come from run r31, the layout of record of the
1.0 GHz grade, unless they name another run. Run r31 carries the RTL of
commit 4bc9626, which mends the reset of ``eg_tvalid``, ``ring_out_valid``
and the ring reply (section Clocks and resets). It was built with the flow
of commit b915f01 by ``make signoff``, starting from the placement of run
r29. It keeps the die, core, pins and supply straps of release 1.1, and its
abstract equals release 1.1's but for the header line. The mended netlist is
16.5 um2 larger than release 1.1's and starts at 52.1% utilization in that
outline.

Run r31 is the layout of record of release 1.1.1 (commit d087eb7), which
mends three reset boundaries of release 1.1 (layout of record r24). Release
1.1 has the RTL, outline, pins and port budgets of release 1.0.1 (layout of
record r13), with a new clock tree, scan chain order, hold repair and ECO,
and release 1.1.1 keeps its outline, pins and supply straps. A 1.1 GHz grade
of release 1.1's RTL has a layout (run g3) and is not released (section The
1.1 GHz grade). Everything before that section describes the 1.0 GHz grade.

Instances and the register ring
-------------------------------

The ring leaves the controller, passes the first instance, then the second,
and returns to the controller. An instance is addressed by its position on the
ring, so there are no strap pins, and the two instances are identical.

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

* A node takes a request whose hop count is 0. It decrements a nonzero hop
  count and forwards the request.
* A reply has bit 31 of its header set, and every node forwards it unchanged.
  The replies of the first instance therefore pass the second one on their way
  back to the controller.
* A request with a hop count of 2 or more passes both instances and returns to
  the controller with its hop count 2 lower.
* Each node keeps packets in order, so replies come back in the order of the
  requests. The ID register (0x53435242) at hop counts 0 and 1 confirms the
  chain after power-up.

A ring reset clears a packet that is half way across a link, and the next node
would take the rest of it as a new packet. ``ring_rst_n`` of both instances
is therefore driven from one source, so that the whole ring is reset together
with the controller's ring interface. From the first ``ring_clk`` edge that
samples ``ring_rst_n`` low until the reset ends, a node holds
``ring_in_ready`` and ``ring_out_valid`` low, and the ring holds.

A host write is notified to the instance of its drive group. Notifying both
instances is also safe, since a miss has no effect, but where the stripe
numbers of the two groups overlap it can requeue a stripe of the other group
for nothing.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - supplied as
   * - ``core_clk``
     - 1.0 GHz in functional mode, 100 MHz in scan shift
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``core_clk`` in both modes
   * - ``core_rst_n``
     - synchronous to ``core_clk``, active low, held for at least 64
       ``core_clk`` cycles
   * - ``ring_rst_n``
     - synchronous to ``ring_clk``, active low, held for at least 4
       ``ring_clk`` cycles

Both resets are synchronous, so each clock must run while its reset is low.
The ring reset's length assumes a ``core_clk`` period of at most 7.5 ns. The
resets can be applied alone or together, and at power-up both are applied.
``core_rst_n`` must also reset the fetch engine's request state.

The handshake outputs ``inK_tready``, ``wnK_ready``, ``fr_valid``,
``ring_in_ready``, ``eg_tvalid`` and ``ring_out_valid`` fall at the first
edge that samples their reset pin low. The first transfer after a reset is
taken at the second rising edge after the reset pin goes high. The core's
reply to a ring access (``x_rdata``, ``x_err``) has no reset and holds
through a core reset. A read that the core answers just as a core reset
begins therefore returns either the value that the core answered with or
the error bit with data 0.

The clock insertion delay is limited to 350 ps at SS at every register and
SRAM clock pin, so that the chip can balance the block against the fetch
engine and the controller fabric. The figures of run r31 to balance against
are these:

.. list-table::
   :header-rows: 1

   * - figure (run r31)
     - SS
     - TT
     - FF
   * - ``core_clk`` mean arrival at the registers (sign-off)
     - 232.3 ps
     - 174.2 ps
     - 142.2 ps
   * - ``core_clk`` skew at the registers
     - 58.7 ps (sign-off), 76.4 ps (targets script)
     - 60.9 ps (targets script)
     - 53.3 ps (targets script)
   * - ``core_clk`` at registers and SRAM clock pins, mean and max, with
       the 5% late derate (targets script)
     - 248.5 ps, 283.8 ps
     - 186.0 ps, 219.3 ps
     - 151.5 ps, 184.5 ps
   * - ``core_clk`` at the four SRAM clock pins, mean and max, with the
       derate (targets script)
     - 217.1 ps, 229.3 ps
     - 164.9 ps, 173.7 ps
     - 136.0 ps, 142.9 ps
   * - ``ring_clk`` mean arrival at the registers (sign-off)
     - 112.5 ps
     - 83.6 ps
     - 67.4 ps

On the placement estimates after the tree was built, r31's ``core_clk``
tree gave a mean of 268.1 ps and a maximum of 316.6 ps at SS. Release 1.1's
layout (r24) gave 277.1 ps and 329.6 ps on the same estimates. Release
1.0.1's layout (r13) gave a mean arrival of 244.2 ps at SS and 260.9 ps and
304.5 ps at registers and SRAM pins with the derate.

Pins
----

West and east pins are on M4, north and south pins on M5. Positions are
those of release 1.1, whose pins are the placed pins of run r13, and r31
keeps them. They are measured from the die's south-west corner along the
edge. The die is 236.53 x 118.27 um.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
     - position along the edge
   * - west
     - M4
     - ``in0_*``
     - 144
     - 76.1 to 115.6 um (``in0_tdata`` 91.9 to 115.6 um)
   * - west
     - M4
     - ``fr_*``
     - 40
     - 52.0 to 55.8 um
   * - west
     - M4
     - ``in1_*``
     - 144
     - 38.2 to 52.0 um
   * - east
     - M4
     - ``wn0_*``
     - 36
     - 96.8 to 100.1 um
   * - east
     - M4
     - ``wn1_*``
     - 36
     - 76.2 to 79.6 um
   * - east
     - M4
     - ``eg_*``
     - 132
     - 17.6 to 70.5 um
   * - north
     - M5
     - ``ring_in_*``
     - 34
     - 25.6 to 44.1 um
   * - north
     - M5
     - ``ring_rst_n``, ``ring_clk``, ``core_clk``, ``core_rst_n``
     - 4
     - 111.76, 115.02, 121.45 and 121.55 um
   * - north
     - M5
     - ``ring_out_*``
     - 34
     - 124.8 to 128.0 um
   * - south
     - M5
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 81
     - 19.7 to 117.2 um (west half)

The floorplan places every signal pin where release 1.1's abstract has it,
so the positions no longer move from run to run. The ``PIN_*`` lists of
``flow/config.mk`` still name the edge of each group, and the floorplan check
holds every run to them. The SRAM row covers the east half of the south
edge, which has no pins.

Power grid
----------

The supply pins are the block's M8 and M9 straps, which carry no signals.
Each is 1.6 um wide, and the pitch is 10.8 um for each net.

.. list-table::
   :header-rows: 1

   * - net
     - M9 (vertical) strap centres
     - M8 (horizontal) strap centres
   * - ``VDD``
     - x = 9.52 + 10.8k um, k = 0 to 20, from y = 2.15 to 116.16 um
     - y = 7.36 + 10.8k um, k = 0 to 10, from x = 4.32 to 232.20 um
   * - ``VSS``
     - x = 6.32 + 10.8k um, k = 0 to 20, from y = 2.15 to 116.11 um
     - y = 4.16 + 10.8k um, k = 0 to 10, from x = 4.32 to 232.20 um

The chip grid connects to the M9 straps from above, or with M9 straps of its
own on the same pitch and offsets that meet the block's at its north and south
edges. Inside the block, M7 straps on a 10.8 um pitch feed M5 and M6 straps on
a 5.4 um pitch, which feed the M1 and M2 rails and cross the SRAMs' M4 supply
bars (``flow/pdn.tcl``).

Halos and keep-outs
-------------------

* Signals are routed on M2 to M7 over the whole block, and the supply straps
  on M8 and M9 cover it too, so the chip routes nothing across the block. The
  LEF obstructs M1 to M7 over the outline, except for a small window round
  each signal pin.
* Inside the block each SRAM has a halo of 1.08 um on every side, free of
  standard cells, and the SRAMs block M1 to M4 over their footprint.
* The core is inset from the die edge by 4.32 um on the west and east and by
  2.16 um on the north and south. The block assumes no halo around it in the
  chip, and the room for pin access in front of each edge is left to the chip
  floorplan.

The windows let the chip's router reach a pin on its own layer or drop a via
onto it. Round each pin shape the LEF opens 0.096 um on the pin's layer (M4 or
M5) and, on the layer above, a via's landing pad and that layer's clearance
(0.119 um on M5, 0.087 um on M6). Windows of neighbouring pins merge, and a
window can hold the block's own wire to its pin beyond the pin shape, so the
chip must route only the pin's own net into a window. We have routed the two
instances from pins on the die edge on the abstracts of runs r13, r24 and
r31: the ring link, each instance's clocks and resets, and ``wn0_*`` and
``wn1_*`` of both, 186 nets in all. The router found an access point at every
pin and left no violation and no open net (``make test-abstract``, see
Physical flow, section Routed abstract). The other ports have not been routed
at the top.

Port budgets
------------

The block is closed against these budgets in the ``func`` mode
(``constraints/func.sdc``). Each delay is the part of the cycle taken outside
the block, counted from the block's mean register clock arrival, so the chip
side of a path is met when it fits the budget with its clock balanced to that
arrival. Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output
drives 4 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input delay
     - output delay
   * - ingress and fetch request
     - ``in0_*``, ``in1_*``, ``fr_*``
     - ``core_clk``
     - 400 ps
     - 400 ps
   * - egress
     - ``eg_*``
     - ``core_clk``
     - 450 ps
     - 450 ps
   * - write notify
     - ``wn0_*``, ``wn1_*``
     - ``core_clk``
     - 550 ps
     - 500 ps
   * - register ring
     - ``ring_*``
     - ``ring_clk``
     - 4 ns
     - 4 ns
   * - core reset, scan enable, scan chains 0 to 38
     - ``core_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``core_clk``
     - 400 ps
     - 400 ps
   * - ring reset, scan chain 39
     - ``ring_rst_n``, ``scan_in[39]``, ``scan_out[39]``
     - ``ring_clk``
     - 4 ns
     - 4 ns

In the ``shift`` mode every port has 4 ns, 40% of the 10 ns period. Every
minimum delay is 0. The ``func`` mode holds ``scan_en`` at 0. The ``shift``
mode leaves it free, so that its paths to the scan muxes and clock gate test
pins are timed, and gives it the 4 ns budget on both clocks because it
reaches registers of both. Its paths launched on one clock into registers of
the other are bounded to one shift period. ``scrb_shift.sdc`` carries these
constraints to the top. The hand-off views are built by ``make views`` into
``build/scrb/views``, and the small ones are committed under ``views/``. Their
Liberty models (``scrb_SS.lib``, ``scrb_FF.lib``) carry the block's side of
these budgets for chip timing: the clock insertion, clock to output at every
output, and setup and hold at every input.

The hand-off SDC's port clocks count from the clock's arrival at the block's
pin. The top must set ``scrb_clock_pin`` to its own arrival there, by clock
and in ps, before it reads ``scrb_func.sdc``, and keep the SDC's 5% derates,
which the models' clock-to-output arcs need. The models are brought to the
block's flat timing at every port, so a top reads no port better than the
block's own sign-off timing. In the two-instance test on the layout of run
r31 (``make signoff`` of r31), the worst slack of each port group reads as
below (ps, top against flat).

.. list-table::
   :header-rows: 1

   * - group
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ingress
     - 39.9 / 41.6
     - 62.2 / 63.9
     - 244.2 / 245.6
     - 29.0 / 30.3
   * - write notify
     - 82.0 / 83.7
     - 70.2 / 71.9
     - 257.6 / 258.9
     - 24.9 / 26.3
   * - hit
     - 254.7 / 262.7
     - 79.2 / 90.7
     - 345.6 / 351.0
     - 36.1 / 42.3
   * - egress
     - 53.0 / 54.7
     - 67.1 / 70.9
     - 251.2 / 252.6
     - 29.5 / 32.6
   * - ring
     - 5443.9 / 5445.4
     - 91.8 / 96.0
     - 5698.3 / 5699.6
     - 45.1 / 47.1

Every group reads 1.3 to 11.5 ps below its flat slack and none reads better,
so the top needs no margin of its own on the block's ports. The hit outputs
carry the widest gap, because the flat timing credits the clock path that the
launching register shares with its reference register.

Test
----

Every flop is a scan flop on one of 40 chains (``scan_in[39:0]`` to
``scan_out[39:0]``), each of at most 320 flops (``SCAN_CHAIN_MAX``). Chains
0 to 38 hold the ``core_clk`` flops, 197 to 227 each in r31, and chain 39
holds the 236 ``ring_clk`` flops. The chains are stitched by location after
global placement and dealt out again by clock leaf after the tree, each
chain keeping its first and last flop, so their order comes from the final
netlist. Inside a chain the leaves follow from the latest clock arrival to
the earliest, so no shift hop captures later than it launches, and the
chains need no lock-up latch.

* ``scan_en`` high selects shift, with both clocks at 100 MHz, and it must be
  low in functional operation.
* ``scan_en`` reaches flops of both clocks, and the ``shift`` mode times it
  against each with the 4 ns budget (section Port budgets).
* The clock gates open while ``scan_en`` is high, and the SRAMs are disabled
  then. The SRAMs are not tested by scan.

Power and IR drop
-----------------

Run r31 gives 43.02 mW on the sustained workload at TT, of which the four
SRAMs take 27.30 mW and the logic 15.72 mW (release 1.1's r24: 43.27, 27.30
and 15.97 mW, release 1.0.1's r13: 45.5, 27.3 and 18.2 mW). The logic
power of run r31 has not been broken down by group. In release 1.1's r24
the clock network (tree buffers, clock gates and register clock pins) took
8.87 mW of the logic power, and the registers' own power, logic, hold cells
and other buffers the rest (run record Power and area of run r24 by group).

The static IR drop of r31 is 1.04% (7.3 mV) on VDD and 0.99% (6.9 mV) on
VSS, against a limit of 2.5% for each rail, with ideal supplies on the 21 M9
pin shapes of each rail. Sign-off adds the limit file's 4 mW to the power
that the SRAM's typical view gives on the workload (2.8 mW in r31), so each
SRAM enters the analysis at 6.8 mW, more than the 4 mW that the IR limit
assumes. The tool's layout help states this for ``macro_mw``, and the IR
script of r31's release run lists each SRAM at 6.82 mW. With 6.8 mW added in
place of 4 mW (9.6 mW for each SRAM) the drop of the same layout is 1.07%
(7.5 mV) on VDD and 1.01% (7.1 mV) on VSS, still within the limit (``make
ir-sram-workload``, run in ``make signoff``).
Release 1.1's r24 gave 1.24% and release 1.0.1's r13 1.14% in that
configuration. Because the drops of the block and the chip grid add, the
chip must hold its own drop at the block's M8 and M9 pins within its share
of the rail.

SRAM timing view
----------------

The SRAM (``fakeram_256x128``) has a typical view only, which the block is
timed with at every corner, with a 10% derate (clock to output 218 ps, setup
and hold 50 ps). These figures therefore rest on it and are estimates:

* setup and hold of the paths into and out of the four SRAMs, including the
  hold buffers in the SRAM channels,
* the timing of the Liberty models where it passes through those paths,
* the SRAMs' 27.30 mW of the workload power.

The static IR figures rest on the typical view's SRAM power with 4 or
6.8 mW added, rather than on a view at each corner. Of the SRAMs' 27.30 mW,
16 mW is the added 4 mW for each SRAM.

Fetch engine
------------

The fetch engine must keep the rules of the interface specification, section
Fetch request and ingress.

* Every beat of a requested stripe (N members times 256 beat offsets) is sent
  exactly once, on either ingress port, with the tag of its request in TUSER.
* Stripes start in request order, and the first beat of a stripe is sent only
  after the last beat of the stripe requested two before it.
* A stripe's first granule opens only once every granule of the stripe before
  it has opened, and a granule opens only once every beat of the granule
  opened two before it has been sent. The block does not check these rules,
  but the throughput figures need them. A granule of the stripe after next
  that opens early waits in its port while the older buffer pair is
  localizing, and holds up that port. A granule that later granules overtake
  keeps its stripe's fill open, and the stripe after next then waits for
  that stripe's buffer pair.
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
is counted in FOREIGN_BEATS instead. Egress backpressure slows the block but
does not make a good stripe time out.

Host write path
---------------

The host sends a notify on ``wn0`` or ``wn1`` before the first member write
of a stripe, and it waits for the answer (``wnK_ack`` with ``wnK_hit``,
three cycles after the notify) before it starts the write. A port takes a
notify every cycle outside reset. A hit needs no action from the host,
because the block requeues the stripe by itself.

Firmware
--------

After both resets, firmware reads ID at each hop count and writes
ENTRY_TIMEOUT, STRIPE_TIMEOUT and RETRY_LIMIT where the reset values do not
suit the system, before the first push. CONTROL.ENABLE is 1 from reset, so
fetch requests start with the first push, and firmware clears it to hold the
queue.

For each stripe, firmware writes DESC_STRIPE and then DESC_PUSH with N-1. A
reply with the error bit means that the push was refused (queue full or N-1
below 3) and must be repeated later. Each stripe returns one status record on
egress, in request order, followed by its correction strip where the verdict
gives one. A stripe that is hit again after RETRY_LIMIT requeues ends with
verdict 6 and is dropped, and firmware pushes it again later. The counters
are 32 bits and wrap, so firmware works with the difference between two
reads.

A correction describes the stripe as it was read, and a host write after the
commit point is not seen by it. Before applying one, firmware must:

#. Stop host writes to the stripe and let the outstanding ones finish.
#. Scrub the stripe again.
#. Apply only the correction of that second scrub, by XOR into the strip that
   its verdict names.
#. Let host writes resume.

After a core reset, stripes in flight are lost without a record. RING_STATUS
bit 0 shows the core reset, and accesses to core registers return the error
bit until it ends. The ring resends the configuration by itself. Firmware then
reads STATUS and STRIPES, which start again from zero, and pushes the stripes
that have no record again.

After a ring reset, the configuration registers return to their reset values,
and the core takes these with the resend, so firmware programs them again
before it relies on them. The core keeps working meanwhile.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - use
   * - GDS
     - layout for chip assembly
   * - LEF (``scrb.lef``, committed)
     - abstract with pins and obstructions for placement and routing
   * - Liberty (``scrb_SS.lib``, ``scrb_FF.lib``, committed)
     - timing model of the block at its ports
   * - netlist
     - Verilog netlist of the final layout
   * - SPEF
     - extracted parasitics at SS and FF
   * - SDC (``scrb_func.sdc``, ``scrb_shift.sdc``, committed)
     - constraints for the ``func`` and ``shift`` modes

All of them are built by ``make views`` from the final database into
``build/scrb/views``, and the committed ones are copied to ``views/``. The
committed views are those of run r31 (commit 20e89dd), release 1.1.1's layout
of record. Release 1.1's views, of run r24, stay at its commit, b35ce5c, and
release 1.0.1's, of run r13, at 92c81bf. Each Liberty model is written in a
timer session of its own corner, so the fast model carries the fast clock to
output, and from the functional constraints without ``set_driving_cell``, so
that the arcs leave out the clock port's driver, which the chip provides.

The 1.1 GHz grade
-----------------

``scrb_1100`` is a second speed grade of the block, with the same pins,
outline and supply straps and ``core_clk`` at 1.1 GHz. It drops into the slot
of the 1.0 GHz grade ``scrb``, so a chip can change grades without moving the
block, its pins or the routing to them. The grade is not released. A chip that
needs a signed-off block uses the 1.0 GHz grade's views of release 1.1.1. The
grade's layout of record (run g3) was laid out from the RTL before the reset
mends of commit 4bc9626 and has not been laid out again, so the grade's
figures below are g3's.

Views by grade
~~~~~~~~~~~~~~

Each grade has its own views, built by ``make views`` or ``make
LEVEL=scrb_1100 views``. The grade's text views, of run g3, are committed
under ``views/``.

.. list-table::
   :header-rows: 1

   * - view
     - ``scrb``, 1.0 GHz
     - ``scrb_1100``, 1.1 GHz
   * - abstract LEF
     - ``views/scrb.lef``
     - ``views/scrb_1100.lef``
   * - Liberty, SS and FF (library names)
     - ``views/scrb_SS.lib``, ``views/scrb_FF.lib`` (``scrb_SS``,
       ``scrb_FF``)
     - ``views/scrb_1100_SS.lib``, ``views/scrb_1100_FF.lib``
       (``scrb_1100_SS``, ``scrb_1100_FF``)
   * - SDC, ``func`` and ``shift``
     - ``views/scrb_func.sdc``, ``views/scrb_shift.sdc``
     - ``views/scrb_1100_func.sdc``, ``views/scrb_1100_shift.sdc``
   * - GDS, netlists, SPEF, reports
     - ``build/scrb/views``
     - ``build/scrb_1100/views``
   * - layout
     - run r31, release 1.1.1 (release 1.1: run r24)
     - run g3, not released

The two abstracts describe the same slot. The grade's must equal
``views/scrb.lef`` but for its header line, which names the run of its
layout, and ``make test-slot`` fails the grade's build when its outline, a
pin, a supply strap or the obstruction differs. The abstract of r31 passes
the same comparison against ``views/scrb_1100.lef``. The Liberty models and
SDC files belong to their own grade's layout and are never mixed with the
other grade's. The cell is ``scrb`` in both, so a chip reads the Liberty pair
of one grade only.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

In the ``func`` mode ``core_clk`` has a period of 909 ps, and ``ring_clk``
stays at 10 ns and asynchronous to it. The ``shift`` mode keeps both clocks at
10 ns and every port at 4 ns. The reset lengths are counts of cycles and do
not change, so ``core_rst_n`` is held for at least 64 ``core_clk`` cycles
(58.2 ns at 909 ps) and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles.

The budgets of the chip's side stay in absolute time, since the neighbours'
delays do not follow this block's clock. The block's own share of each
``core_clk`` port path is therefore 91 ps shorter than in the 1.0 GHz grade.

.. list-table::
   :header-rows: 1

   * - constraint (``func``)
     - ``scrb``
     - ``scrb_1100``
   * - ingress and fetch request, in and out
     - 400 ps
     - 400 ps
   * - egress, in and out
     - 450 ps
     - 450 ps
   * - write notify, in and out
     - 550 ps, 500 ps
     - 550 ps, 500 ps
   * - register ring, ring reset, scan chain 39
     - 4 ns
     - 4 ns
   * - core reset, scan enable, scan chains 0 to 38 (40% of the period)
     - 400 ps
     - 363.6 ps
   * - clock crossing bound, both ways (one core period)
     - 1,000 ps
     - 909 ps

Budgets count from the block's mean register clock arrival as in the
1.0 GHz grade, and the grade's hand-off SDC takes ``scrb_clock_pin`` in the
same way. On the grade's layout of record (run g3) the mean register clock
arrival of ``core_clk`` is 231.7, 173.8 and 142.2 ps at SS, TT and FF, and
that of ``ring_clk`` 107.6, 80.1 and 64.5 ps. The grade's IR
configuration adds 7.1 mW to each SRAM, a quarter of the 28.36 mW that
sign-off gives the four SRAMs on the grade's workload (on r24's database),
against 6.8 mW in the 1.0 GHz grade. With the typical view's own 3.1 mW, each
SRAM counts 10.2 mW there.

Figures of the layout of record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives run g3, the grade's layout of record, with the wide-leaf
rule and the ECO's setup swaps (Physical flow, section The 1.1 GHz grade).
Its first layout, g1, missed setup by 2.2 ps and the clock-pin slew bar.

.. list-table:: Layout g3 of the 1.1 GHz grade
   :header-rows: 1

   * - figure
     - target of the grade
     - g3
   * - setup at SS, extracted, 5% OCV, 909 ps
     - at least +10 ps
     - +20.9 ps (``wn1_stripe[2]`` into ``u_lock.sample_stripe[0][34]``)
   * - setup on SRAM paths at SS (estimate, typical view)
     - at least +20 ps
     - +347.9 ps
   * - hold at SS, TT and FF
     - at least +3.5 ps
     - +20.3, +18.3 and +9.3 ps
   * - hold on port paths
     - at least +10 ps
     - +28.4 ps (``scan_in[5]`` at FF)
   * - clock-pin slew at TT, port-register skew at SS
     - at most 60 ps, at most 45.45 ps
     - 55.0 ps, 41.4 ps
   * - port slack by group at SS, setup (flat)
     - reported
     - ingress +28.3, write notify +20.9, egress +22.6, hit +152.5 ps
   * - two-instance test at SS and FF
     - no port better than flat, no group more than 15 ps below
     - passes, port groups 1.2 to 13.0 ps below flat
   * - static IR drop, SRAMs at 4 mW
     - at most 2.5% per rail
     - 0.90% VDD, 1.14% VSS
   * - power on the grade's workload
     - logic at most 18.4 mW
     - 45.85 mW, of which SRAMs 28.38 and logic 17.48
   * - ``cell_area_um2``
     - at most 8,577.6 um2
     - 8,130.4 um2
   * - die
     - the 1.0 GHz grade's outline
     - 27,973 um2, the same outline
   * - sign-off
     - ``SIGNOFF PASS``
     - 26 checks passed; bench, coverage, mutants and gatesim fail on
       ``core_reset`` only, all pending, so SIGNOFF OPEN at best
