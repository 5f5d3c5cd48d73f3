# Nishio-FM

Nishio-FM is the optical-flash to charge-cluster t0 matcher of a liquid-argon
TPC trigger processor. One chip serves a detector module of four drift
volumes with 16 photodetectors each. For every cluster and flash it predicts
the light on each photodetector, scores the prediction against the observed
counts with a Poisson likelihood, and assigns flashes to clusters greedily.
It is built in IHP SG13G2 at the long-life grade with a 115 MHz core clock,
in two levels: the top `nishio_fm` (an L outline with its north-east quarter
notched for the flash finder) and the partition `volume_matcher`, placed four
times, each with four SRAM macros.

![Routed partition volume_matcher, run S2](runs/pictures/volume_matcher_routed.png)

The design is **not signed off**. Release run S2 (`runs/s2_release.rst`)
built both levels to GDS in one uninterrupted `make signoff`. The partition
signs off (`SIGNOFF PASS`). The top fails one check, `electrical`, on 42
pins of wires that cross the channels (run S2b, the top's rerun from its ECO
stage), and the flat check over both levels misses the clock spread by
25 ps and the clock transition by 43 ps on one gated branch. The clock trunk
audit fails at both levels. Each miss is listed below and in
`signoff/pending`.

## Targets and results

The figures below are sign-off's, with extracted parasitics, from run S2
for the partition and S2b for the top, unless the source says otherwise.
The RTL is frozen at 6cf12f1, with one later change in the register bridge
(815d5b0, specification section 9).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, aged, OCV | 8.695 ns, WNS >= 0 | partition +0.315 ns; top +0.106 ns; flat +0.220 ns | S2, S2b |
| Hold at the fast and typical corners | >= 0 | partition +0.025 ns (fast), +0.068 ns (typical); top +0.057 ns (fast), +0.118 ns (typical) | S2, S2b |
| Sustained rate (`bench_event_cycles`) | <= 2,070 cycles | 2,048 cycles | S2, bench |
| Partition cells (planned 16,500, ceiling 33,000) | | 26,688 synthesized, 32,715 placed (36,026 in S1, before the tie cells were shared) | S2 |
| Top cells of its own (planned 12,000, ceiling 24,000) | | 8,844 synthesized, 13,490 placed (14,732 in S1); 109,635 logic cells over both levels | S2b |
| Likelihood lanes | 2, 4 or 8 | 2 (score written 25 cycles after the read) | specification 4.4 |
| Partition outline | 1.6:1 at 52% | 1,804.80 x 1,126.44 um, 1.6022, fixed in the settings | floorplan check, S2 |
| Top outline | L, channels of at most 40 um | 5,494.40 x 2,452.88 um, notch from (2,747.20, 1,226.44), channels 40.00 um | floorplan check, S2b |
| Line and branch coverage | >= 90% | 99.8% lines, 99.2% branches (partition); top 99.9% lines, 99.4% branches | S2, S2b |
| Mutants | 85% of 30, 70% of 20 in control | partition 96.7% and 100%, top 96.7% and 85% | S2, S2b |
| Clock skew and insertion over both levels | 0.6 ns, 5.1 ns | spread 0.625 ns (open), latest arrival 4.225 ns at slow; 0.331 and 0.198 ns of spread at typical and fast | flat timing, S2b |
| Clock transition at every clock-tree pin | 0.5 ns | 0.543 ns at the access gate's tree root at slow (open); 0.304 ns at typical | flat timing, S2b |
| Slew and capacitance | 1.0 ns, Liberty | partition passes (SRAM pins within 0.5952 ns); top 42 pins up to 1.409 ns at slow (open) | S2, S2b |
| Static IR drop | 1% per level | partition 0.037%; top 0.542% | S2, S2b |
| DRC, LVS, antennas | clean | partition clean; top clean (DRC in 1,103 s) | S2, S2b |
| TopMetal2 spacing (TM2.bR) | 5 um | top: no marker among 41 lines wider than 5 um | S2b |
| Clock trunks on Metal4/Metal5 at double width | every trunk segment | partition 527 of 762 trunk nets with lower-layer runs (open); top 166 of 325 (open) | S2, S2b |

## Layout

- `rtl/` hand-written Verilog: `common/` the SRAM, clock-gate and synchronizer
  wrappers, `partition/` the partition, `top/` the top level.
- `doc/` the specification, the interface, the constraints, the reset and
  register bridge test plan and the review record (reStructuredText).
- `model/` the bit-exact reference model and the generator of `tests/cases/`.
- `tb/` the self-checking top-level testbench.
- `constraints/` SDC by level and mode; `scripts/grade/` the long-life grade
  set-up and its check.
- `flow/` synthesis settings (OpenROAD-flow-scripts) and the project's own
  Tcl stages from floorplan to GDS; `Makefile` runs them.
- `scripts/` the project's own checks: flat timing with skew, insertion and
  clock slew (`flat_timing/`), TopMetal2 spacing and the clock trunk audit
  (`layout_checks/`), the scan shift simulation (`scan_shift/`), the
  four-state reset check (`reset_xcheck/`) and the floorplan check.
- `signoff/` the sign-off configuration of each level, the locked limits and
  the pending list; `designs/` the design descriptions that it reads.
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

It runs the grade set-up and its check (which must also fail on the unaged
case in `tests/cases/grade/`), regenerates the bench cases and compares them
with the committed ones, runs the model's pytest, runs the four-state reset
check (which must also fail on `tests/cases/reset_xcheck/` and on a one-cycle
reset), runs the TopMetal2 spacing and clock trunk checks on their generated
good and bad cases, runs
`signoff run --only lock,design,bench,coverage,mutants` at both levels, takes
the partition through placement, scan stitching and repair with the flow's
own checks (unconstrained endpoints, constraints that match nothing, macro
legality, unconnected supplies), runs the floorplan check (which must also
fail on `tests/cases/floorplan/`), runs `signoff run --early` on the placed
partition and on the synthesized top, and shifts a pattern through every
chain of the placed partition (which must also fail on the broken chains
that `tests/cases/scan_shift/` makes). It takes about 15 minutes.

## Release run

```
make signoff NUM_CORES=8
```

It builds both levels to GDS (the partition first, then its timing views
one corner a session, then the top), with an ECO stage after the detailed
route that repairs slew and capacitance on extracted parasitics and keeps
the routed database when the repair leaves markers, no fewer violations or a
worse slew. It then runs `signoff run --record` on the
partition and on the top, and then the project's own checks on the final
layouts: flat timing over both levels in both modes at the slow, typical and
fast corners, with the core clock's spread (0.6 ns), insertion delay
(5.1 ns) and clock transition at every clock-tree pin (0.5 ns), and its bad
cases on the partition alone, whose clean run passes; the floorplan check; the scan shift simulation through every chain of
both final netlists; the four-state reset check; TopMetal2 spacing on both
GDS; and the clock trunk audit on both final databases. Every check runs, and
the target fails at the end if any of them failed. Static IR drop is judged
by the sign-off command against the locked 1% of each level, so the project
has no check of its own for it. Each stage's wall time goes to
`build/LEVEL/logs/stage_times.txt` and each sign-off target's to
`build/signoff/logs/wall_time.txt`. Run S2 took 1 h 34 min at 8 threads.

## Open items

Every miss stands in `signoff/pending` with its figure, its cause and the
attempts made. From runs S2 and S2b:

- Top slew up to 1.409 ns at 42 pins against 1.0 ns at the slow corner, on
  wires that cross the channels. The global route's repair wants buffers in
  channels that are closed or soft-blocked to cells, so the legalizer moves
  them, up to 1.8 mm for `wire10162`, and `sg13g2_buf_1` port buffers drive
  the register data up the register channel. Three attempts are recorded:
  the repair at global route (S1, 78 pins), port buffers at their pins with
  a repeater lane (T3 to T8, 37 pins), and an ECO repair on extracted
  parasitics (S2), which raised the worst to 3.98 ns and is now set aside
  by the ECO stage. The next fix is repeater sites planned in each channel.
- Flat clock spread 0.625 ns against 0.6 ns and clock transition 0.543 ns
  against 0.5 ns at the slow corner, both on the register bridge's access
  registers: their clock gate drives the tree's root buffer over 455 um, and
  the tree stage buffers a gate only for the registers on its own net. The
  insertion delay (4.225 ns) and the typical and fast corners pass.
- Clock trunk audit: 527 of 762 partition and 166 of 325 top trunk nets have
  Metal2 or Metal3 runs between pins or longer than one row, because the
  detailed router takes the minimum-width lower layers where they are free.
  A second route of the failing trunks with the router limited to Metal4 and
  Metal5 still had 13 markers after ten iterations (95 minutes).
- S2 was started in the third hour of a session, after the closure changes
  were merged, and not at the start of one. The top's figures come from
  S2b, which ran the ECO stage again with its new rule in the same build.
- The partition is 26,688 cells at synthesis against the plan's 16,500, at
  the smallest accepted lane count, and the whole chip about 159,000 placed
  cells against the plan's 78,000. The outlines follow from these sizes.
- Mutants that survive the bench are argued equivalent: the flash index at
  the end of a sweep (read only after the next sweep reloads it), the
  arbiter's address hold (the partition's ready is always high in the cycle
  after a start), an assignment tag valid (every junk load is followed by the
  valid read of the same word), the point store's write enable stuck at 1
  (every extra write repeats the stored word, and reloads start from index
  0), the sequencer's point index without reset (read only while a sweep
  runs), and the register bridge's request synchronizer first stage without
  reset (the request then reaches the core one `clk` cycle earlier after a
  core reset, a latency that the interface does not fix). S2b's top run
  left 22, 94, 99 and 113 of these, and S2's partition run 29.
