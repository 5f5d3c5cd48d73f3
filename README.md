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

![Whole chip of release 1.3, run S14 (revision 2 on S12's base layout): the four partitions (blue) with their SRAMs (dark blue), the top's own cells (orange) and the 40 um channels](runs/pictures/nishio_fm_chip.png)

## State

**Release 1.3 is the release. It is not signed off:** `nishio_fm-eco` is
`SIGNOFF OPEN` on the ECO's own target of nets routed again, and the
release was not built by one `make signoff`. It is revision 2
of the register view (interface document, section 8; specification,
section 10; ID 0x4E464D02), made by the ECO on the base layout of revision 1
that run S12 built from commit db0deb7, in which every clock trunk is on its
rule. The ECO stage is that of bf0dd9b; no input of the base or of the ECO
differs between bf0dd9b and 5821070, the commit of its sign-off run.

- `volume_matcher-eco`: `SIGNOFF PASS`, `frozen` and every goal passing.
- `nishio_fm-eco`: `SIGNOFF OPEN` on `goals` alone: the ECO routed 142 nets
  again against its own target of at most 100. Every other check passes,
  `frozen` among them (no cell of the base moved, removed or resized; pins,
  pin order and outline kept). The miss stands in `signoff/pending` with
  its cause and the four routes tried (open items below).
- Every check of the project's own passes on the final layouts of revision
  2: flat timing over both levels, the floorplan check, the scan shift, the
  reset check, TopMetal2 spacing and the trunk audit; `make handoff-eco`
  wrote and checked the views of revision 2.
- The base layout of revision 1 gives `SIGNOFF PASS` at both levels, with
  every own check passing (S12, and again in S13 at 511dbdc, with the same
  figures).

The sign-off of release 1.3 is run S14 (`runs/s14_release.rst`):
`make eco-signoff` and `make handoff-eco` on a copy of the build folder in
which S12 had made the ECO, in a clone of 6ff55a1 that was moved to 5821070
(which adds only the pending row) before the top's sign-off began; `make`
found every stage up to date, so S14 judged the databases that S12
built.

Release 1.2 (bd021f1, run E1) made revision 2 on release 1.1's layout and
passed all four configurations, but its partition holds two clock branches
that each drive an SRAM's clock pin beside padding buffers and clock gates
and run 990 um on Metal2 and Metal3 without the trunk rule, which its audit
did not count as trunks (design review K1, run A2). It fails the trunk
requirement, a requirement of the design, where release 1.3 misses a target
of the ECO's own on how much of the base it routes again, so release 1.3
replaces it. Release 1.1 (5ce8822, run S10) is revision 1 with the same
branches, and release 1.0 (2c04d94, run S5) left the top's slew open.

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
rule) fails for all three of its faults, and `dummy_load` passes. In S12's
base the partition's two branches of A2 have the SRAMs behind leaf buffers
and the rule (701 trunk nets), and the top gives nine registers eight leaf
buffers (292 trunk nets). The audit passes both levels of revision 2 in
S14, with every trunk segment on Metal4 or Metal5 at double width.

## Revision 2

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
`make` builds the base layout. The ECO stage
(`flow/scripts/eco_functional.tcl`, integration notes section 9) starts
from each level's `6_final.odb`, adds the patch logic in free sites with
every release cell locked, reads far or full nets through tap buffers,
repairs the new nets alone on the slew view with a 34% margin, clocks the
table flag from a register leaf with room under the fanout limit of 8,
puts it into the shortest scan chain, and routes again every net whose
pins changed. The partition's change is made once and reaches all four
copies; the top is signed off on the partition's LEF and timing views
written again from the ECO'd database.

The ECO's targets were set from the patch's own size before the ECO was
first run (`signoff/<level>_eco.toml`); the figures are `frozen`'s in S14:

| Figure | Partition target | Partition | Top target | Top |
|---|---|---|---|---|
| Cells added | <= 80 | 70 (44 patch, 1 flip-flop, 16 taps, 9 repair) | <= 36 | 28 (10 patch, 15 taps, 3 repair; 13 antenna diodes more, which `frozen` does not count) |
| Cells removed, resized, moved | 0 | 0, 0, 0 | 0 | 0, 0, 0 |
| Nets routed again | <= 250 | 155 | <= 100 | **142, missed** |
| Placement, pins, pin order, outline | kept | kept | kept | kept |

## Targets and results

The figures below are those of release 1.3, revision 2 on S12's base
layout: sign-off's, with extracted parasitics, and the project's own checks
in run S14 on the final layouts, unless the source says otherwise. The base
layout's figures are in `runs/s12_release.rst` (most are the same: the ECO
adds 70 cells to the partition and 28 to the top). The RTL is frozen at
6cf12f1, with one later change in the register bridge (815d5b0,
specification section 9); revision 2 is the patch `eco/rev2.patch` on it.

| Target | Limit | Measured in S14 (release 1.3) | Source |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, aged, OCV | 8.695 ns, WNS >= 0 | partition +0.250 ns; top +0.092 ns; flat +0.124 ns | S14 |
| Hold at the fast and typical corners | >= 0 | partition +0.082 ns (fast), +0.122 ns (typical); top +0.078 ns (fast), +0.139 ns (typical); flat +0.082 ns (fast) | S14 |
| Sustained rate (`bench_event_cycles`) | <= 2,070 cycles | 2,048 cycles | S14 |
| Partition cells (planned 16,500, ceiling 33,000) | | 26,559 synthesized (revision 2), 32,673 placed | S14 |
| Top cells of its own (planned 12,000, ceiling 24,000) | | 8,844 synthesized, 13,598 placed, with its channel repeaters | S14 |
| Likelihood lanes | 2, 4 or 8 | 2 (score written 25 cycles after the read, the limit of 25) | specification 4.4, run L1 |
| Partition outline | 1.6:1 at 52% | 1,804.80 x 1,126.44 um, 1.6022 | floorplan check, S14 |
| Top outline | L, channels of at most 40 um | 5,494.40 x 2,452.88 um, notch from (2,747.20, 1,226.44), channels 40.00 um | floorplan check, S14 |
| Line and branch coverage | >= 90% | partition 99.8% lines, 99.2% branches; top 99.9% lines, 99.4% branches | S14 |
| Mutants | 85% of 30, 70% of 20 in control | partition 96.7% and 100%, top 96.7% and 85% | S14 |
| Clock skew and insertion over both levels | 0.6 ns, 5.1 ns | spread 0.417 ns and latest arrival 3.803 ns at slow; 0.228 and 2.241 ns at typical; 0.161 and 1.526 ns at fast | flat timing, S14 |
| Clock transition at every clock-tree pin | 0.5 ns | 0.280 ns at slow, 37,815 pins | flat timing, S14 |
| Slew and capacitance | 1.0 ns, Liberty | partition 0.860 ns at slow; top 0.914 ns at slow, 0.623 ns at typical | S14 |
| Static IR drop | 1% per level | partition 0.028%; top 0.309% | S14 |
| DRC, LVS, antennas | clean | both levels clean | S14 |
| TopMetal2 spacing (TM2.bR) | 5 um | passes | S14 |
| Clock trunks on Metal4/Metal5 at double width and spacing | every trunk segment | partition 701 trunk nets in 4,073 segments, top 292 in 2,368, all on Metal4/Metal5 at double width, no register on a trunk, nearest other net 0.435 um against 0.42 um | trunk audit, S14 |
| Full scan | every flip-flop on a chain | 20 chains, 20,837 flip-flops, shifted through both final netlists; longest scan link 406 um at the top, 343 um in the partition, against 450 um | scan shift and floorplan check, S14 |
| ECO: cells and nets of the base changed | `signoff/<level>_eco.toml` | partition within every goal; top 142 nets routed again against at most 100, **missed** (open items) | `frozen`, S14 |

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
reset check prints its bad cases as expected failures. `make ci
NUM_CORES=4` with an empty HOME on a clean clone of 5821070, beside run S14
at 8 threads, took 19 min 30 s and passed; `.ci/run` calls it with
`NUM_CORES=8`.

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
trunk audit. On this machine at 8 threads the base took 4 h 9 min in S12
with other runs beside it (the top's route 80 min, its sign-off 67 min),
and the ECO's stages, views and GDS 49 min; the ECO's half of the target
alone is recorded in `runs/s14_release.rst`. The sign-off command gives a
miss that stands in `signoff/pending` as `SIGNOFF OPEN` without failing
the target, and only `SIGNOFF PASS` signs a configuration off.

`make handoff` writes the views of both levels into `build/handoff/` with a
manifest (GDS, LEF, Liberty at three corners, netlists with and without
supply pins, SPEF at both RC corners, SDC of both modes, timing reports, the
grade set-up with its check and the trunk audit). The GDS check fails on a
doubled or twice defined cell, and the netlists are compared with those that
sign-off's gate-level simulation ran; both are seen to fail on bad cases.
Section 8 of `doc/integration.rst` lists each view and how it was checked.
`make handoff-eco` writes the same views of revision 2 from the ECO'd
databases into `build/eco/handoff/` (integration notes, section 9.2).
`make handoff` of S12's base took 8 min 57 s at 4 threads and
`make handoff-eco` of release 1.3 5 min 27 s at 8 threads (S14), every
check passing.

## Open items

`signoff/pending` holds one row, the miss of release 1.3. Open and seen:

- **Release 1.3 misses the ECO's target on nets routed again at the top**:
  `frozen` counts 142 against at most 100 (`nishio_fm-eco:goals`, `SIGNOFF
  OPEN`). The ECO routes again whole every release net whose pins change,
  and the nets that the top's patch reads are the register bridge's
  address bits, which cross the chip to the four distribution arbiters:
  each gains one tap buffer beside its driver and is still routed again
  from end to end. Their new routes broke the antenna rule on four nets,
  the antenna round put 13 diodes in, and the router moved 99 release nets
  (45 in release 1.2, whose top routed 95 again). Four other routes were
  tried (`runs/s14_release.rst`, section 2; design review K2): keeping the
  routes of nets that only gain pins left each new pin apart from its
  net's old wire (47 opens in the partition, run S13); holding every
  unchanged release net as fixed metal left markers that the router could
  not mend; routing those nets in guides made from their old wires ended
  clean with 126 nets routed again, still over the target, and was not
  built further. The miss is in how much of the base the ECO disturbed,
  not in its result: every other check of `nishio_fm-eco` passes, `frozen`
  among them.
- Release 1.3 was not built by one `make signoff`. S12 built the base and
  the ECO (the base's run stopped by hand where the target went on to the
  ECO, the ECO run at bf0dd9b on a copy of its build folder), S13 signed
  the base off again at 511dbdc, and S14 ran `make eco-signoff` and
  `make handoff-eco` on a copy of S12's ECO build, in which `make` found
  every stage up to date. No input of the base or of the ECO differs
  between those commits.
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
  as cells added by `frozen` (the top of release 1.3: 28 against the
  stage's 41), and the top had 142 nets routed again by `frozen` against
  the stage's 147, a difference not traced (E1's partition: 165 and 166).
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
  after a core reset, a latency that the interface does not fix). The top's
  runs of S12's base and of S14 (on the patched RTL) left 22, 94, 99 and
  113 of these, and the partition runs left 29, the point store's write
  enable below. The point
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
