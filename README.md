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

![Routed partition volume_matcher, run S1](runs/pictures/volume_matcher_routed.png)

The design is **not signed off**. Both levels are built to GDS by the
release run S1 (`runs/s1_release.rst`). The partition passes every sign-off
check but one slew item; the top's and the flat figures, and the open
items, are listed below and in `signoff/pending`.

## Targets and results

The figures below come from run S1 (sign-off's, with extracted parasitics)
unless the source says otherwise. The RTL is frozen at 6cf12f1, with one
later change in the register bridge (815d5b0, specification section 9).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, aged, OCV | 8.695 ns, WNS >= 0 | partition +0.188 ns; top -0.991 ns on two `mr_ready` paths (open) | S1 |
| Hold at the fast and typical corners | >= 0 | partition +0.021 ns (fast), +0.090 ns (typical); top +0.028 ns (fast), +0.137 ns (typical) | S1 |
| Sustained rate (`bench_event_cycles`) | <= 2,070 cycles | 2,048 cycles | S1, bench |
| Partition cells (planned 16,500, ceiling 33,000) | | 26,688 synthesized, 36,026 placed | S1 |
| Top cells of its own (planned 12,000, ceiling 24,000) | | 8,878 synthesized, 14,732 placed; 109,671 logic cells over both levels | S1 |
| Likelihood lanes | 2, 4 or 8 | 2 (score written 25 cycles after the read) | specification 4.4 |
| Partition outline | 1.6:1 at 52% | 1,804.80 x 1,126.44 um, 1.6022, 52.07% | floorplan check, S1 |
| Top outline | L, channels of at most 40 um | 5,494.40 x 2,452.88 um, notch from (2,747.20, 1,226.44), channels 40.00 um | floorplan check, S1 |
| Line and branch coverage | >= 90% | 99.8% lines, 99.2% branches (partition); top 99.9% lines, 99.4% branches | S1 |
| Mutants | 85% of 30, 70% of 20 in control | partition 96.7% and 100%, top 100% and 85% | S1, CI |
| Clock skew and insertion over both levels | 0.6 ns, 5.1 ns | spread 0.794 ns, latest arrival 5.206 ns at slow (open); 0.431 and 0.327 ns at typical and fast | flat timing, S1 |
| Clock transition at every clock-tree pin | 0.5 ns | 0.768 ns at the `reg_clk` root at slow (open); 0.444 ns at typical | flat timing, S1 |
| Static IR drop | 1% per level | partition 0.037%; top 0.170% | S1 |
| DRC, LVS, antennas | clean | partition clean; top clean (DRC in 1,431 s) | S1 |
| Slew at SRAM pins | 0.5952 ns (Liberty) | partition 0.696 ns at six pins (open) | S1 |
| TopMetal2 spacing (TM2.bR) | 5 um | top: no marker among 41 lines wider than 5 um | S1 |
| Clock trunks on Metal4/Metal5 at double width | every trunk segment | partition 268 of 597 trunk nets with lower-layer runs (open); top 157 of 296 (open) | S1 |

## Layout

- `rtl/` hand-written Verilog: `common/` the SRAM, clock-gate and synchronizer
  wrappers, `partition/` the partition, `top/` the top level.
- `doc/` the specification, the interface, the constraints and the review
  record (reStructuredText).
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
one corner a session, then the top), runs `signoff run --record` on the
partition and on the top, and then the project's own checks on the final
layouts: flat timing over both levels in both modes at the slow, typical and
fast corners, with the core clock's spread (0.6 ns), insertion delay
(5.1 ns) and clock transition at every clock-tree pin (0.5 ns), and its bad
cases on the partition alone, whose clean run passes; the floorplan check; the scan shift simulation through every chain of
both final netlists; the four-state reset check; TopMetal2 spacing on both
GDS; and the clock trunk audit on both final databases. Every check runs, and
the target fails at the end if any of them failed. Static IR drop is judged
by the sign-off command against the locked 1% of each level, so the project
has no check of its own for it.

## Open items

Every miss stands in `signoff/pending` with its figure and cause. The main
ones, from run S1:

- Core clock over both levels: spread 0.794 ns against 0.6 ns and a latest
  arrival of 5.206 ns against 5.1 ns at the slow corner. The top's branches
  to the partition pins were balanced on placement parasitics and arrive
  0.39 ns apart once routed, on top of the partition's own 0.487 ns spread.
  Three attempts were made: the tree builder alone (run C3), repeated
  branches with pads (C4, S1), and clearing the channels, which brought the
  top's own registers from 0.76 to 0.34 ns of spread. The next fix is to
  balance the branches on routed parasitics, as an ECO or by setting the
  clock wire's layer before balancing.
- Clock transition 0.768 ns at the `reg_clk` tree's root at the slow corner,
  and three `reg_clk` register pins at 175 ps at typical, because the port
  drives the register channel without a repeater.
- Top setup -0.991 ns on the two `mr_ready` paths up the match channel, and
  slew up to 1.325 ns on 78 pins of port wires in the channels. The channels
  are closed or soft-blocked to cells, and the repair placed too few
  repeaters there.
- Partition slew 0.696 ns at six SRAM data inputs against the macro's
  0.5952 ns (run R2 of the same flow had none). The fix is a repair ECO on
  the routed database.
- Clock trunk audit: 268 of 597 partition and 157 of 296 top trunk nets run
  on Metal2 or Metal3 for more than one row near their pins, where the
  detailed router leaves the guides.
- The partition is 26,688 cells at synthesis against the plan's 16,500, at
  the smallest accepted lane count, and the whole chip about 159,000 placed
  cells against the plan's 78,000. The outlines follow from these sizes.
- Four mutants survive the bench and are argued equivalent: the flash index
  at the end of a sweep (read only after the next sweep reloads it), the
  arbiter's address hold (the partition's ready is always high in the cycle
  after a start), an assignment tag valid (every junk load is followed by the
  valid read of the same word), and the point store's write enable stuck at
  1 (every extra write repeats the stored word, and reloads start from index
  0). A fifth, the sequencer's point index without reset, is read only while
  a sweep runs.
