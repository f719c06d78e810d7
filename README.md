# Honeyguide-SCRB

Honeyguide-SCRB is the RAID 6 parity-verify scrub engine of a RAID-on-chip
controller. Member strips of a stripe arrive from the fetch engine on two
128-bit AXI4-Stream ports, every beat is folded into a P and a Q syndrome in
GF(2^8), and the syndromes are stored in SRAM and reduced to one verdict a
stripe: clean, P bad, Q bad, data strip z or uncorrectable. A status record,
and a correction strip where one exists, leave on a 128-bit egress port. A
four-entry lock table answers host write notifies in exactly three cycles and
requeues stripes that a write made stale. The block is one flat ASAP7 macro,
`scrb`, with four 256x128 SRAMs, at 1.0 GHz at the SS corner.

![Placed layout at depth 9](runs/place_depth9.png)

The SRAM row is on the south edge of the east half (P0, channel, Q0, P1,
channel, Q1), the ingress ports and lane groups on the west, the accumulator
between them, and the localizer, egress and lock table by their east pins.

## Status

The design is not signed off. The RTL, bench, models and flow are complete
at full size, and the design is placed at 1.0 GHz at WINDOW_DEPTH 9 with
positive slack. WINDOW_DEPTH is 9 since commit c1c9487 (see
`runs/window_depth.rst`). The one run past placement, r1, is at depth 8, the
depth before it; the next routed run is at 9. No full `signoff run` has been
made.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| core clock at SS, setup | 1.0 GHz, slack >= 0 | +59.6 ps at detailed placement, ideal clocks | place, depth 9 (`runs/place_depth9.rst`) | d265e08 |
| `accum_loop` path group | slack >= 0 at SS with OCV | +741.5 ps at detailed placement | place, depth 9 | d265e08 |
| setup after the tree | slack >= 0 | +3.2 ps at global route (estimated parasitics) | r1, depth 8 (`runs/clock_tree.rst`) | 4f9e8ff |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +4.6 ps at global route, 862 hold buffers (estimate) | r1, depth 8 | 4f9e8ff |
| clock insertion | <= 350 ps at every flop and SRAM clock pin | 306 ps mean, 346.7 ps max at SS (placement parasitics) | r1 tree, depth 8 | 4f9e8ff |
| clock-pin slew (sign-off's ASAP7 bar) | <= 60 ps at TT | 167 ps at three SRAM clock pins (estimate): open | r1 tree, depth 8 | 4f9e8ff |
| 16-member stripe | <= 2,100 cycles | 2,048 (workload); 2,066 worst order (orders) | bench, depth 9 | c1c9487 |
| write-notify answer | 3 cycles | exactly 3 on every notify (bench assertion) | bench run notify | c1c9487 |
| size | about 50,000 cells | 55,465 at synthesis (53,155 at depth 8) | `runs/window_depth.rst` | c1c9487 |
| utilization, outline | 52% at the start, 2:1 | 52.2% placed, core 25,965 um2 at 2:1 | place, depth 9 | d265e08 |
| SLVT share | <= 28% of cells | 0.1% | r1 tree, depth 8 | 4f9e8ff |
| routing layers | signals to M7, supply on M8 and M9 | set in the flow; no routed database yet | n/a | n/a |
| static IR drop | <= 2.5% per rail | 1.49% VDD, 1.33% VSS, flow estimate at placement with assumed activity | place, depth 8 | 4f9e8ff |
| sign-off | SIGNOFF PASS | not run in full; lock, design and bench pass | `make bench` | c1c9487 |

Closed: the interface specification and plan, the review table, the
ordering protocol models, the reference model, the full RTL, the top-level
bench (twelve runs pass, 28 of 30 mutants and 20 of 20 control mutants
caught), constraints for both modes, and the flow through placement with its
checks in CI. Open: detailed routing and GDS at depth 9, the full sign-off
run, coverage, gate-level simulation, equivalence, crossings, the clock-pin
slew at the SRAMs, and IR drop from the sign-off's own analysis.
Figures from the SRAM's typical-only view are estimates.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench and mutant checks, the flow through global
placement with the placed-design checks, `signoff run --early` on the placed
database, and the floorplan check with its failing inputs.

| command | what it does |
|---|---|
| `make ci` | what CI runs |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, scan swap, floorplan, grid, stitching and placement |
| `make cts`, `make route`, `make final` | clock tree, routing, final database and GDS |
| `make signoff` | everything from a clean folder to GDS, then `signoff run` and the project's own scripts |
| `make model` | the Murphi models of the ordering protocol (outside CI) |
| `python3 -m pytest -q model` | the reference model's tests |

The build writes under `build/`. The project needs the installed tools:
`signoff` (the project's sign-off command: only its SIGNOFF PASS signs the
design off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with its
built-in slang front end, OpenROAD, Verilator, Icarus Verilog, KLayout and
Python 3. `make model` needs Debian's `rumur`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the top-level bench, unit benches and the SRAM model |
| `model/` | the Python reference model, its test cases' generator and the Murphi models |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS settings, hooks and the floorplan script |
| `signoff/` | sign-off configuration, the locked limits, open items and own scripts |
| `doc/` | the plan, the interface specification, the review table, integration notes |
| `runs/` | the runs table and a record of each run that decided something |
| `tests/cases/` | inputs that the project writes, including bad inputs for its own checks |
