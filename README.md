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
at full size. WINDOW_DEPTH is 9 since commit c1c9487 (`runs/window_depth.rst`),
and the design is placed at 1.0 GHz at depth 9 with positive slack. The one
run taken to GDS, r1, is of depth 8, the depth before it, and a full
`signoff run` on it gave SIGNOFF FAIL, with every failing check listed in
`signoff/pending` (`runs/signoff_r1.rst`). The next routed run is at depth 9.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup at SS, routed, extracted, OCV | 1.0 GHz, slack >= 0 | +6.3 ps (func SS) | sign-off of r1, depth 8 | de00540 |
| hold at SS and FF | slack >= 0 | +34.9 ps SS, +0.2 ps FF | sign-off of r1, depth 8 | de00540 |
| setup at depth 9, placed | slack >= 0 | +59.6 ps at detailed placement, ideal clocks | place, depth 9 (`runs/place_depth9.rst`) | d265e08 |
| `accum_loop` path group | slack >= 0 at SS with OCV | +726 ps routed (r1); +741.5 ps placed at depth 9 | r1; place, depth 9 | de00540; d265e08 |
| clock insertion | <= 350 ps at every flop and SRAM clock pin | mean 286.6 ps, max 354.2 ps, 5 sinks up to 4.2 ps over (flow extraction) | r1 (`runs/route_r1.rst`) | de00540 |
| clock-pin slew (sign-off's ASAP7 bar) | <= 60 ps at TT | 144.6 ps, 126 of 8,169 pins over: open | sign-off of r1 | de00540 |
| cell slew | Liberty's 320 ps | 46 pins over, worst 395 ps at SS: open | sign-off of r1 | de00540 |
| static IR drop | <= 2.5% per rail | 1.05% (7.3 mV) | sign-off of r1 | de00540 |
| DRC, LVS, routing | clean | 0 DRC beyond stock markers, LVS pass, 0 router markers, no signal above M7 | sign-off of r1 | de00540 |
| 16-member stripe | <= 2,100 cycles | 2,048 (workload); 2,066 worst order (orders) | bench, depth 9 | c1c9487 |
| write-notify answer | 3 cycles | exactly 3 on every notify (bench assertion) | bench run notify | c1c9487 |
| coverage | 90% of lines and branches | 98.0% lines, 97.1% branches | sign-off of r1 | de00540 |
| mutants | 85% and 70% | 93.3% (28 of 30), 100% control | sign-off of r1 | de00540 |
| size | about 50,000 cells | 55,465 at synthesis (53,155 at depth 8) | `runs/window_depth.rst` | c1c9487 |
| utilization, outline | 52% at the start, 2:1 | 52.2% placed at depth 9; 56.0% routed (r1) | place, depth 9; r1 | d265e08; de00540 |
| SLVT share | <= 28% of cells | 0.1% | r1 tree | 4f9e8ff |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: gatesim, rtl, crossings, clocks, electrical | sign-off of r1 | de00540 |

Closed: the interface specification and plan, the review table, the
ordering protocol models, the reference model, the full RTL, the top-level
bench, constraints for both modes, and the flow to GDS with its checks in
CI. Open, each in `signoff/pending`: the routed run at depth 9 (rtl and the
orders run of gatesim fail on the depth-8 layout), gate-level runs from
random starts, where the bench sees `ring_in_ready` high at the first ring
edge, the crossings' [[crossing]] entries, clock-pin slew at the egress
flops and SRAM leaves, and 46 slew misses for an ECO round. RTL freeze is
not declared yet. Figures that rest on the SRAM's typical-only view are
estimates.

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
