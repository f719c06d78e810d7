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

Release 1.0.1 of `scrb` is commit 92c81bf, and it is signed off. There
`signoff run --release` gave SIGNOFF PASS with nothing open
(`runs/release_1.0.1.rst`), in a clean clone with the locked limits
beside it, on the layout that `make signoff` had built in the same clone
(run r17). The RTL is frozen at commit c1c9487 (WINDOW_DEPTH 9), and the
layout is that of release 1.0.

The layout of record is run r13 (`runs/route_r13.rst`). Run r17 rebuilt it
with `make signoff` from a clean clone of commit 4906cd3, with an empty HOME
and 8 threads, in 2 h 13 min. It gave the same buffer counts and wire length
as r13 and r15, and every sign-off figure equal to r13's record. The figures
below are those of r17 and its release run.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup at SS, routed, extracted, 5% OCV | 1.0 GHz, slack >= 0 | +23.9 ps (func SS) | sign-off of r17 | 4906cd3 |
| hold at SS and FF | slack >= 0 | +12.0 ps SS, +3.5 ps FF | sign-off of r17 | 4906cd3 |
| `accum_loop` path group (every path into an entry) | slack >= 0 | +208.0 ps setup at SS, +3.5 ps hold at FF | `make accum-paths` on r17 | 4906cd3 |
| clock insertion | <= 350 ps at every flop and SRAM clock pin at SS | mean 260.9 ps, max 304.5 ps | targets script on r17 | 4906cd3 |
| clock-pin slew (sign-off's ASAP7 bar) | <= 60 ps at TT | 53.3 ps, none over | sign-off of r17 | 4906cd3 |
| port-register skew (sign-off's ASAP7 bar) | within 50 ps of the mean arrival | 33.3 ps at SS, none over | sign-off of r17 | 4906cd3 |
| cell slew | Liberty's 320 ps | 319.2 ps, none over | sign-off of r17 | 4906cd3 |
| static IR drop | <= 2.5% per rail | 1.12% VDD (7.8 mV), 1.05% VSS | sign-off of r17 | 4906cd3 |
| DRC, LVS, routing | clean | clean, no signal above M7 (DRC on sign-off's sampled windows, see below) | sign-off of r17 | 4906cd3 |
| die area (goal) | <= 27,980 um2 | 27,973 um2 (236.5 x 118.3 um) | sign-off of r17 | 4906cd3 |
| power on the workload | reported | 45.5 mW (27.3 mW of it the SRAMs, typical view only) | sign-off of r17 | 4906cd3 |
| 16-member stripe (goal) | <= 2,100 cycles | 2,048 (workload), 2,065 in the worst order | sign-off of r17 | 4906cd3 |
| write-notify answer | 3 cycles | exactly 3 on all 75,039 answers | targets script on r17 | 4906cd3 |
| gate-level runs | all pass | 24 of 24 on both netlists, random starts | release run on r17 | 92c81bf |
| coverage | 90% of lines and branches | 98.0% lines, 97.1% branches | release run on r17 | 92c81bf |
| mutants | 85% and 70% | 96.7% (29 of 30), 100% control; the survivor is proved equivalent on the RTL | release run on r17; `make mutant-proofs` | 92c81bf |
| project faults | each caught | 16 of 16 (10 of 10 in `make signoff` of r17 at 4906cd3, before the three collision faults) | release run on r17 | 92c81bf |
| hand-off views | equal to a fresh build, never better than flat timing | 5 of 5 (`rebuilt`); at the top every port reads at or below its flat slack, port groups 1.2 to 10.8 ps below | `make signoff` of r17 | 4906cd3 |
| abstract routed to | no pin-access error, no open net, no violation | 186 of 186 nets routed, 0 violations | `make signoff` of r17 | 4906cd3 |
| scan | at most 320 flops a chain, shift through every chain | 40 chains of 211 to 236 flops, all shift | scan shift script on r17 | 4906cd3 |
| size | about 50,000 cells | 55,461 at synthesis, 61,162 placed | sign-off and targets script of r17 | 4906cd3 |
| utilization, outline | 52% at the start, 2:1 | 52.0% at floorplan, 54.7% routed | targets script on r17 | 4906cd3 |
| SLVT share | <= 28% of cells | 0.3% (194 cells) | targets script on r17 | 4906cd3 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed, 3 not applicable (frozen, antenna, levels) | `make signoff` of r17 | 4906cd3 |
| release | SIGNOFF PASS, nothing open | SIGNOFF PASS, 31 checks passed, 3 not applicable, faults 16 of 16, record 16 of 16, in 42 min | `signoff run --release` on r17 | 92c81bf |

### Release 1.1 in progress

Release 1.1 recovers power and area on the same RTL, outline, targets and
locked bench. The breakdown of r17's layout (`runs/power_area_r17.rst`) put
10.3 of the 18.2 mW of logic power in the clock network and 447 um2 of cell
area in 6,133 hold buffers, 2,779 of them on scan inputs. The flow on main
now restitches the scan chains by clock leaf after the tree, repairs hold
by path class with margins measured on r17 and with the kit's RVT delay
cells, puts `BUFx6f` at the leaves (`BUFx16f` below the accumulator's entry
gates) without dummy loads, and gives the ECO a 315 ps slew bar and hold
swaps of any gate (`runs/recovery_r18.rst`, `doc/flow.rst`).

Release 1.1 is not signed off yet. Run r22, the first routed layout of the
new flow, passed 28 of sign-off's checks and failed the clock-pin slew at
TT below the accumulator's gates (84.97 ps against 60 ps), besides the
committed views and record figures, which are still r13's
(`runs/route_r22.rst`). Run r23 built the corrected flow (commit
e77417e) from r22's placement and passed every check but those two.

| figure | target of release 1.1 | release 1.0.1 (r17, 4906cd3) | run r23 (e77417e) |
|---|---|---|---|
| logic power on the workload (total, SRAMs) | at most 16.4 mW | 18.2 mW (45.5, 27.3) | 15.97 mW (43.27, 27.30) |
| `cell_area_um2` | at most 8,148 um2 | 8,577.6 um2 | 8,123.1 um2 |
| hold cells | at most 2,525 | 6,133 | 1,495 |
| setup at SS | at least +20 ps | +23.9 ps | +20.5 ps |
| hold at SS and FF | at least +3.5 ps | +12.0, +3.5 ps | +11.8, +2.55 ps (missed) |
| worst cell slew | at most 315 ps | 319.2 ps | 307.6 ps |
| clock-pin slew at TT | at most 60 ps | 53.3 ps | 58.2 ps |
| static IR drop, SRAMs at 4 mW | at most 2.5% | 1.12% | 1.21% |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | 29 passed; views and record still r13's |

Hold at FF misses the release's +3.5 ps on one shift hop driven by its
register, which the ECO cannot slow (`runs/route_r22.rst`).

Open for release 1.1: the views and record figures of the new layout must
be committed, a clean `make signoff` must rebuild it with SIGNOFF PASS, and
`signoff run --release` must pass with nothing open in the same clone.
Releases 1.0 and 1.0.1 stay buildable from their tags (v1.0, v1.0.1). The
lock check of such a build compares with the locked limits and bench of its
own time, so it needs the lock of that release beside the checkout.

### Changes from release 1.0

Release 1.0.1 changes no RTL, floorplan or flow setting, and its layout is
release 1.0's. It corrects the hand-off and the verification where a chip
team would find them short.

- The Liberty models no longer read better than the block. Release 1.0's
  two-instance test read the inputs up to 58.8 ps better than the block's
  flat timing at SS. Up to 43 ps of that came from the nominal models, and
  the rest from port clocks that did not follow the test's later clock
  arrival at the pins. Each port's setup, hold and clock-to-output
  arcs now carry the difference, measured on one instance of the nominal
  model, and the hand-off SDC takes the top's own clock arrival at the pins
  (`scrb_clock_pin`). The two-instance test fails when a port reads better
  than flat or a port group more than 15 ps below it, and it fails on the
  nominal model (`doc/flow.rst`, sections Timing models and Integration
  test).
- The abstract LEF opens a window round each pin in its M1 to M7
  obstruction, and `make test-abstract` routes the ring link, the clocks and
  resets and both write-notify ports of two instances to their pins. The
  router reported release 1.0's whole-block obstruction clean while every
  wire ended inside it, so the test also fails on any wire inside an
  obstruction.
- The surviving `z_zeros` mutant is proved equivalent on
  `rtl/scrb_localizer.sv` itself, in place of hand models of its stages
  (`runs/mutants.rst`).
- The four outcomes of the interface specification that no run showed are
  now shown. The top-level bench shows the entry timer at its largest
  setting, a push as a stripe leaves a full queue and a RETRY_LIMIT write in
  a commit cycle, the window timer unit bench shows the stripe timer at its
  largest setting, and a proof on `rtl/scrb_regs.sv` shows every counter
  wrapping to 0. Each fails on an RTL copy with its outcome changed, the
  first three as project faults of sign-off.
- `runs/worst_paths_r13.rst` gives the worst setup and hold paths of each
  mode, corner, port group and the `accum_loop` group, from r17's sign-off.

Release 1.0 is commit e72e33a (tag v1.0), signed off by its release run on
r15's build of the same layout (`runs/signoff_release.rst`).

Closed: the interface specification with the outcome of every collision at
a shared address or resource, the plan and its as-built floorplan and clock
structure, the review table, the ordering protocol models, the reference
model, the full RTL (frozen), the top-level bench and fourteen unit benches,
constraints for both modes, the flow from RTL to GDS with its ECO stage, the
timing triage, the hand-off views with their two-instance and routing
tests, the integration notes, sixteen project faults and the release notes
(`doc/release.rst`). Sign-off's pending list is empty.

Known limits, which sign-off passes but which integration should know
(`doc/release.rst`, section Known limits):

- The SRAM has a typical view only, so its paths, its power (27.3 mW of the
  45.5 mW) and the IR drop are estimates. The IR analysis takes each SRAM
  at 4 mW. With each at the workload's 6.8 mW the drop is 1.14% on r17's
  layout and 1.23% on r22's (`make ir-sram-workload`).
- Thin margins: hold at FF is +3.5 ps (`scan_in[27]` to an accumulator
  entry's scan input), the worst cell slew is 319.2 ps against 320 ps, and
  the die is 7 um2 inside its goal.
- Sign-off's DRC deck ran on 58 of the die's 288 windows in the release run
  and leaves 41,078 markers in 16 rules that stock blocks break too. Two
  more draws (`signoff run --only drc --seed 1` and `--seed 2`, 58 windows
  each) passed on release 1.0's identical layout. The whole die has not been
  run through the deck.
- Sign-off's equivalence and RTL checks compare with `scan_en` low and leave
  the scan outputs out. The scan shift script shifts a pattern through
  every chain of the final netlist instead.
- The routing test covers the ring link, clocks, resets and write-notify
  ports (186 nets), not the ingress, egress, fetch or scan ports, and the
  routed pair is not checked against the block's GDS.
- The models' output arcs read 3 to 11 ps below the flat slack, because the
  flat timing credits the clock path that the launching register shares
  with its reference register, which a single arc cannot carry.
- Scan chains keep the membership of their stitching after global
  placement, so some hops are long (100 um from `eg_tdata[29]` to
  `mem_wdata_q[76]`).
- The targets script reads the newest sign-off parasitics under
  `build/signoff/`, so it must run after the sign-off run of the same
  layout, as `make signoff` does.
- Parts of three collision checks rest on what the ports cannot show. The
  bench's step for a push as a stripe leaves a full queue assumes that the
  core takes a push at the edge at which it would take a read. A stripe
  timer that wraps at its largest value instead of stopping passes the
  window timer bench, because the stripe expires as the timer reaches the
  setting, and that bench measures at the window's ports rather than at
  ingress. The counter proof reads the counter registers, so a ring read
  after the wrap is not checked.


## Hand-off views

`make views` builds the views from the final database into
`build/scrb/views`, and `make signoff` builds them too. The small text views
are committed under `views/` and compared with a fresh build by sign-off's
`rebuilt` check; the others are built only.

| view | file | committed |
|---|---|---|
| abstract LEF (pins on their edges, VDD and VSS on the M8 and M9 straps, M1 to M7 obstructed but for a window round each pin) | `views/scrb.lef` | yes |
| Liberty timing models, functional mode, SS and FF, brought to the flat timing at every port | `views/scrb_SS.lib`, `views/scrb_FF.lib` | yes |
| constraints for integration, by mode | `views/scrb_func.sdc`, `views/scrb_shift.sdc` | yes |
| GDS | `build/scrb/views/scrb.gds` | no |
| gate netlist, without and with physical cells | `build/scrb/views/scrb.v`, `scrb_physical.v` | no |
| SPEF at SS and FF | `build/scrb/views/spef/` | no |
| timing, clock and IR reports | `build/scrb/views/reports/` | no |

`make test-views` places two instances with their rings chained, reads the
LEF and Liberty and compares the port slacks with the block's flat figures.
No port may read better than flat, and no port group more than 15 ps below
it. `make test-abstract` routes the same pair's ring link, clocks, resets and
write-notify ports to the abstract's pins (`doc/flow.rst`, section Hand-off
views). `doc/integration.rst` is written for the chip team.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the reference
model's tests, the unit benches and their failing input, the mutant proof,
the timing triage's and the path excerpts' failing inputs, the flow through global placement with the
placed-design checks, `signoff run --early` on the placed database, the
floorplan check with its failing inputs, and the sign-off command's lock,
design, bench, coverage and mutant checks.

| command | what it does |
|---|---|
| `make ci` | what CI runs |
| `make unit-benches`, `make test-unit-benches` | the fourteen unit benches, and the same on an RTL copy with a planted SRAM fault, which must fail |
| `make views`, `make test-views`, `make test-abstract` | hand-off views, their two-instance timing test and the route to the abstract's pins |
| `make mutant-proofs` | the proof on the RTL that the surviving localizer mutant changes no result, and its two failing inputs |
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
built-in slang front end, OpenROAD, Verilator, Icarus Verilog, SymbiYosys
with Z3, KLayout and Python 3, and `$PYTHON_EXE` must name a Python with the klayout module for
the routed layout picture. `make model` needs Debian's `rumur`. From an
empty folder `make signoff` took 2 h 13 min on 8 cores in r17, 41 min of it
in detailed routing and 20 min in sign-off. `signoff run signoff/scrb.toml
--release` then took 42 minutes, and it needs the locked limits beside the
checkout for its lock check. `make views` and both view tests need OpenSTA's
`sta` as well.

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
