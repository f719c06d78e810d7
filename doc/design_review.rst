Design review
=============

The plan was read twice against the requirements, case by case. Each pass
worked concrete cases through the plan step by step: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the design's own hazards. Only faults that could be
shown with a failing case are listed, and the plan was fixed after each pass
(R for the first pass, S for the second). The plan of the 1.1 GHz grade
was reviewed against its budgets and limits before its work began (G).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Window slots of four entries stayed busy until their drain ended, so 8
       entries gave two slots. With each port on a separate granule, the next
       granule waited about six cycles at each boundary, and a 16-member
       stripe took 2,200 to 2,400 cycles against 2,100.
     - serious
     - Entries are allocated per (tag, beat offset) and freed in the cycle
       they drain, and a product can land on an entry as it drains.
       WINDOW_DEPTH lies in 8 to 12 and is chosen from the measured rate.
     - bench runs workload and orders (``stripe_cycles``)
   * - R2
     - Four tags shared two buffer pairs. A fetch engine could legally open
       granule 0 of three stripes. The third stripe's completed entries then
       filled the window while no pair was free, and the block deadlocked.
     - serious
     - Order rule on the fetch interface (stripes in request order, a stripe
       starts only after the one requested two before it has ended), buffer
       pair ``tag[0]``, and a beat out of order is dropped as a protocol
       error.
     - bench run protocol (three stripes interleaved against the order rule,
       protocol-error records and no hang)
   * - R3
     - Choosing WINDOW_DEPTH by cell count alone could pick 4, which halves
       the rate and deadlocks with two open granules, or add entries only for
       size.
     - serious
     - The depth is chosen within 8 to 12, by the measured rate first and
       then nearest the planned size.
     - trial synthesis record in runs/ (cells and ``stripe_cycles`` at 8 and
       12), bench run workload
   * - R4
     - Accumulator entries had no reset term and their clock gates stayed
       closed in reset. A beat folded before a mid-traffic reset came back in
       the next stripe as a false data-strip verdict and correction, and
       power-up and scan left the same.
     - serious
     - Reset joins the entry clear and the clock gate enable.
     - bench runs core_reset (clean stripe after a mid-traffic reset) and
       resets (random start), accumulator unit test
   * - R5
     - A missing beat held its entry for ever. A late duplicate or a foreign
       tag took an entry that could never complete. The same beat on both
       ports in one cycle cancelled itself and gave a false correction.
     - serious
     - Beats are checked against the filling tags, a drained-offset map per
       filling stripe and the other port's beat in the same cycle. A bad beat
       is dropped and marks its stripe, and an idle entry times out.
     - bench run protocol (one case each, protocol-error record and no hang),
       window unit test
   * - R6
     - Ready flops were reset with the logic, so a beat, a notify and a fetch
       request were all taken on the edge that cleared the logic, and notifies
       in flight lost their answers.
     - serious
     - Each reset is registered once. The port handshake flops take the pin
       and the logic takes the registered copy, and a notify taken before the
       reset is still answered.
     - bench runs core_reset, ring_reset and resets (a transfer in the first
       cycle after each reset), bench run notify (answer exactly three cycles
       later)
   * - R7
     - The ring had no ready. While one instance's ring domain was in reset,
       packets for the next instance were taken off the ring and lost.
     - serious
     - ``ring_in_ready`` and ``ring_out_ready``, with ready low during the
       ring reset. An access to a core register during a core reset completes
       with the error bit.
     - bench run ring_reset (ring reset alone in mid-traffic), ring unit test
       (``tb/unit/ring_tb.sv``, two-node ring)
   * - R8
     - The kit's SRAM model ORs a write into the old word and starts unknown,
       so a reused buffer gave false P-bad verdicts in simulation.
     - serious
     - The project's own model of ``fakeram_256x128`` with overwrite
       semantics, used by the testbench and by sign-off.
     - SRAM wrapper unit test (``tb/unit/sram_tb.sv``, one word written
       twice reads back the second value), bench run workload (buffers
       reused)
   * - R9
     - The stale bit froze only at the record, which came after the 256-beat
       strip, so a stale stripe could still send its strip.
     - minor
     - The record goes first and is the commit point. A stale stripe sends
       only its record.
     - bench run stale (hits during localizing and during the strip)
   * - R10
     - Each SRAM clock pin is 25 fF. On a flop leaf it slowed the leaf by 15
       to 45 ps and pushed its clock slew over the limit, which made SRAM
       hold worse.
     - minor
     - Each SRAM clock pin gets a separate leaf buffer, arriving slightly
       before its wrapper flops.
     - clock tree record in runs/ (insertion, skew and slew at the four SRAM
       clock pins)
   * - R11
     - A pair is held for fill, 512 localizer cycles, the record and up to
       256 strip beats, so 4-member stripes, and short stripes with a
       correction, run below two beats a cycle.
     - minor
     - The interface specification states the rate for each member count.
     - bench run short (4-member stripes with and without correction)
   * - R12
     - A core reset alone returned the core's copy of the configuration to
       its defaults, while the ring registers kept the programmed values.
     - minor
     - The ring sends all configuration registers again after either domain
       leaves reset.
     - bench runs core_reset (read-back and a stripe that uses the programmed
       retry limit) and ring_reset (resend)
   * - S1
     - A requeued stripe could be read in the middle of the host write that
       made it stale. The host notifies, the stale record commits and the
       requeue is fetched at once, while the host has written strip 3 but not
       yet P and Q. The scrub then finds a false data-strip error, and its
       correction undoes the write.
     - serious
     - In the specification the host notifies before its first member write,
       and the fetch engine accepts no request for a stripe until every
       notified write to it has finished on all members (interface
       specification, sections Fetch request and ingress, and Write notify).
     - bench run stale (requeue after a hit)
   * - S2
     - A beat offset that never arrives was never timed out, because only
       allocated entries had a timer, so the block hung.
     - serious
     - A stripe timer runs for the oldest stripe whose fill has not ended and
       restarts with each of its beats. When it expires the stripe's open
       entries close, the missing offsets count as drained, and the record
       is a protocol error.
     - bench run protocol (missing offset)
   * - S3
     - The lock is released at the record, before the correction strip is
       sent. A later host write gets a miss, and firmware could apply the old
       correction to new data.
     - serious
     - No design change, and the commit point stays at the record (R9). In
       the specification firmware stops host writes to the stripe, lets the
       outstanding ones finish, scrubs again and applies only the second
       scrub's correction (interface specification, section Write notify).
     - bench run stale (a notify during the strip answers miss, and the
       record is not stale)
   * - S4
     - Egress backpressure made the entry timeout reject a good stripe. A
       beat of stripe k+2 waited for pair 0, still held in egress, and
       blocked the last beat of stripe k+1 behind it until that entry timed
       out.
     - serious
     - Entry and stripe timers hold while a beat waits in a port for a
       buffer. The stripe timer also holds while its own buffer is held by
       the stripe two before it.
     - bench run protocol (backpressure case)
   * - S5
     - The second instance on the ring took the first instance's read
       replies, since a reply left the first node with hop count 0.
     - serious
     - A reply bit in the packet header, and nodes forward replies
       unchanged.
     - bench run ring (a behavioural node before the block, whose replies
       pass the block unchanged)
   * - G1
     - A new RTL for speed would give the 1.0 GHz grade a new placement, and
       release 1.1 meets its area, power and setup bars by 25 um2, 0.4 mW and
       0.5 ps.
     - serious
     - The RTL stays frozen for both grades, and the 1.0 GHz grade stays at
       its layout of record. Shared scripts change only where the grade sets
       a variable of its own.
     - run r26 (the 1.0 GHz grade rebuilt with the shared scripts of both
       grades gives r24's final database)
   * - G2
     - With only sign-off's bar, repair would run setup down to zero, while
       the SRAM paths rest on a typical view.
     - serious
     - Setup at SS of at least +10 ps, and +20 ps on every path that starts
       or ends at an SRAM pin. The grade's ECO swaps every path below 20 ps
       to SLVT.
     - the grade's sign-off and its worst SRAM paths at SS (run g3)
   * - G3
     - The outline holds 52.0% with the 1.0 GHz netlist, so a synthesis that
       grows the netlist starts above 52% in the same slot.
     - serious
     - The grade keeps the 1.0 GHz grade's die and core, and its floorplan
       must stay at or below 52.0%. Growth from repair counts against the
       cell area budget.
     - ``make LEVEL=scrb_1100 check-floorplan`` and its overfull bad case;
       synthesis study s2
   * - G4
     - The worst path of r24 stands near -70 ps at 0.909 ns, and reconvergence
       credit takes back 22.3 ps of its 39.7 ps launch-capture difference, so
       the clock cannot carry it.
     - serious
     - Synthesis depth and the 122-load net come first, then the ports into
       a clock gate enable and through a shared hold cell, and deliberate
       skew only within the derate and the 350 ps insertion cap.
     - timing study s1 on r24 by path class; runs g1 and g3
   * - G5
     - The crossing bounds of one core period are written as 1,000 ps, and
       the bench runs at 1.0 ns unless told, so the grade's power and
       gate-level runs would not see its clock.
     - serious
     - Every period-derived constraint follows the grade's period (909 ps
       crossing bounds, 40% of it for resets and scan), and the grade's
       design description runs the bench, power and gate-level runs at
       exactly 10/11 ns.
     - the grade's ``sdc`` and ``bench`` checks, its power figure (run g3),
       run b1
