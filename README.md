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

![Cells of the layout of record by unit, with the four SRAMs](runs/layout_r13_units.png)

The SRAM row is on the south edge of the east half (P0, channel, Q0, P1,
channel, Q1), the ingress ports and lane groups on the west, the accumulator
between them, and the localizer, egress and lock table by their east pins.
The clock tree of the same layout is in `runs/clock_tree_r13.png`.

## Status

Release 1.0 of `scrb` is commit e72e33a, and it is signed off. There
`signoff run --release` gave SIGNOFF PASS with nothing open
(`runs/signoff_release.rst`), in a clean clone with the locked limits
beside it, on the layout that `make signoff` had built in the same clone.
The RTL is frozen at commit c1c9487 (WINDOW_DEPTH 9).

The layout of record is run r13 (`runs/route_r13.rst`). Run r15 rebuilt it
with `make signoff` from a clean clone of commit 10f11cf, with an empty HOME
and 8 threads, in 2 h 19 min. It gave the same buffer counts and wire length
at every stage, and every sign-off figure equal to r13's record. The figures
below are those of r15 and its release run.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup at SS, routed, extracted, 5% OCV | 1.0 GHz, slack >= 0 | +23.9 ps (func SS) | sign-off of r15 | 10f11cf |
| hold at SS and FF | slack >= 0 | +12.0 ps SS, +3.5 ps FF | sign-off of r15 | 10f11cf |
| `accum_loop` path group (every path into an entry) | slack >= 0 | +208.0 ps setup at SS, +3.5 ps hold at FF | `make accum-paths` on r15 | 10f11cf |
| clock insertion | <= 350 ps at every flop and SRAM clock pin at SS | mean 260.9 ps, max 304.5 ps | targets script on r15 | 10f11cf |
| clock-pin slew (sign-off's ASAP7 bar) | <= 60 ps at TT | 53.3 ps, none over | sign-off of r15 | 10f11cf |
| port-register skew (sign-off's ASAP7 bar) | within 50 ps of the mean arrival | 33.3 ps at SS, none over | sign-off of r15 | 10f11cf |
| cell slew | Liberty's 320 ps | 319.2 ps, none over | sign-off of r15 | 10f11cf |
| static IR drop | <= 2.5% per rail | 1.12% VDD (7.8 mV), 1.05% VSS | sign-off of r15 | 10f11cf |
| DRC, LVS, routing | clean | clean, no signal above M7 (DRC on sign-off's sampled windows, see below) | sign-off of r15 | 10f11cf |
| die area (goal) | <= 27,980 um2 | 27,973 um2 (236.5 x 118.3 um) | sign-off of r15 | 10f11cf |
| power on the workload | reported | 45.5 mW (27.3 mW of it the SRAMs, typical view only) | sign-off of r15 | 10f11cf |
| 16-member stripe (goal) | <= 2,100 cycles | 2,048 (workload), 2,065 in the worst order | sign-off of r15 | 10f11cf |
| write-notify answer | 3 cycles | exactly 3 on all 75,039 answers | targets script on r15 | 10f11cf |
| gate-level runs | all pass | 24 of 24 on both netlists, random starts | sign-off of r15 | 10f11cf |
| coverage | 90% of lines and branches | 98.0% lines, 97.1% branches | sign-off of r15 | 10f11cf |
| mutants | 85% and 70% | 93.3% (28 of 30) at the release, 96.7% (29 of 30) with the new protocol step, 100% control | sign-off of r15; `signoff run --only bench,coverage,mutants` | 10f11cf; 164b835 |
| project faults | each caught | 10 of 10, 13 of 13 at the release | sign-off of r15, release run | 10f11cf, e72e33a |
| hand-off views | equal to a fresh build | 5 of 5 (`rebuilt`), pair test within 60 ps | `make signoff` of r15 | 10f11cf |
| scan | at most 320 flops a chain, shift through every chain | 40 chains of 211 to 236 flops, all shift | scan shift script on r15 | 10f11cf |
| size | about 50,000 cells | 55,461 at synthesis, 61,162 placed | sign-off and targets script of r15 | 10f11cf |
| utilization, outline | 52% at the start, 2:1 | 52.0% at floorplan, 54.7% routed | targets script on r15 | 10f11cf |
| SLVT share | <= 28% of cells | 0.3% (194 cells) | targets script on r15 | 10f11cf |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed, 3 not applicable (frozen, antenna, levels) | `signoff run --release` on r15 | e72e33a |
| sign-off after the release | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed, mutants 29 of 30 | `signoff run` on r15's layout | 86b083c |

Every step of r15's `make signoff` passed but one: sign-off's
`record` check compared the figures with the committed record, which was
still r2's, and failed on cell area, power and wire length. Commit e72e33a
records r13's figures, which r15 matched to the last digit, and the release
run passed `record` 16 of 16.

Closed: the interface specification with the outcome of every collision at
a shared address or resource, the plan and its as-built floorplan and clock
structure, the review table, the ordering protocol models, the reference
model, the full RTL (frozen), the top-level bench and thirteen unit benches,
constraints for both modes, the flow from RTL to GDS with its ECO stage, the
timing triage, the hand-off views with their two-instance test, the
integration notes, thirteen project faults and the release notes
(`doc/release.rst`). Sign-off's pending list is empty.

Known limits, which sign-off passes but which integration should know
(`doc/release.rst`, section Known limits):

- The SRAM has a typical view only, so its paths, its power (27.3 mW of the
  45.5 mW) and the IR drop are estimates. The IR analysis takes each SRAM
  at 4 mW, and the drop at the workload's 6.8 mW each has not been computed.
- Thin margins: hold at FF is +3.5 ps (`scan_in[27]` to an accumulator
  entry's scan input), the worst cell slew is 319.2 ps against 320 ps, and
  the die is 7 um2 inside its goal.
- Sign-off's DRC deck ran on 58 of the die's 288 windows in the release run
  and leaves 41,078 markers in 16 rules that stock blocks break too. Two
  more draws (`signoff run --only drc --seed 1` and `--seed 2`, 58 windows
  each) passed as well. The whole die has not been run through the deck.
- Sign-off's equivalence and RTL checks compare with `scan_en` low and leave
  the scan outputs out. The scan shift script shifts a pattern through
  every chain of the final netlist instead.
- Two mutants of sign-off's draw survived the top-level bench at the
  release: entry 7's term of `u_window.free_any` held at 0, and one
  inverted term of the localizer's group compare. After the release, a new
  step of the bench's protocol run catches the first (29 of 30, commit
  164b835), and `make mutant-proofs` proves the second equivalent at the
  localizer's results (`runs/mutants.rst`).
- The Liberty models carry nominal delays, and a top reading them sees the
  inputs up to 53 ps more optimistically than the block's flat timing. The
  two-instance test allows 60 ps.
- Scan chains keep the membership of their stitching after global
  placement, so some hops are long (100 um from `eg_tdata[29]` to
  `mem_wdata_q[76]`).
- The targets script reads the newest sign-off parasitics under
  `build/signoff/`, so it must run after the sign-off run of the same
  layout, as `make signoff` does.
- A 32-bit counter's wrap, a timer at its largest setting, a push in the
  cycle that a stripe leaves a full queue and a retry-limit write in a
  commit cycle are specified but not shown by a bench run.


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

The test command is `make ci`, which `.ci/run` calls. It runs the reference
model's tests, the unit benches and their failing input, the timing
triage's failing inputs, the flow through global placement with the
placed-design checks, `signoff run --early` on the placed database, the
floorplan check with its failing inputs, and the sign-off command's lock,
design, bench, coverage and mutant checks.

| command | what it does |
|---|---|
| `make ci` | what CI runs |
| `make unit-benches`, `make test-unit-benches` | the thirteen unit benches, and the same on an RTL copy with a planted SRAM fault, which must fail |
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
empty folder `make signoff` took 2 h 19 min on 8 cores in r15, 44 min of it
in detailed routing and 25 min in sign-off. `signoff run signoff/scrb.toml
--release` then takes about 48 minutes, and it needs the locked limits
beside the checkout for its lock check.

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
