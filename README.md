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

![Cells of run r2 by unit, with the four SRAMs](runs/layout_r2_units.png)

The SRAM row is on the south edge of the east half (P0, channel, Q0, P1,
channel, Q1), the ingress ports and lane groups on the west, the accumulator
between them, and the localizer, egress and lock table by their east pins.
The clock tree of the same layout is in `runs/clock_tree_r2.png`.

## Status

The design is not signed off, and release 1.0 has not been made. The RTL is
frozen at commit c1c9487 (WINDOW_DEPTH 9): synthesis gives 55,465 cells and
12,770 um2, of which the four SRAMs are 5,618 um2, and at 52% utilization of
the scan netlist the 2:1 core is 227.9 x 113.9 um (`doc/plan.rst`, section
RTL freeze). The locked limits carry that outline as the goal
`die_area_um2` of at most 27,980 um2.

The run of record is r2, built from an empty folder to GDS by the flow that
the repository holds today: the clock hook of runs r4 to r7 was returned to
r2's (commit 1eb4458), and every other flow change since r2 (the views, the
faults, the triage and the picture scripts, the `accum_loop` group) builds
nothing into the layout. A `make signoff` from a clean clone of commit
73f8e9e, whose flow is r2's, with an empty HOME, rebuilt the same layout in
83 minutes on 8 cores: SIGNOFF OPEN with 26 checks passed, clocks and
electrical open under their pending rows, and every recorded figure of r2
matched (record, 16 of 16). The targets script misses the insertion limit
there as in r2, so `make signoff` ends with an error. Sign-off's `rebuilt`,
`goals` and `faults` checks are newer than that run; they passed on their
own (`runs/signoff_checks.rst`). The figures below are from r2 unless the
row says otherwise.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup at SS, routed, extracted, OCV | 1.0 GHz, slack >= 0 | +7.0 ps (func SS) | sign-off of r2 | efbed10 |
| hold at SS and FF | slack >= 0 | +23.8 ps SS, +5.9 ps FF | sign-off of r2 | efbed10 |
| `accum_loop` path group (every path into an entry) | slack >= 0 at SS with OCV | +262.3 ps setup at SS, +14.8 ps hold at FF | `make accum-paths` on r2 | c2fc2b2 |
| clock insertion | <= 350 ps at every flop and SRAM clock pin at SS | mean 284.9 ps, max 368.7 ps: open | targets script on r2 | efbed10 |
| clock-pin slew (sign-off's ASAP7 bar) | <= 60 ps at TT | 197.4 ps, 42 of 8,485 pins over: open | sign-off of r2 | efbed10 |
| port-register skew (sign-off's ASAP7 bar) | within 50 ps of the mean arrival | 61.1 ps, 58 of 951 registers over: open | sign-off of r2 | efbed10 |
| cell slew | Liberty's 320 ps | 2 pins at 325.5 ps: open | sign-off of r2 | efbed10 |
| static IR drop | <= 2.5% per rail | 1.05% (7.3 mV) | sign-off of r2 | efbed10 |
| DRC, LVS, routing | clean | clean, no signal above M7 | sign-off of r2 | efbed10 |
| die area (goal) | <= 27,980 um2 | 27,973 um2 (236.5 x 118.3 um) | sign-off of r2 | efbed10 |
| power on the workload | reported | 44.4 mW (27.3 mW of it the SRAMs, typical view only) | sign-off of r2 | efbed10 |
| 16-member stripe | <= 2,100 cycles | 2,048 (workload); 2,065 worst order (orders) | sign-off of r2 | efbed10 |
| write-notify answer | 3 cycles | exactly 3 on all 76,029 answers | targets script on r2 | efbed10 |
| gate-level runs | all pass | 24 of 24 on both netlists, random starts | sign-off of r2 | efbed10 |
| coverage | 90% of lines and branches | 98.0% lines, 97.1% branches | sign-off of r2 | efbed10 |
| mutants | 85% and 70% | 93.3% (28 of 30), 100% control | sign-off of r2 | efbed10 |
| project faults | each caught | 10 of 10, and the three release faults one by one | `signoff run --only faults` | 27efb90 |
| hand-off views | equal to a fresh build | 5 of 5 (`rebuilt`), pair test within 60 ps | `make views` on r2 | 1031cba |
| size | about 50,000 cells | 55,465 at synthesis, 66,380 placed | sign-off of r2 | efbed10 |
| utilization, outline | 52% at the start, 2:1 | 52.0% at floorplan, 55.8% routed | targets script on r2 | efbed10 |
| SLVT share | <= 28% of cells | 0.1% (97 cells) | targets script on r2 | efbed10 |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: clocks and electrical open, 26 passed | `make signoff` from a clean clone | 73f8e9e |

Closed: the interface specification with the outcome of every collision at a
shared address or resource, the plan, the review table, the ordering
protocol models, the reference model, the full RTL (frozen), the top-level
bench, constraints for both modes, the flow to GDS with its ECO stage and
its checks in CI, the hand-off views with their two-instance test, the
integration notes, the timing triage and thirteen project faults. Sign-off
passes timing, routing, DRC, LVS, the grid, power and drop, gate-level runs,
equivalence, RTL comparison, crossings, coverage and mutants on r2.

Open, each in `signoff/pending` with its figure:

- Clock insertion (368.7 ps at SS), clock-pin slew at TT and the skew of the
  egress output registers. The tree builder puts branch points on the SRAM
  row, which legalization moves into the channels, and some of its nets
  reach across the row (`runs/clock_tree_r2.png`). Three different attempts
  missed: moving the builder's buffers after the fact (r3, four variants),
  stronger buffers and larger leaves with leaves split at the row (r4, r5,
  best tree estimate 301.5 ps at the latest register) and channel buffers
  lifted above the row (r7). Each failed hold in global routing or went over
  the limit, because the global router takes some clock nets that cross the
  row round it on M4 (`runs/clock_tree_r4.rst`, `runs/clock_tree_r5.rst`).
- Hold buffers: the tree stage adds 9,365, nearly all on scan inputs. Chains
  regrouped by clock leaf and a smaller margin for shift paths within one
  leaf net cut them to 4,481 (r6), but r6 then failed global-route hold like
  r3, so the flow keeps r2's chains (commit 0dc1ea9 holds the change).
- Two pins at 325.5 ps slew on the net of one scan flop, which the ECO
  cannot swap to SLVT. An ECO that routes only the touched nets stopped with
  DRT-1231.
- Release 1.0: `signoff run --release` on a clean build has not been made,
  and the release notes are not written.
- Figures that rest on the SRAM's typical-only view are estimates.

## Hand-off views

`make views` builds the views from the final database into
`build/scrb/views`, and `make signoff` builds them too. The small text views
are committed under `views/` and compared with a fresh build by sign-off's
`rebuilt` check; the others are built only.

| view | file | committed |
|---|---|---|
| abstract LEF (pins on their edges, VDD and VSS on the M8 and M9 straps, M1 to M7 obstructed) | `views/scrb.lef` | yes |
| Liberty timing models, functional mode, SS and FF, nominal delays | `views/scrb_SS.lib`, `views/scrb_FF.lib` | yes |
| constraints for integration, by mode | `views/scrb_func.sdc`, `views/scrb_shift.sdc` | yes |
| GDS | `build/scrb/views/scrb.gds` | no |
| gate netlist, without and with physical cells | `build/scrb/views/scrb.v`, `scrb_physical.v` | no |
| SPEF at SS and FF | `build/scrb/views/spef/` | no |
| timing, clock and IR reports | `build/scrb/views/reports/` | no |

`make test-views` places two instances with their rings chained, reads the
LEF and Liberty and compares the port slacks with the block's flat figures
(`doc/flow.rst`, section Hand-off views, gives the 60 ps tolerance and its
reasons). `doc/integration.rst` is written for the chip team.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, the flow through global
placement with the placed-design checks, `signoff run --early` on the placed
database, and the floorplan check with its failing inputs.

| command | what it does |
|---|---|
| `make ci` | what CI runs |
| `make views`, `make test-views` | hand-off views and their two-instance test |
| `make accum-paths` | the worst `accum_loop` paths by lane group at SS and FF |
| `make triage` | sign-off's failing and near-failing endpoints by unit, group, mode and corner |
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
