Project sign-off scripts
========================

The sign-off command judges the bench, timing, layout and the decks of
``scrb``, but a few targets lie outside it: shifting through the stitched scan
chains, the state of the control outputs after reset, and several figures of
the final layout. Three short scripts under ``signoff/scripts/`` cover them.
Each prints one ``FIGURE name value`` line for each figure and ends with
``PASS name`` or ``FAIL name: reason``, exiting non-zero on a failure. A
missing tool or file, a crash, a time-out or a report line that cannot be read
gives FAIL, never a pass. Lines starting with ``problem:`` list every miss,
and ``note:`` lines say what was estimated or left out.

.. list-table::
   :header-rows: 1

   * - script
     - measures
     - limit
     - run time
   * - ``scan_shift.py``
     - shift through every chain of the final netlist
     - at most 320 flops a chain, clocks kept apart, no chain ending on a
       synchronizer's first stage
     - about a minute
   * - ``xcheck.py``
     - control outputs after both resets, in a four-state RTL simulation
     - no X or Z
     - a few seconds
   * - ``targets.py``
     - utilization, clock insertion, skew and slew by corner, SLVT share,
       notify latency
     - insertion at most 350 ps at SS, SLVT at most 28%, notify answer
       exactly 3 cycles
     - about 2 minutes, and a minute to build the bench

Running
-------

``make signoff-scripts`` runs all three and fails if any of them fails. It
works on the final database of the flow variant (``final/6_final.odb`` in
make's build folder) and falls back to the variant's placed and stitched
database (``3_place.odb``) while the final one does not exist. ``make
signoff-scan-shift``, ``make signoff-xcheck`` and ``make signoff-targets`` run
one script each. Work files go to ``build/scripts/``, and no tool uses more
than two cores.

``make test-signoff-scripts`` runs each script on a bad input kept in
``tests/cases/`` and passes only when the script fails with every line that the
case names after ``expect:``.

.. list-table::
   :header-rows: 1

   * - case
     - script
     - faults
   * - ``scan_chains_bad.v``
     - ``scan_shift.py``
     - a scan enable tied low, a chain broken by a gate, two chain ends
       swapped, a ``ring_clk`` flop on a core chain, a chain of 321 flops, a
       chain ending on a synchronizer's first stage
   * - ``xcheck_unreset.sv``
     - ``xcheck.py``
     - a notify answer register without reset
   * - ``xcheck_unparsed.sv``
     - ``xcheck.py``
     - a concurrent assertion that Icarus cannot parse
   * - ``targets_notify_late.log``
     - ``targets.py``
     - a notify run that ends on an answer missing at t+3

Scan shift
----------

The netlist is written from the database by ``write_verilog``, and the chains
are found in the netlist itself. Each scan flop's SI is traced back through
buffers and inverters to the QN of the flop before it or to a ``scan_in``
port, and each ``scan_out`` port is traced back the same way. A chain is
broken when a trace ends on any other driver, and the script also fails when
a port reaches no flop, a flop's SE does not come from ``scan_en``, a flop is
on no chain, or a register is not a scan flop. The limits come from the
design plan, section Scan:

* A chain holds at most 320 flops.
* The last ``SCAN_RING_CHAINS`` chains (from the flow settings) hold only
  ``ring_clk`` flops and the others only ``core_clk`` flops. Each flop's clock
  is traced back through buffers and clock gates to its port.
* No chain ends on the first stage of a synchronizer. The synchronizers are
  the ``scrb_sync`` instances, which Yosys lists from the RTL, and their first
  stage is the ``capture`` register.

The netlist is then simulated in Icarus with the PDK's cell models and the
project's model of ``fakeram_256x128``. The PDK ships models of the RVT cells
only, so the script copies them under the LVT and SLVT names in its work
folder. In shift mode ``scan_en`` and both resets are held high, the other
inputs are held at 0, and ``core_clk`` and ``ring_clk`` run in phase at 10 ns.
Every ``scan_in`` gets a random bit in each cycle, and ``scan_out`` is sampled
1 ns before each rising edge. Each chain must return its own pattern after
exactly its traced number of flops, inverted once for each SDFH stage (whose
QN inverts) and each inverter in the path.

The cell models have no delays, so a flop on a deep clock branch could see the
new value of its neighbour at the same edge. To avoid this, we give the
copies of the SDFH models 100 ps from clock to QN and change nothing else in
them.
The simulation therefore checks connectivity, order and polarity, and not
shift timing, which the sign-off command judges in the ``shift`` mode.
Capture is not simulated, and the SRAMs are not on the chains.

Four-state simulation
---------------------

``xcheck.py`` compiles the RTL files listed in ``design.json`` with the macro
model, the PDK's clock gate model and the bench ``signoff/scripts/xcheck_tb.sv``
in Icarus. Every register starts unknown. Both resets are low from time zero for
exactly their minimum lengths (the interface specification, section Resets):
``core_rst_n`` for 64 rising edges of ``core_clk`` and ``ring_rst_n`` for 4
rising edges of ``ring_clk``, whose edges are kept off the core edges. Every
input holds a known idle value (valids low, readies high, ``scan_en`` low).
From the first core edge after both resets end, the bench samples these
outputs in the middle of each of 500 core cycles:

``in0_tready``, ``in1_tready``, ``fr_valid``, ``eg_tvalid``, ``eg_tuser``,
``eg_tlast``, ``wn0_ready``, ``wn1_ready``, ``wn0_ack``, ``wn1_ack``,
``wn0_hit``, ``wn1_hit``, ``ring_in_ready``, ``ring_out_valid`` and
``scan_out``.

Any X or Z fails the script, with the port and the cycle. A file that Icarus
cannot compile fails it with the file and line of each error. Icarus makes
some ``always_comb`` blocks that read a constant part of a vector sensitive to
the whole vector, which changes no result, and those lines are printed as
notes. Any other construct that Icarus supports only in part fails the
script. The data buses are
not checked, and no traffic is run. An unknown condition in an ``if`` takes
the ``else`` branch in simulation, so this check can miss an X that a
gate-level run would show. The sign-off command's gate-level runs cover that
case from random starts.

Layout targets
--------------

``targets.py`` reads the final database in OpenROAD, once for each corner (SS,
TT and FF) with that corner's Liberty, and the functional constraints with
propagated clocks. The parasitics are those that the sign-off command extracts
(``build/signoff/*/parasitics/CORNER.spef``) when they are newer than the
database. Otherwise the wires are estimated from placement with the platform's
``set_wire_rc`` values and clock wires on M5, and a note says so. The
figures are these:

* Utilization, as standard cells and macros over the core area, for the final
  database and for the floorplan database (the starting value). Tap, fill and
  decap cells are not counted.
* Clock insertion at every register clock pin of both clocks, flops and the
  four SRAM clock pins together, as the late rise arrival. The mean and the
  maximum are given for each corner, and again for the SRAM pins alone. The
  arrival includes the constraints' 5% late derate, so the figure is up to 5%
  above the nominal tree delay. The maximum at SS must be at most 350 ps
  (the design plan, section Clock tree).
* Skew, as the spread of those arrivals over each clock's sinks, and the mean
  and maximum slew at the clock pins, for each corner. These have no limit
  here, since the sign-off command judges clock-pin slew and the skew at port
  registers.
* The SLVT share, counted over standard cells with tap, fill and decap cells
  left out, at most 28% (the design plan, section Cell flavours).
* The write-notify latency. The top-level bench's monitor fails its run on any
  answer that is not exactly three cycles after its notify, and on any answer
  without a notify. The script therefore takes the latency from a passing
  ``+test=notify`` run whose log counts notifies on both ports, and fails on a
  log with a late or stray answer (the interface specification, section
  Write notify). Make builds the bench with Verilator and runs it into
  ``build/scripts/bench/notify.log``.

A database without a clock tree, in which registers sit on a clock port's
own net, fails the script, because its clock figures describe unbuffered nets.
So does an SRAM clock pin that no clock reaches.
The SRAM clock pins carry the capacitance of a typical-only view, so the SRAM
figures are estimates.

Status
------

No final database exists yet, so we have run the scripts on the placed and
stitched database of the base variant. The extracted parasitics have not been
read, because nothing is routed, and every clock figure so far rests on
estimated wires.

.. list-table::
   :header-rows: 1

   * - script
     - verdict
     - figures
   * - ``scan_shift.py``
     - PASS
     - 40 chains, 8,169 flops, 203 to 236 flops a chain
   * - ``xcheck.py``
     - PASS
     - 15 control outputs known in each of 500 idle cycles
   * - ``targets.py``
     - FAIL
     - No clock tree yet, so the insertion (up to 6.8 ns at SS) describes
       unbuffered nets. Utilization is 51.8%, and 52.1% at the floorplan. One
       cell of 51,216 is SLVT. The 78,231 notifies were answered in 3
       cycles.
