# Nishio-FM

Nishio-FM is the optical-flash to charge-cluster t0 matcher of a liquid-argon
TPC trigger processor. One chip serves a detector module of four drift
volumes with 16 photodetectors each. For every cluster and flash it predicts
the light on each photodetector, scores the prediction against the observed
counts with a Poisson likelihood, and assigns flashes to clusters greedily.
It is built in IHP SG13G2 at the long-life grade with a 115 MHz core clock,
in two levels: the top `nishio_fm`, an L with its north-east quarter notched
for the flash finder, and the partition `volume_matcher`, placed four times,
each with four SRAM macros.

![Whole chip, run S12 (the base layout of release 1.3): the four partitions (blue) with their SRAMs (dark blue), the top's own cells (orange) and the 40 um channels](runs/pictures/nishio_fm_chip.png)

## State

Release 1.2 (run E1) is the last release signed off in all four
configurations, revision 2 made as an ECO on release 1.1's layout. Its
partition holds two clock branches that each drive an SRAM's clock pin
beside padding buffers and clock gates and run 990 um on Metal2 and Metal3
without the trunk rule; the trunk audit of that release took a trunk to be a
clock net that reaches no register and passed it (run A2, design review K1).

Release 1.3 lays both levels out again with every clock trunk on its rule
and makes revision 2 on them by the same ECO. Its base layout (revision 1)
is built from commit db0deb7 by run S12, `make signoff NUM_CORES=8` in a
fresh clone with an empty build folder at the start of a session, which ran
without a stop through the base's checks and was stopped by hand where the
target went on to the ECO (`runs/s12_release.rst`): **both levels are signed off**, `SIGNOFF PASS` for
the partition and the top, and every check of the project's own passes on
them, the mended trunk audit among them. **The ECO of revision 2 on that
base is not signed off at the top**: it ran on a copy of S12's build folder
at bf0dd9b, after the ECO stage of db0deb7 stopped on a fanout count that
took antenna diodes for loads. `volume_matcher-eco` gives `SIGNOFF PASS`;
at the top the ECO routed 142 nets again against its target of 100, and the
top's sign-off did not complete within the session (open items; section 4
of the run's record). Release 1.3 is therefore not complete.

### Clock trunks

A clock trunk is a clock net that drives a buffer, an inverter or a clock
gate that is a stage of the tree, whether or not it also reaches a register
clock pin; the tree builder's dummy loads, whose outputs are open, are no
stages. One test (`flow/scripts/clock_trunks.tcl`) gives the trunks their
rule in the clock tree stage, picks them for the route stage's trunk
session and for the ECO stages' held metal, and classifies the trunk
audit's nets. Both levels give every register on a trunk a leaf buffer of
its own, the clock tree stage stops if one is left, and the audit fails a
register clock pin on a trunk and lists the clock nets that are neither
trunk nor leaf. The audit's case `branch_register` (a branch driving a
buffer and a register, routed on Metal3 at the minimum width without the
rule) fails for all three of its faults, where release 1.2's audit passed
it, and `dummy_load` passes. In S12 the partition's two branches of A2 got
the SRAMs behind leaf buffers and the rule (701 trunk nets), the top gave
nine registers eight leaf buffers (292 trunk nets), and the audit passes at
both levels with every trunk segment on Metal4 or Metal5 at double width.

## Release 1.2

Release 1.2 is revision 2 of the register view (interface document, section
8; specification, section 10), made as an ECO on release 1.1's routed
databases. It is built from commit bd021f1 by run E1: one uninterrupted
`make signoff NUM_CORES=8` in a fresh clone with an empty build folder at
the start of a session, which builds and signs off release 1.1 and then
makes and signs off the ECO, followed by `make handoff` and
`make handoff-eco` (`runs/e1_release.rst`). **All four configurations are
signed off**: `SIGNOFF PASS` for the partition and the top of release 1.1,
and for `volume_matcher-eco` and `nishio_fm-eco` with `frozen` passing,
with `signoff/pending` empty; every check of the project's own passes on
both the release 1.1 and the ECO'd layouts.

Revision 2 differs from revision 1 in the register view alone:

- STATUS bit 31 is a sticky table flag, set when a visibility table write of
  that volume takes effect while a sweep runs, and cleared with the counts
  by the STATUS write and by `rst_n`. It is a flip-flop on the free-running
  clock, not behind `u_status_gate`, whose enable is a path of the closed
  layout (specification, section 10).
- A drop in the cycle of the clearing STATUS write is counted as the first
  of the new period.
- The ID register reads 0x4E464D02.

How it is made: the RTL, model, cases, bench and test plan of revision 2
are the patch `eco/rev2.patch`, which `make` applies to a copy in
`build/eco/rev2/`; the committed RTL stays that of revision 1, from which
`make` builds the base layout (at bd021f1 release 1.1's, unchanged: E1
wrote the same sign-off record and the same five pictures as S10; from
db0deb7 on, release 1.3's). The ECO stage
(`flow/scripts/eco_functional.tcl`, integration notes section 9) starts
from each level's `6_final.odb`, adds the patch logic in free sites with
every release cell locked, reads far or full nets through tap buffers,
repairs the new nets alone on the slew view with a 34% margin, clocks the
table flag from a register leaf with room under the fanout limit of 8,
puts it into the shortest scan chain, and routes only the nets that it
touches. The partition's change is made once and reaches all four copies;
the top is signed off on the partition's LEF and timing views written again
from the ECO'd database.

The ECO's targets were set from the patch's own size before the ECO was
run (`signoff/<level>_eco.toml`); the figures are `frozen`'s in E1:

| Figure | Partition target | Partition E1 | Top target | Top E1 |
|---|---|---|---|---|
| Cells added | <= 80 | 70 (44 patch, 1 flip-flop, 16 taps, 9 repair) | <= 36 | 30 (10 patch, 19 taps, 1 repair; 4 antenna diodes more, which `frozen` does not count) |
| Cells removed, resized, moved | 0 | 0, 0, 0 | 0 | 0, 0, 0 |
| Nets routed again | <= 250 | 165 | <= 100 | 95 |
| Placement, pins, pin order, outline | kept | kept | kept | kept |

The ECO moved the partition's setup from +0.265 to +0.250 ns, by the load of
one tap buffer on the decoder's `input_kind[1]`, a scan chain's tail that
drives `scan_out[2]`, and the top's worst slew from 0.897 to 0.900 ns, on a
release net beside which a new net was routed (1.4 fF of coupling); the same
coupling on the top's reset net cost a shift-mode recovery path 12 ps of
its 2.15 ns. Every sign-off and flat timing figure that moved by more than
2 ps is diagnosed in `runs/e1_release.rst`, section 4.

## Release 1.1

Release 1.1 is commit 5ce8822, built by run S10 (its partition holds the two
branches of run A2 without the trunk rule): one uninterrupted
`make signoff NUM_CORES=8` in a fresh clone with an empty build folder,
followed by `make handoff` (`runs/s10_release.rst`). **Both levels are
signed off**: `SIGNOFF PASS` for the partition and for the top, with
`signoff/pending` empty, and every check of the project's own passes:
flat timing over both levels with the clock spread, insertion and
transition, the floorplan check with the scan link limit, the scan shift
through both final netlists, the reset check, TopMetal2 spacing and the
clock trunk audit.
S10 repeats run S9 (7a39ec1), whose stages are the same and whose only miss
was the pending row of release 1.0, under which nothing failed any more.

Release 1.1 closes the top's slew at its causes (`runs/w1_wire_rc.rst` to
`runs/w5_repeater_antennas.rst`, `runs/s7_release.rst`): the flow's wire
and via RC come from sign-off's extraction, the partition's outputs are
closed to the top's loads, scan links are held to 450 um a unit of drive,
the slew repairs run twice so that the buffers of their own fanout repair
are repaired too, the ECO puts its buffers on their nets' routes, the
channel repeaters are `sg13g2_buf_8`, and the match buffer is spread over
a 600 um fence. The top's worst slew at the slow corner is 0.897 ns (1.298 ns
in release 1.0). Registers hung on clock branches get leaf buffers, the
top's registers are balanced against the partitions as the global route
sees them, and the top's global route keeps 0.25 ns of setup in hand. Each
GDS holds every cell once, and the hand-off netlists are compared with the
ones that sign-off's gate-level simulation ran.

Release 1.0 is commit 2c04d94, built by run S5 (`runs/s5_release.rst`): the
partition signed off, and the top was `SIGNOFF OPEN` on its slew, 13 pins up
to 1.298 ns.

## Targets and results

The figures below are those of release 1.3's base layout (revision 1):
sign-off's, with extracted parasitics, and the project's own checks on run
S12's final layouts, unless the source says otherwise. Release 1.2's
figures (revision 2 on release 1.1's layout) are in `runs/e1_release.rst`,
and S12's beside release 1.1's in `runs/s12_release.rst`. The RTL is
frozen at 6cf12f1, with one later change in the register bridge (815d5b0,
specification section 9); revision 2 is the patch `eco/rev2.patch` on it.

| Target | Limit | Measured in S12 (base of release 1.3) | Source |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, aged, OCV | 8.695 ns, WNS >= 0 | partition +0.266 ns; top +0.092 ns; flat +0.123 ns | S12 |
| Hold at the fast and typical corners | >= 0 | partition +0.082 ns (fast), +0.122 ns (typical); top +0.078 ns (fast), +0.139 ns (typical); flat +0.082 ns (fast) | S12 |
| Sustained rate (`bench_event_cycles`) | <= 2,070 cycles | 2,048 cycles | S12 |
| Partition cells (planned 16,500, ceiling 33,000) | | 26,688 synthesized, 32,603 placed | S12 |
| Top cells of its own (planned 12,000, ceiling 24,000) | | 8,844 synthesized, 13,557 placed, with its channel repeaters | S12 |
| Likelihood lanes | 2, 4 or 8 | 2 (score written 25 cycles after the read, the limit of 25) | specification 4.4, run L1 |
| Partition outline | 1.6:1 at 52% | 1,804.80 x 1,126.44 um, 1.6022 | floorplan check, S12 |
| Top outline | L, channels of at most 40 um | 5,494.40 x 2,452.88 um, notch from (2,747.20, 1,226.44), channels 40.00 um | floorplan check, S12 |
| Line and branch coverage | >= 90% | partition 99.8% lines, 99.2% branches; top 99.9% lines, 99.4% branches | S12 |
| Mutants | 85% of 30, 70% of 20 in control | partition 96.7% and 100%, top 96.7% and 85% | S12 |
| Clock skew and insertion over both levels | 0.6 ns, 5.1 ns | spread 0.417 ns and latest arrival 3.803 ns at slow; 0.229 and 2.241 ns at typical; 0.162 and 1.526 ns at fast | flat timing, S12 |
| Clock transition at every clock-tree pin | 0.5 ns | 0.280 ns at slow, 37,811 pins | flat timing, S12 |
| Slew and capacitance | 1.0 ns, Liberty | partition 0.860 ns at slow; top 0.914 ns at slow, 0.623 ns at typical | S12 |
| Static IR drop | 1% per level | partition 0.028%; top 0.309% | S12 |
| DRC, LVS, antennas | clean | both levels clean; the route needed two antenna rounds at the top and one in the partition | S12 |
| TopMetal2 spacing (TM2.bR) | 5 um | passes | S12 |
| Clock trunks on Metal4/Metal5 at double width and spacing | every trunk segment | partition 701 trunk nets in 4,073 segments, top 292 in 2,368, all on Metal4/Metal5 at double width, no register on a trunk, nearest other net 0.435 um against 0.42 um | trunk audit, S12 |
| Full scan | every flip-flop on a chain | 20 chains, 20,833 flip-flops, shifted through both final netlists; longest scan link 406 um at the top, 343 um in the partition, against 450 um | scan shift and floorplan check, S12 |

## Layout

- `rtl/` hand-written Verilog: `common/` the SRAM, clock-gate and synchronizer
  wrappers, `partition/` the partition, `top/` the top level.
- `doc/` the specification, the interface, the constraints and grade, the
  integration notes with the hand-off views, the reset and register bridge
  test plan and the review record (reStructuredText).
- `model/` the bit-exact reference model and the generator of `tests/cases/`.
- `tb/` the self-checking top-level testbench.
- `constraints/` SDC by level and mode; `scripts/grade/` the long-life grade
  set-up and its check.
- `flow/` synthesis settings (OpenROAD-flow-scripts) and the project's own
  Tcl stages from floorplan to GDS and the hand-off views; `Makefile` runs
  them.
- `scripts/` the project's own checks: flat timing with skew, insertion and
  clock slew (`flat_timing/`), TopMetal2 spacing and the clock trunk audit
  (`layout_checks/`), the scan shift simulation (`scan_shift/`), the
  four-state reset check (`reset_xcheck/`), the floorplan check with its scan
  link limit, the hand-off checks and GDS merge (`handoff/`), the wire RC fit
  and the estimate-against-extraction report (`rc_correlation/`) and the pin
  map of the integration notes.
- `eco/` the ECO of revision 2: the patch of RTL, model, cases, bench and
  test plan, the patch logic of each level, its bindings to the release's
  flip-flops and the design descriptions of revision 2; the stage is
  `flow/scripts/eco_functional.tcl`, with `scripts/eco/patch_cells.py`.
- `scripts/proofs/` the proof that the point store's write enable stuck at 1
  changes no word that a sweep reads, with its bad case in `tests/cases/proofs/`.
- `signoff/` the sign-off configuration of each level and of each level's
  ECO (`<level>_eco.toml`), the locked limits and the pending list;
  `designs/` the design descriptions that they read.
- `runs/` the table and records of runs, the sign-off record
  (`signoff.csv`) and layout pictures.

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
only `SIGNOFF PASS` is signed off. It also uses Yosys (with `read_slang`),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. Make
`build/` a link to a folder outside the checkout if you like; every result is
rebuilt from committed files.

## Test command

```
make ci
```

It runs the grade set-up and its check, which must also fail on each of the
twelve bad cases in `tests/cases/grade/` for its own reason; regenerates the
bench cases and compares them with the committed ones; runs the model's
pytest; runs the four-state reset check (which must also fail on
`tests/cases/reset_xcheck/` and on a one-cycle reset); runs the TopMetal2
spacing check and the clock trunk audit on their generated good and bad
cases; proves that the point store's write enable stuck at 1 changes no
word that a sweep reads (which must also fail without the write index
reset, `tests/cases/proofs/`); runs
`signoff run --only lock,design,bench,coverage,mutants` at both levels on
release 1.1's RTL, and `signoff run --only lock,design,bench` on both ECO
configurations, whose bench of revision 2 runs on the copy that
`eco/rev2.patch` makes in `build/eco/rev2/`; takes the partition through placement, scan stitching and repair
with the flow's own checks (unconstrained endpoints, constraints that match
nothing, macro legality, unconnected supplies); runs the floorplan check
(which must also fail on `tests/cases/floorplan/`); runs
`signoff run --early` on the placed partition and on the synthesized top;
and shifts a pattern through every chain of the placed partition (which must
also fail on the broken chains that `tests/cases/scan_shift/` makes). The
reset check prints its bad cases as expected failures. Through `.ci/run`
with an empty HOME it took 19 min 14 s on a clean clone of a18ffd9, while
the hand-off of run E1 used 8 threads beside it, and 21 min 47 s on a clean
clone of 6b17433 (release 1.2's records) alone; the landing of those
records took 22 min 35 s. `make ci NUM_CORES=3` with an empty HOME on a
clean clone of 8f5067c, beside run S12 at 8 threads, took 29 min 7 s and
passed. Release 1.1's CI, without the proof and the revision 2 bench, took
9 min 6 s on the machine of S10, whose flow stages ran about twice as fast
as this machine's.

## Release run and hand-off

```
make signoff NUM_CORES=8
make handoff NUM_CORES=8
make handoff-eco NUM_CORES=8
```

`make signoff` builds and signs off the base layout of revision 1, then
revision 2 on it by the ECO. For the base it builds both levels to GDS: the
partition first, then its
timing views one corner a session, then the top. Every estimate of the flow
takes its wire and via RC from `flow/<level>/wire_rc.tcl`, fitted to
sign-off's extraction (`doc/constraints.rst`, section 5.5): the slew repairs
use the capacitance of the worst nets, keep 26% of the limit in hand and run
twice, everything else the mean. The clock tree stage gives every register
on a trunk a leaf buffer and the trunks their rule. In the route stage the
clock trunks are routed alone on Metal4 and Metal5 and then held as fixed
metal while the other nets are routed. An ECO stage after the detailed route repairs slew and
capacitance on extracted parasitics, puts each new buffer on its net's
global route, and keeps the routed database when the repair leaves markers,
antennas, no fewer violations or a worse slew. Each level's GDS is streamed
with its blocks empty and merged with each block's own GDS, every cell kept
once. The target then runs `signoff run --record` on the partition and
on the top, and the project's own checks on the final layouts: flat timing
over both levels in both modes at the slow, typical and fast corners, with
the core clock's spread (0.6 ns), insertion delay (5.1 ns) and clock
transition at every clock-tree pin (0.5 ns), and its bad cases on the
partition alone; the floorplan check, with every scan link held to 450 um a
unit of drive and a bad case that must fail; the scan shift simulation through every
chain of both final netlists; the four-state reset check; TopMetal2 spacing
on both GDS; the clock trunk audit on both final databases; and the
correlation of the global route's estimate with sign-off's extraction on
the 50 worst nets of each level (`build/LEVEL/rc/rc_correlation.rpt`). Every check
runs, and the target fails at the end if any of them failed. Static IR drop
is judged by the sign-off command against the locked 1% of each level, so
the project has no check of its own for it. Each stage's wall time goes to
`build/LEVEL/logs/stage_times.txt` and each check's to
`build/signoff/logs/wall_time.txt`.

It then applies `eco/rev2.patch` to a copy in `build/eco/rev2/`, runs the
ECO stage on both levels' final databases into `build/eco/<level>/`
(integration notes, section 9), writes the partition's final database,
GDS, LEF and timing views again from its ECO'd database, makes the top's
ECO on them, and runs `signoff run --record` on `signoff/<level>_eco.toml`
at both levels, whose `[frozen]` table holds placement, pins, pin order and
outline against the base layout's final database and whose goals are the
ECO's targets. The own checks run again on the ECO'd layouts: flat timing, which
reports each new table flag's clock arrival, setup and hold by name, the
floorplan check, the scan shift through every chain of both ECO'd
netlists, the reset check on the patched RTL, TopMetal2 spacing and the
trunk audit. Run E1 took 4 h 47 min at 8 threads (3 h 0 min for release
1.1 and 1 h 46 min for the ECO) on a machine whose stages took twice as
long as those of S10 (1 h 26 min for release 1.1 alone). S12's base took
4 h 9 min with other runs beside it (the top's route 80 min, its sign-off
67 min), so the ECO was started on a copy of its build folder before the
base's checks ended, and still did not finish within the session. The sign-off
command gives a miss that stands in `signoff/pending` as `SIGNOFF OPEN`
without failing the target, and only `SIGNOFF PASS` signs a configuration
off.

`make handoff` writes the views of both levels into `build/handoff/` with a
manifest (GDS, LEF, Liberty at three corners, netlists with and without
supply pins, SPEF at both RC corners, SDC of both modes, timing reports, the
grade set-up with its check and the trunk audit). The GDS check fails on a
doubled or twice defined cell, and the netlists are compared with those that
sign-off's gate-level simulation ran; both are seen to fail on bad cases.
Section 8 of `doc/integration.rst` lists each view and how it was checked.
`make handoff-eco` writes the same views of revision 2 from the ECO'd
databases into `build/eco/handoff/` (integration notes, section 9.2). After
E1 they took 6 min 11 s and 7 min 25 s, every check passing; `make handoff`
of S12's base is recorded in its run's record.

## Open items

`signoff/pending` is empty. Release 1.2 has no miss in any of its four
configurations (E1), and the base layout of release 1.3 none at either
level (S12). Open and seen:

- Release 1.3 is not complete. The ECO of revision 2 on S12's base gives
  `SIGNOFF PASS` for `volume_matcher-eco` (`frozen` passing, 70 cells
  added and 155 nets routed again against 80 and 250, setup +0.250 ns) and
  no verdict yet for `nishio_fm-eco`. At the top the ECO misses its own target of at most 100
  nets routed again: `frozen` counts 142 (the stage 147), since the route's
  one antenna round put 13 diodes in and the router moved 99 release nets
  to make room, where E1's moved 45 (`runs/s12_release.rst`, section 4).
  The top's sign-off run that gave this was started beside the
  partition's and found no partition report for five checks (`levels`,
  `power`, `ir`, `drc`, `lvs`), so it is void; every other check passed in
  it, `frozen` among them. Its second run, started at 13:13 once the
  partition's report existed, had passed every check that it had reached,
  `power`, `ir` and `lvs` among them, and was in `drc` when the session
  stopped. The own checks on the ECO'd
  layouts, run by hand, pass: the trunk audit (701 and 292 trunks),
  TopMetal2 spacing, the floorplan check (four chains of 1,157 in the
  partition), the scan shift through every chain of both ECO'd netlists and
  the reset check; flat timing over the ECO'd levels was not run. Release
  1.2 therefore stays the signed-off layout of revision 2.
- S12 is not one uninterrupted `make signoff`. The base was stopped by hand
  where the target went on to the ECO, whose stage at that commit stopped on
  the top; the ECO ran at bf0dd9b on a copy of the base's build folder, and
  its two sign-off runs were started side by side by hand instead of one
  after the other, to end within the session (`runs/s12_release.rst`,
  section 1). No input of the base differs between the two commits.
- The flow's slew view is 10% under extraction on the top's own routes
  (S12: mean 1.096, worst 1.364), not the 5% aimed at. The base layouts are
  repaired with a slew margin of 26%, which rests on a worst ratio of 1.22;
  the margin derived from the measured ratio is 34%, which only the ECO
  uses. S12's base was laid out again with the 26% of release 1.1, since
  its change was the clock trunks alone, and its top's worst pin is at
  0.914 ns, over the aim of 0.9 ns and under the 1.0 ns limit, on a repeater
  wire of the slew repair (`place9148/A`). Every pin stays under the limit
  by measurement, not by proof (`doc/constraints.rst`, section 5.5).
- The ECO holds its new nets to the slew view but does not check what their
  routes add to neighbouring release nets (E1: 3 ps of slew on a top pin
  and 12 ps on a shift-mode recovery path; design review, V10).
- The ECO's stage list and `frozen` differ: antenna diodes are not counted
  as cells added by `frozen` (E1's top: 30 against the stage's 34), and E1's
  partition had 165 nets routed again against the stage's 166, a difference
  not traced.
- The partition's worst slew of a changed net after the ECO's repair was
  0.666 ns on the slew view in E1 and S12, 6 ps over the 0.660 ns that the
  34% margin aims at.
- `flow/scripts/eco_functional.tcl` repeats about 17 lines of the detailed
  route and antenna loop of `flow/scripts/eco.tcl`, a script of the base
  layout's flow that the ECO was written not to change.
- The top's route needs two antenna rounds (48 and 4 nets in S10 and E1,
  47 and 6 in S12), within the two aimed at but with none to spare, and the
  first check's violations
  lie on nets into and out of the partitions, not on the repeater runs that
  the `sg13g2_buf_8` repeaters fixed.
- The top's global route converges only with no layer adjustment (0.05 and
  0.1 left two gcells at a partition corner one track over).
- The balance of the top's registers against the partitions carries an
  offset of 0.28 ns measured on S7's global route, not derived from the
  placement estimate itself, and the global route's setup margin at the top
  (0.25 ns) is the loss of one path in S7 with 0.05 ns added.
- The global route's stage report gives the worst slew at register clock
  pins from a subset of the pins: in S7 it read 0.087 ns while one register
  clock pin stood at 0.243 ns on the same estimate (`runs/s7_release.rst`).
- The top's sign-off reads a clock skew of 0.334 ns (S12) with the
  partitions as timing models. Flat timing over both netlists gives the
  chip's figure (spread 0.417 ns).
- The top's static IR drop (0.226% in S10 and E1, 0.309% in S12) peaks at
  the junction of the L, the point furthest from the TopMetal2 feeds at the
  die's west and east edges, where the partitions' currents meet.
- The top's leaf split (`partition_clock::split_leaves`) can put one of the
  tree builder's dummy loads in a group of its own, behind a
  `sg13g2_buf_8` that clocks nothing else: two such buffers in S12
  (`clock_leaf_split_7_2`, `clock_leaf_split_8_1`), one in release 1.1. The
  trunk audit lists their nets as neither trunk nor leaf.
- The bench's stall check assumes the built two lanes: at four lanes
  `test=short_clusters` fails it (run L1), though the design is never built
  so.
- The partition is 26,688 cells at synthesis (26,559 from the patched RTL of
  revision 2) against the plan's 16,500, at
  the smallest accepted lane count, and the whole chip about 144,000 placed
  cells against the plan's 78,000. The outlines follow from these sizes.
- Mutants that survive the bench are argued equivalent: the flash index at
  the end of a sweep (read only after the next sweep reloads it), the
  arbiter's address hold (the partition's ready is always high in the cycle
  after a start), the sequencer's point index without reset (read only while
  a sweep runs), and the register bridge's request synchronizer first stage
  without reset (the request then reaches the core one `clk` cycle earlier
  after a core reset, a latency that the interface does not fix). S10's top
  run and both of E1's (release 1.1 and the ECO, on the patched RTL) left
  22, 94, 99 and 113 of these, and the partition runs left 29, the point
  store's write enable below. The point
  store's write enable stuck at 1, argued equivalent in release 1.1, is now
  proved so at the ports: `scripts/proofs/run_point_write_enable.sh` proves
  by k-induction on the decoder and sequencer, with one tracked address,
  that no word that a sweep reads differs from the design's, in either
  buffer and at an event's last point, and a bad case without the write
  index reset must fail (`make check-proofs`, in CI). The old argument
  missed a case: after a core reset in the cycle after a point write the
  stores do differ, and the proof shows that the word is rewritten before
  any sweep reads it. The proof covers the logic, not the macro: the mutant
  writes a word in cycles where a sweep may read it, which the SRAM model
  allows and the design never does (design review, V9).
