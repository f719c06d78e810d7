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

![Routed layout of run r2](runs/layout_r2.png)

The SRAM row is on the south edge of the east half (P0, channel, Q0, P1,
channel, Q1), the ingress ports and lane groups on the west, the accumulator
between them, and the localizer, egress and lock table by their east pins.

## Status

The design is not signed off. The RTL is frozen at commit c1c9487
(WINDOW_DEPTH 9): synthesis gives 55,465 cells and 12,770 um2, of which the
four SRAMs are 5,618 um2, and at 52% utilization of the scan netlist the 2:1
core is 227.9 x 113.9 um (`doc/plan.rst`, section RTL freeze). Later RTL
changes need a reason from a report, a review or a failing test.

Run r2 took the frozen RTL from an empty build folder to GDS in stages:
`make place` at commit 4bd5dcf, `make route` with the clock tree hook of
e3a93de, and `make final` with the ECO of efbed10, the commit named in the
table. A full `signoff run` on it gave SIGNOFF FAIL with 26 checks passed,
the clocks check failed and the electrical check open (`runs/route_r2.rst`). Every miss stands
in `signoff/pending` with its figure. A `make signoff` from a clean clone of
commit 73f8e9e, whose flow is that of r2, with an empty HOME, then rebuilt
the same layout in 83 minutes on 8 cores: SIGNOFF OPEN with 26 checks
passed, clocks and electrical open under their pending rows, and every
recorded figure of r2 matched (record, 16 of 16). The targets script misses
the insertion limit there as in r2, so `make signoff` ends with an error. The
figures below are from r2 unless the row says otherwise.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup at SS, routed, extracted, OCV | 1.0 GHz, slack >= 0 | +7.0 ps (func SS) | sign-off of r2 | efbed10 |
| hold at SS and FF | slack >= 0 | +23.8 ps SS, +5.9 ps FF | sign-off of r2 | efbed10 |
| `accum_loop` path group | slack >= 0 at SS with OCV | +716.7 ps setup, +16.8 ps hold at FF | sign-off of r2 | efbed10 |
| clock insertion | <= 350 ps at every flop and SRAM clock pin at SS | mean 284.9 ps, max 368.7 ps: open | targets script on r2 | efbed10 |
| clock-pin slew (sign-off's ASAP7 bar) | <= 60 ps at TT | 197.4 ps, 42 of 8,485 pins over: open | sign-off of r2 | efbed10 |
| port-register skew (sign-off's ASAP7 bar) | within 50 ps of the mean arrival | 61.1 ps, 58 of 951 registers over: open | sign-off of r2 | efbed10 |
| cell slew | Liberty's 320 ps | 2 pins at 325.5 ps: open | sign-off of r2 | efbed10 |
| static IR drop | <= 2.5% per rail | 1.05% (7.3 mV) | sign-off of r2 | efbed10 |
| DRC, LVS, routing | clean | clean, no signal above M7 | sign-off of r2 | efbed10 |
| power on the workload | reported | 44.4 mW (27.3 mW of it the SRAMs, typical view only) | sign-off of r2 | efbed10 |
| 16-member stripe | <= 2,100 cycles | 2,048 (workload); 2,065 worst order (orders) | sign-off of r2 | efbed10 |
| write-notify answer | 3 cycles | exactly 3 on all 76,029 answers | targets script on r2 | efbed10 |
| gate-level runs | all pass | 24 of 24 on both netlists, random starts | sign-off of r2 | efbed10 |
| coverage | 90% of lines and branches | 98.0% lines, 97.1% branches | sign-off of r2 | efbed10 |
| mutants | 85% and 70% | 93.3% (28 of 30), 100% control | sign-off of r2 | efbed10 |
| size | about 50,000 cells | 55,465 at synthesis, 66,380 placed | sign-off of r2 | efbed10 |
| utilization, outline | 52% at the start, 2:1 | 52.0% at floorplan, 55.8% routed; 236.5 x 118.3 um die | targets script on r2 | efbed10 |
| SLVT share | <= 28% of cells | 0.1% (97 cells) | targets script on r2 | efbed10 |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: clocks and electrical open, 26 passed | `make signoff` from a clean clone | 73f8e9e |

Closed: the interface specification and plan, the review table, the
ordering protocol models, the reference model, the full RTL (frozen), the
top-level bench, constraints for both modes, and the flow to GDS with its
ECO stage and its checks in CI. Sign-off passes timing, routing, DRC, LVS,
the grid, power and drop, gate-level runs, equivalence, RTL comparison,
crossings, coverage and mutants on r2.

Open, each in `signoff/pending`:

- Clock-pin slew at TT and the skew of the egress output registers. The tree
  builder legalizes some of its buffers into the SRAM channels, up to 90 um
  from their loads. Run r3 moved such buffers to their loads in four ways,
  and each failed hold in global routing by 192 to 460 ps on the read
  registers of one SRAM. In the last attempt the whole miss lies on the
  estimated wire of one net that feeds ten clock gates, and why that net
  grew is not yet known (`runs/clock_tree_r3.rst`). The clock hook is
  therefore r2's.
- Clock insertion reaches 368.7 ps at SS at an egress buffer register,
  though the tree met 350 ps (337.5 ps) on estimated wires.
- Two pins at 325.5 ps slew on the net of one scan flop, which the ECO
  cannot swap to SLVT. An ECO that routes only the touched nets stopped with
  DRT-1231.
- Figures that rest on the SRAM's typical-only view are estimates.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, the flow through global
placement with the placed-design checks, `signoff run --early` on the placed
database, and the floorplan check with its failing inputs.

| command | what it does |
|---|---|
| `make ci` | what CI runs |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, scan swap, floorplan, grid, stitching and placement |
| `make cts`, `make route`, `make eco`, `make final` | clock tree, routing, SLVT swaps on the extracted routed database, final database and GDS |
| `make signoff` | everything from a clean folder to GDS, then `signoff run` and the project's own scripts |
| `make model` | the Murphi models of the ordering protocol (outside CI) |
| `python3 -m pytest -q model` | the reference model's tests |

The build writes under `build/`. The project needs the installed tools:
`signoff` (the project's sign-off command: only its SIGNOFF PASS signs the
design off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with its
built-in slang front end, OpenROAD, Verilator, Icarus Verilog, KLayout and
Python 3, and `$PYTHON_EXE` must name a Python with the klayout module for
the routed layout picture. `make model` needs Debian's `rumur`. From an
empty folder `make signoff` takes about two hours on 8 cores, half of it in
detailed routing and sign-off.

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
