# Honeyguide-SCRB

Honeyguide-SCRB is the RAID 6 parity-verify scrub engine of a RAID-on-chip
controller. Member strips of a stripe arrive from the fetch engine on two
128-bit AXI4-Stream ports, every beat is folded into a P and a Q syndrome in
GF(2^8), and the syndromes are stored in SRAM and reduced to one verdict a
stripe: clean, P bad, Q bad, data strip z or uncorrectable. A status record,
and a correction strip where one exists, leave on a 128-bit egress port. A
four-entry lock table answers host write notifies in exactly three cycles and
requeues stripes that a write made stale. The block is one flat ASAP7 macro,
`scrb`, with four 256x128 SRAMs, at 1.0 GHz at the SS corner. A 1.1 GHz
grade of release 1.1's RTL, pins and outline, `scrb_1100`, is laid out but
not released (section The 1.1 GHz grade).

![Cells of the layout of record by unit, with the four SRAMs](runs/layout_r31_units.png)

The SRAM row is on the south edge of the east half (P0, channel, Q0, P1,
channel, Q1), the ingress ports and lane groups on the west, the accumulator
between them, and the localizer, egress and lock table by their east pins.
The clock tree of the same layout (run r31) is in `runs/clock_tree_r31.png`.

## Status

The RTL is frozen at commit 4bc9626, which mends three reset boundaries of
release 1.1 (section Changes in release 1.1.1). Its layout of record is run
r31 (`runs/route_r31.rst`), built by the flow of commit b915f01 in the same
die, core, pins and supply straps as release 1.1: the abstract equals
release 1.1's but for its header line. The views of r31 are committed at
20e89dd. The record run of sign-off on r31 at 20e89dd, with those views
in place, gave SIGNOFF PASS: 30 checks passed, and frozen, antenna
and levels had nothing to judge (`runs/route_r31.rst`).

r31 itself was rebuilt from clock tree synthesis on the placement of run
r29. Run r32, `make signoff` in a clean clone of commit 7613c28 from an
empty build folder at 8 threads, exited with status 0 in 2 h 03 min. Every
database of its flow, from synthesis to the final one, has the hash of
r31's, and its sign-off gave SIGNOFF PASS with 31 checks passed and 16 of 16
record figures matched (`runs/route_r31.rst`, section r32). The later
commits change documents and comments and add the fetch order study
(`make orders-rate`), which builds nothing of the layout.

Release 1.1.1 is commit d087eb7, the mended RTL with layout r31: in the
copy of r31's build that the record run used, moved to d087eb7, `signoff run signoff/scrb.toml
--release` gave SIGNOFF PASS with nothing open in 38 minutes, 31 checks
passed, all nineteen project faults caught and 16 of 16 record figures
matched (`runs/route_r31.rst`). Release 1.1.1 is signed off. Release 1.2,
the 1.1 GHz grade, is not made (section The 1.1 GHz grade).

Release 1.0.1 is commit 92c81bf, signed off by
`signoff run --release` with nothing open (`runs/release_1.0.1.rst`) on r17,
the clean rebuild of its layout of record r13 at commit 4906cd3. Release 1.1
is commit b35ce5c, signed off by its release run with nothing open
(`runs/release_1.1.rst`) after r25, the clean rebuild of r24 at b637b8d.

The mended layout beside release 1.1. r31's figures are those of its record
run unless the row names another source. Release 1.1's are r24's sign-off in
`make signoff` at commit 00e6800 and the record run of the same layout
(`runs/route_r24.rst`).

| target | limit | r31: RTL 4bc9626, flow b915f01 | release 1.1: r24 at 00e6800 | from |
|---|---|---|---|---|
| setup at SS, routed, extracted, 5% OCV | 1.0 GHz, slack >= 0; release 1.1: >= +20 ps | +41.6 ps (`fr_ready` into a clock gate's enable) | +20.5 ps | sign-off |
| hold at SS, TT and FF | slack >= 0; release 1.1: >= +3.5 ps | +16.8, +12.1, +8.3 ps | +24.4, +15.8, +8.3 ps | sign-off |
| hold on port paths | release 1.1: >= +10 ps | +26.3 ps at FF (`wn0_stripe[13]`), outputs +34.8 ps (`eg_tdata[74]`) | +23.9 ps at FF (`scan_in[9]`) | views' flat timing, sign-off |
| `scan_en` in the shift mode | timed, slack >= 0 | setup +4,791 ps at SS (into `u_ring.data[14]`, under the one-period bound), hold +61.2 ps at FF | not timed (held at 1) | sign-off passes the shift mode; figures from OpenSTA on sign-off's parasitics of the record run |
| `accum_loop` path group (every path into an entry) | slack >= 0 | +165.1 ps setup at SS, +8.3 ps hold at FF | +219.3 ps setup at SS, +11.6 ps hold at FF | `make accum-paths`, sign-off |
| clock insertion | <= 350 ps at every flop and SRAM clock pin at SS | mean 248.5 ps, max 283.8 ps | mean 257.8 ps, max 312.5 ps | targets script |
| clock-pin slew (sign-off's ASAP7 bar) | <= 60 ps at TT | 58.99 ps | 58.2 ps | sign-off |
| port-register skew (sign-off's ASAP7 bar) | within 50 ps of the mean arrival | 31.4 ps at SS | 37.9 ps at SS | sign-off |
| cell slew | Liberty's 320 ps; release 1.1: <= 315 ps | 314.8 ps | 307.6 ps | sign-off |
| static IR drop, 4 mW added to each SRAM (6.8 mW a SRAM) | <= 2.5% per rail | 1.04% VDD (7.3 mV), 0.99% VSS | 1.21% VDD (8.5 mV), 1.10% VSS | sign-off |
| static IR drop, 6.8 mW added to each SRAM (9.6 mW a SRAM) | reported | 1.07% VDD (7.5 mV), 1.01% VSS | 1.24% VDD (8.7 mV), 1.12% VSS | `make ir-sram-workload` |
| DRC, LVS, routing | clean | clean, no signal above M7 | clean, no signal above M7 | sign-off (DRC on its sampled windows, see below) |
| die area (goal), outline and pins | <= 27,980 um2 | 27,973 um2, release 1.1's die, core and pins | 27,973 um2 (236.5 x 118.3 um) | sign-off, `make test-slot` |
| power on the workload | reported | 43.02 mW (SRAMs 27.30) | 43.27 mW (SRAMs 27.30) | sign-off |
| logic power (power less the SRAMs' share) | release 1.1: <= 16.4 mW | 15.72 mW | 15.97 mW | sign-off |
| standard-cell area (`cell_area_um2`) | release 1.1: <= 8,148 um2 | 8,127.1 um2 | 8,123.1 um2 | sign-off |
| hold cells (cells of hold repair, by name) | release 1.1: <= 2,525 | 1,550 | 1,495 | instance names of the final database |
| clock buffers | reported | 705, 21 of them from the far-leaf rule, and 4 SRAM clock buffers | 738 | instance names of the final database |
| routed wire | reported | 405,490 um | 415,665 um | sign-off |
| 16-member stripe (goal) | <= 2,100 cycles | 2,048 (workload), 2,065 in the worst order | the same | sign-off |
| write-notify answer | 3 cycles | exactly 3 on all 75,039 answers | the same | targets script |
| gate-level runs | all pass | 24 of 24 on both netlists | 24 of 24 | sign-off |
| coverage | 90% of lines and branches | 98.0% lines, 97.2% branches | 98.0%, 97.1% | sign-off |
| mutants | 85% and 70% | 96.7% (29 of 30), 100% control; the survivor is proved equivalent on the RTL | the same | sign-off, `make mutant-proofs` |
| project faults | each caught | 16 of 16 (record run) | 16 of 16 (release run at b35ce5c) | sign-off |
| hand-off views | equal to a fresh build, never better than flat timing | 5 of 5 (`rebuilt`); port groups 1.3 to 11.5 ps below flat | 5 of 5; 1.2 to 11.5 ps below flat | sign-off, `make test-views` |
| abstract routed to | no pin-access error, no open net, no violation | 186 of 186 nets, 0 violations | 186 of 186 nets, 0 violations | `make test-abstract` |
| scan | at most 320 flops a chain, shift through every chain | 40 chains of 197 to 236 flops, all shift | 40 chains of 198 to 236 flops, all shift | scan shift script |
| size | about 50,000 cells | 55,460 at synthesis, 55,729 placed | 55,461 at synthesis, 56,009 placed | sign-off, targets script |
| utilization, outline | 52% at the start, 2:1 | 52.1% at floorplan, 52.9% routed | 52.0% at floorplan, 52.9% routed | targets script |
| SLVT share | <= 28% of cells | 0.1% (72 cells) | 0.2% (87 cells) | targets script |
| sign-off | SIGNOFF PASS | SIGNOFF PASS in the record run at 20e89dd (30 passed); frozen, antenna, levels n/a | SIGNOFF PASS in `make signoff` of r25 at b637b8d (31 passed) | sign-off |
| release | SIGNOFF PASS, nothing open | release 1.1.1: SIGNOFF PASS, 31 passed, faults 19 of 19, record 16 of 16, in 38 min (at d087eb7) | SIGNOFF PASS, 31 passed, faults 16 of 16, in 49 min (at b35ce5c) | `signoff run --release` |

The hold on port paths is the worst minimum slack over the ports in the
flat timing that `make views` builds from the same layout and extraction.
r31's project scripts (scan shift, four-state check, targets, the views'
pair test, the routed abstract, the accumulate paths and the IR drop at the
SRAMs' workload power) ran in its `make signoff` and passed.

### Changes in release 1.1.1

The RTL changes at three reset boundaries, found after release 1.1:

- `eg_tvalid` and `ring_out_valid` took only the registered reset, so at
  the first edge that samples the reset pin low they still loaded as in
  normal operation. A node reset alone as a core access completed sent a
  reply header without its data flit, and the next node misread the packets
  after it. A beat waiting on egress with `eg_tready` low stayed valid after
  that edge and could be taken from a stripe that the reset then lost. Both
  now also take the pin, as the other four handshake outputs did.
- The core cleared the ring reply (`x_rdata`, `x_err`) at the edge of a
  core reset that cleared `x_ack`, while the ring node may take the reply
  up to two ring cycles later. A STATUS read answered as a reset began then
  returned 0 without the error bit, and near the capture edge the reply
  changed inside the crossing bound. The reply now has no reset and holds
  until the next request is captured.
- The shift mode held `scan_en` at 1, so no sign-off mode timed it. It is
  now free in the shift mode, with a budget on both clocks.

New tests fail on the RTL of release 1.1 and on a patch that takes each
mend out (three project faults): the top-level bench's core and ring reset
runs check both valid outputs from the first edge of a reset, hold a record
and a correction beat on egress into a core reset, and reset a node alone
at every ring edge of a local read, a core read and a push that it holds;
the ring unit bench resets the core in each core cycle from `x_ack` to the
node's capture of a STATUS read.

The mended netlist is 16.5 um2 larger, and at 52% it would need a die of
28,005 um2 against the goal's 27,980. The block therefore keeps release
1.1's die and core (52.1% at the floorplan) and release 1.1's pins, placed
at the floorplan from its abstract, so that it drops into the same slot.
Three flow settings came from runs r28 and r29 (`runs/route_r31.rst`): far
registers of a clock leaf get a leaf buffer of their own, a buffer that
drives clock gates alone across more than 75 um becomes `BUFx16f`, and
global routing splits nets of more than 100 loads. The hand-off models give
an output two clock-to-output arcs where one cannot serve both setup and
hold.

### Changes from release 1.0.1

The RTL, synthesis, floorplan, pins, placement and port budgets are those
of release 1.0.1. The breakdown of its layout (`runs/power_area_r17.rst`)
put 10.3 of the 18.2 mW of logic power in the clock network and 447 um2 of
cell area in 6,133 hold cells, 2,779 of them on scan inputs, and each lever
was judged after the tree or at global routing (`runs/recovery_r18.rst`).

- Scan chains are dealt out again by clock leaf after the tree. Each chain
  keeps its first and last flop, takes whole leaves, west to east, and
  orders them from the latest clock arrival to the earliest, so that no
  shift hop captures later than it launches and no lock-up latch is needed.
  Hops between leaves fell from 2,446 to 591 and shift wire from 83.0 to
  38.7 mm.
- Hold is repaired by path class (ports and SRAMs, registers, scan hops
  within a leaf) with margins measured on r17's estimate against sign-off's
  extraction, and with the kit's RVT delay cells `HB1xp67` to `HB4xp67`.
  Hold cells fell from 6,133 to 1,495.
- Clock leaves driving registers alone are `BUFx6f` (`BUFx16f` below the
  accumulator's entry gates, where `BUFx6f` leaves broke the 60 ps
  clock-pin slew bar in r22), and the tree has no dummy loads. Clock
  buffer power fell from 4.70 to 3.40 mW.
- The ECO keeps every pin 5 ps inside the 320 ps slew limit, slows any gate
  that drives a hold miss to its RVT twin, and makes a scan register that
  drives a hold miss directly RVT when its paths keep 30 ps of setup. In
  r23 one such shift hop kept 2.55 ps at FF; in r24 the swap took sign-off's
  worst hold at FF to +8.3 ps.
- The static IR drop with 6.8 mW added to each SRAM is computed in
  `make signoff` (`make ir-sram-workload`) and is no longer a known limit.

Tried and dropped: power recovery at global routing (25 minutes for 0.1% of
area) and gating of the reset-over-enable registers in synthesis (a new
placement with setup +0.5 ps at global routing against +40.2 ps), both in
`runs/recovery_r18.rst`. The setup margin at SS fell from +23.9 to
+20.5 ps on the window's `entry_map` paths, whose capture registers sit under
faster leaves in r23 and r24; it meets the release's +20 ps with 0.5 ps to
spare.

Releases 1.0 and 1.0.1 stay buildable from their commits (section
Releases).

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
  Release 1.1's are in `runs/worst_paths_r24.rst`, from r25's sign-off.

Release 1.0 is commit e72e33a, signed off by its release run on
r15's build of the same layout (`runs/signoff_release.rst`).

Closed: the interface specification with the outcome of every collision at
a shared address or resource, the plan and its as-built floorplan and clock
structure, the review table, the ordering protocol models, the reference
model, the full RTL (frozen at 4bc9626), the top-level bench and fourteen
unit benches, constraints for both modes with `scan_en` timed in the shift
mode, the flow from RTL to GDS with its ECO stage, the timing triage, the
hand-off views with their two-instance and routing tests, the integration
notes, sixteen project faults and the release notes (`doc/release.rst`).
Sign-off's pending list holds only the 1.1 GHz grade's `core_reset` items.

Known limits, which sign-off passes but which integration should know
(`doc/release.rst`, section Known limits):

- The SRAM has a typical view only, so its paths and its power are
  estimates. The view gives 2.8 mW a SRAM on the workload, and sign-off
  adds the locked `macro_mw` of 4 mW to each SRAM instance (the `[power]`
  section of the tool's layout help, and the SRAM lines of its IR script in
  r31's release run). The IR figure of sign-off therefore counts 6.8 mW a
  SRAM, more than the 4 mW of the requirements, and 16 mW of the SRAMs'
  27.30 mW on the workload come from that setting. `make ir-sram-workload`
  adds 6.8 mW, so it counts 9.6 mW a SRAM. Records of runs before r31 call
  the setting the SRAM's whole power.
- Thin margins on r31: clock-pin slew is 58.99 ps against sign-off's 60 ps,
  cell slew 314.8 ps against release 1.1's own bar of 315 ps (Liberty's
  limit is 320 ps), hold at FF +8.3 ps, and the die is 7 um2 inside its
  goal with a starting utilization of 52.1%.
- Sign-off's DRC deck runs on 58 of the die's 288 windows and leaves about
  40,000 markers in 15 or 16 rules that stock blocks break too (40,565 in
  r31's record run). Six more draws on r31 (`signoff run --only drc
  --seed 1` to `--seed 6`, 58 windows each) passed. The draws overlap, so
  with the record run's draw they cover about 160 of the 288 windows. The
  whole die has not been run through the deck.
- The interface specification's throughput figures for orders in which
  both ports draw on both open granules, and its 16-member figure in every
  order, rest on two fetch rules on the order in which granules open, which
  the block does not check. In run o1 (`runs/fetch_orders_rate.rst`) two
  orders that break them kept every record correct but took up to 2,547
  cycles a 16-member stripe. The bound is measured on the bench's fetch
  model in that run, not proved.
- Sign-off's equivalence and RTL checks compare with `scan_en` low and leave
  the scan outputs out. The scan shift script shifts a pattern through
  every chain of the final netlist instead.
- The routing test covers the ring link, clocks, resets and write-notify
  ports (186 nets), not the ingress, egress, fetch or scan ports, and the
  routed pair is not checked against the block's GDS.
- The models' output arcs read up to 11.5 ps below the flat slack, because the
  flat timing credits the clock path that the launching register shares
  with its reference register, which a single arc cannot carry. Where the
  setup and hold needs of an output cannot share one arc, the model carries
  two (none in r31's views, one in r28's).
- Scan chains are dealt out by clock leaf after the tree, but between
  leaves 591 hops remain, and their hold rests on the ordering of the
  leaves and on hold cells rather than on lock-up latches.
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
- The new reset checks have weaknesses of their own. The egress case holds
  a beat at two points (the record and about the fortieth correction beat),
  not at a beat that first becomes valid at the reset's first edge. The top
  bench's STATUS reads run with STATUS at 0, so only the ring unit bench
  sees a reply cleared by the reset, and that bench runs at one clock pair.
  The node-reset sweep takes its range of edges from a trial run just before
  it. A node reset at the edge where it takes a header still loses that
  header, which the specification rules out by resetting a node alone only
  while no packet is on its links.


## The 1.1 GHz grade

`scrb_1100` is release 1.1's RTL, netlist, pins and outline at a core
clock of 909 ps at SS, with the port budgets of the requirements in absolute time
(`constraints/scrb_1100/`, `signoff/scrb_1100.toml`). Figures are those of
run g3 at commit d656bf0 (`runs/route_g3.rst`), sign-off's record run with
its views in place, unless the row names another source.

| target | limit | g3 | from |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | >= +10 ps | +20.9 ps (`wn1_stripe[2]` into `u_lock.sample_stripe[0][34]`), +38.6 ps between registers | sign-off |
| setup on SRAM paths (estimate, typical view) | >= +20 ps | +347.9 ps | sign-off's timing tables |
| `accum_loop` setup at SS | reported | +224.6 ps | `make accum-paths` |
| hold at SS, TT and FF | >= +3.5 ps | +20.3, +18.3, +9.3 ps | sign-off |
| hold on port paths | >= +10 ps | +28.4 ps at FF (`scan_in[5]`) | sign-off's timing tables |
| cell slew | <= 315 ps | 284.8 ps | sign-off |
| clock-pin slew, port-register skew | <= 60 ps at TT, <= 45.45 ps | 55.0 ps, 41.4 ps at SS | sign-off |
| clock insertion | <= 350 ps at every flop and SRAM clock pin at SS | mean 247.9 ps, max 295.6 ps (SRAMs 203.2 ps) | targets script |
| utilization at floorplan, outline | <= 52.0%, the 1.0 GHz grade's | 52.0% (52.011%), 53.0% routed, the same die and core | floorplan check, targets script |
| same slot | abstract equal to `views/scrb.lef` | equal but for the header line | `make test-slot` |
| static IR drop, 4 mW added to each SRAM (7.1 mW a SRAM) | <= 2.5% per rail | 0.90% VDD, 1.14% VSS | sign-off |
| static IR drop, 7.1 mW added to each SRAM (10.2 mW a SRAM) | reported | 0.93% VDD, 1.16% VSS | `make LEVEL=scrb_1100 ir-sram-workload` |
| logic power (power less the SRAMs' share) | <= 18.4 mW | 17.48 mW (45.85 total, SRAMs 28.38) | sign-off |
| `cell_area_um2` | <= 8,577.6 um2 | 8,130.4 um2 | sign-off |
| hold cells, SLVT share | <= 2,525, <= 28% of cells | 1,345, 0.5% (288 cells) | `make breakdown` (`runs/power_area_g3.rst`) |
| hand-off views | pair test, abstract route | pair passes at SS and FF (port groups 1.2 to 13.0 ps below flat), 186 of 186 nets routed | `make test-views`, `make test-abstract` |
| 16-member stripe, write-notify answer | <= 2,100 cycles, 3 cycles | 2,048 cycles; exactly 3 on all 73,790 answers | sign-off, targets script |
| bench, coverage, mutants, gate-level runs | pass | `+test=core_reset` fails at the grade's clock (pending) | sign-off |
| sign-off | SIGNOFF PASS | 26 checks passed; bench, coverage, mutants and gatesim failed on `core_reset` only, all in `tb/pending` | sign-off |

How the grade was closed:

- Synthesis at 909 ps gives release 1.1's netlist, since the flow's ABC
  script has no delay target. Of thirteen depth-oriented mappings, none
  that stays under the 52.0% start beat it once placed
  (`runs/study_1100_synth.rst`).
- The worst path of r24 would stand at -70.5 ps at 909 ps, 223 of the 268
  failing endpoints starting at the 122-load `u_window.head0_tag[0]`
  (`runs/study_1100_layout.rst`). Built for 909 ps, the flow's own repair
  after the tree took setup from -120.1 ps to its 40 ps margin with 315
  resized cells and 31 buffers (run g1).
- g1 missed by 2.2 ps on input paths from `eg_tready`, whose budget counts
  from the extracted tree's mean arrival, and on clock-pin slew on two
  leaves of 91 and 94 um (`runs/route_g1.rst`). The ECO now reads the
  constraints again on the extracted tree and swaps every path below 20 ps
  to SLVT, keeping hold at 12 ps, and a leaf wider than 75 um gets
  `BUFx16f`. Both settings are the grade's own.
- Duplicated start registers, moved hold cells, split clock gate enables
  and deliberate skew were not needed.

The worst paths of g3 with their triage are in `runs/worst_paths_g3.rst`,
with registers named by their RTL signals, and its clock arrivals by corner
in the integration notes.

Open for the grade:

- g3 was built from the RTL before the reset mends of commit 4bc9626
  (section Status), and the grade has not been laid out again since. Its
  netlists lack the mends, so the bench's new reset checks would fail on
  them at gate level, and its committed views are those of the older RTL.
- The grade's shift constraints still hold `scan_en` at 1, so its sign-off
  does not time `scan_en`. The 1.0 GHz grade's shift mode now times it.
- The bench's `+test=core_reset` run fails at the grade's clock
  (`runs/bench_1100.rst`, run b1), with the checks that need every run to
  pass. The design answers every access of that run as the interface
  specification requires. Passing needs a longer reset in that existing
  run, which the bench may not change.
- The bench's `+test=ring` run passes only at a whole ratio of the two
  clocks, so the grade's design description runs the core at exactly
  10/11 ns with 1 fs precision. The constraints keep the locked 909 ps.
- `make signoff-grades` from one clean checkout and the grade's release run
  have not been run. The record run of g3 ran in a copy of the working tree
  that did not yet hold the pending list.

## Releases

A release is named by its commit. The repository carries no release tags.

| release | commit | layout of record | runs | configuration |
|---|---|---|---|---|
| 1.0 | e72e33a | r13 | r15 (`make signoff` at 10f11cf), release run at e72e33a (`runs/signoff_release.rst`) | `signoff/scrb.toml`, 1.0 GHz |
| 1.0.1 | 92c81bf | r13, rebuilt by r17 | r17 (`make signoff` at 4906cd3), release run at 92c81bf (`runs/release_1.0.1.rst`) | `signoff/scrb.toml`, 1.0 GHz |
| 1.1 | b35ce5c | r24 (flow of 00e6800, views at b637b8d) | r24 (`runs/route_r24.rst`), r25 (`make signoff` at b637b8d), release run at b35ce5c (`runs/release_1.1.rst`) | `signoff/scrb.toml`, 1.0 GHz |
| 1.2 | not released | r31 for `scrb`; none yet for `scrb_1100` (g3 is of release 1.1's RTL and not signed off) | r26, g1, g3 | `signoff/scrb.toml`, 1.0 GHz, and `signoff/scrb_1100.toml`, 1.1 GHz |
| 1.1.1 | d087eb7 | r31 (RTL 4bc9626, flow b915f01, views at 20e89dd) | r29 (`make signoff` at 93ac03a), r31 and its record run at 20e89dd, release run at d087eb7, r32 (`make signoff` at 7613c28) (`runs/route_r31.rst`) | `signoff/scrb.toml`, 1.0 GHz |

To build a release, check out its commit in a clean clone and put the lock
of that release's time at `../shared/lock`, where the sign-off command's
lock check reads the locked limits and bench. Then `make signoff` builds
the layout and signs it off, and `signoff run signoff/scrb.toml --release`
repeats the release run.

    git clone <repository> scrb && cd scrb
    git checkout b35ce5c
    make signoff

The layouts were built at the commits of the runs column and the release
runs made at the release commits. For releases 1.0.1 and 1.1 the release
run records say that the release commit changes no input of the layout or
the views. Release 1.0's release run used r15's build of 10f11cf.

## Hand-off views

`make views` builds the views from the final database into
`build/scrb/views`, and `make signoff` builds them too. The committed views
of `scrb` are those of run r31. The small text views
are committed under `views/` and compared with a fresh build by sign-off's
`rebuilt` check; the others are built only.

| view | file | committed |
|---|---|---|
| abstract LEF (pins on their edges, VDD and VSS on the M8 and M9 straps, M1 to M7 obstructed but for a window round each pin); r31's equals release 1.1's but for its header line | `views/scrb.lef` | yes |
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
design, bench, coverage and mutant checks. For the 1.1 GHz grade it runs the
lock, design and bench checks of `signoff/scrb_1100.toml` (the bench at
0.909 ns), `signoff run --early` of the grade's constraints on the same
placed database, and the slot test on the committed abstracts.

Every target works on one grade, chosen by `LEVEL` (`scrb` unless given, or
`scrb_1100`), with its own build folder `build/LEVEL`.

| command | what it does |
|---|---|
| `make ci` | what CI runs |
| `make LEVEL=scrb_1100 ...` | any target below for the 1.1 GHz grade |
| `make signoff-grades` | `make signoff` of both grades side by side, scrb at 8 threads and scrb_1100 at 7, failing if either fails |
| `make test-slot` | the grade's abstract against `views/scrb.lef` (outline, pins, straps, obstruction), and a copy with one pin moved, which must fail |
| `make unit-benches`, `make test-unit-benches` | the fourteen unit benches, and the same on an RTL copy with a planted SRAM fault, which must fail |
| `make views`, `make test-views`, `make test-abstract` | hand-off views, their two-instance timing test and the route to the abstract's pins |
| `make mutant-proofs` | the proof on the RTL that the surviving localizer mutant changes no result, and its two failing inputs |
| `make accum-paths` | the worst `accum_loop` paths by lane group at SS and FF |
| `make orders-rate` | the sustained stripe rate of fetch orders that keep the fetch rules and of two that break them, on a copy of the bench with a rate run added (`runs/fetch_orders_rate.rst`); outside CI, about 15 minutes at 8 jobs |
| `make triage` | sign-off's failing and near-failing endpoints by unit, group, mode and corner |
| `make register-names` | the RTL names of the registers and clock gates that keep private netlist names (`build/scrb/synth/register_names.tsv`), which the triage and the path excerpts use, and `make test-register-names`, its failing input |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, scan swap, floorplan, grid, stitching and placement |
| `make cts`, `make route`, `make eco`, `make final` | clock tree, routing, SLVT and RVT swaps on the extracted routed database, final database and GDS |
| `make signoff` | everything from a clean folder to GDS, then `signoff run` and the project's own scripts |
| `make model` | the Murphi models of the ordering protocol (outside CI) |
| `python3 -m pytest -q model` | the reference model's tests |

The build writes under `build/`. The project needs the installed tools:
`signoff` (the project's sign-off command: only its SIGNOFF PASS signs the
design off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with its
built-in slang front end, OpenROAD, Verilator, Icarus Verilog, SymbiYosys
with Z3, KLayout and Python 3, and `$PYTHON_EXE` must name a Python with the klayout module for
the routed layout picture. `make model` needs Debian's `rumur`. From an
empty folder `make signoff` took 2 h 26 min on 8 cores in r25 (2 h 13 min in r17, 41 min of it
in detailed routing and 20 min in sign-off). In r29 the flow took 1 h 7 min
to the final database, 27 min of it in detailed routing. Two sign-off runs
at once ran out of the machine's 48 GB in their faults check, so run one at
a time. `make pins-release` writes `flow/pins_release_1.1.tcl`, the pin
places of release 1.1's abstract that the floorplan takes. `signoff run signoff/scrb.toml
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
