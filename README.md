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

![Placed top level: four partitions and the top region around the notch](runs/pictures/nishio_fm_placed.png)

The design is **not signed off**. Both levels are placed on their designed
floorplans and the partition has a clock tree and a global route; detailed
routing, GDS and the full sign-off runs have not been done yet (see "Open
items").

## Targets and results

The figures below come from run P2 of `runs/index.rst` (placement with the
functional constraints at the aged slow corner, ideal clocks, placement
parasitics) and from the sign-off command's bench runs on the same commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, aged, OCV | 8.695 ns, WNS >= 0 | partition WNS +0.518 ns, top WNS +0.529 ns, TNS 0 | placement, run P2 |
| Hold at the fast corner | >= 0 | partition -0.132 ns after global route, on the four scan input paths only | run G2 |
| Sustained rate (`bench_event_cycles`) | <= 2,070 cycles | 2,048 cycles | `signoff run --only bench` |
| Partition cells (planned 16,500, ceiling 33,000) | | 26,267 synthesized, 32,446 placed (with tie and repair cells) | run P2 |
| Top cells of its own (planned 12,000, ceiling 24,000) | | 12,183 placed | run P2 |
| Likelihood lanes | 2, 4 or 8 | 2 (score written 25 cycles after the read) | section 4.4 of the specification |
| Partition outline | 1.6:1 at 52% | 1,802.40 x 1,126.44 um, 1.6001, 52.01% | floorplan check |
| Top outline | L, channels of at most 40 um | 5,487.20 x 2,452.88 um, notch from (2,743.60, 1,226.44), channels 40.00 um | floorplan check |
| Line and branch coverage | >= 90% | 99.6% lines, 99.1% branches | `signoff run --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | both bars pass at both levels; survivors listed below | `signoff run --only mutants` |
| Clock skew, insertion delay, clock slew | 0.6 ns, 5.1 ns, 0.5 ns | partition only: arrival spread 0.375 ns, insertion 2.61 to 2.98 ns, slew 0.367 ns; top tree not built | run G2 |
| Static IR drop | 1% per level | not run yet | |
| DRC, LVS, antennas | clean | not run yet | |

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
cases; the floorplan check; the scan shift simulation through every chain of
both final netlists; the four-state reset check; TopMetal2 spacing on both
GDS; and the clock trunk audit on both final databases. Every check runs, and
the target fails at the end if any of them failed. Static IR drop is judged
by the sign-off command against the locked 1% of each level, so the project
has no check of its own for it.

## Open items

Every miss stands in `signoff/pending` with its figure. The main ones:

- The partition has a clock tree and a global route (runs C2 and G2) with
  no overflow and an arrival spread of 0.375 ns, but hold misses by up to
  0.132 ns on the four scan input paths, whose flow budget is the functional
  one. Detailed routing, the top's tree and routing, GDS, and the sign-off of
  both levels in every mode and corner have not been run.
- The partition is 26,267 cells at synthesis against the plan's 16,500, at the
  smallest accepted lane count. The 16 accumulation lanes alone take about
  10,800 cells and a likelihood lane about 3,400, against the review's
  estimates of 590 and 1,480. The whole chip is about 142,000 placed cells
  against the plan's 78,000. The outlines follow from these sizes.
- The scan shift check (`make check-scan-volume_matcher`) and the four-state
  reset check (`make check-reset-x`) run in CI, the first on the placed
  netlist until a final one exists. Flat timing, skew, clock slew, TopMetal2
  spacing and the clock trunk audit are not written yet.
- Mutants that the bench does not catch, though both levels pass the bar:
  a bit of the antilog table in one lane (seen only through a bright near
  tie), the lost reset of the bridge's request synchronizer, a flash-index
  bit at the end of a sweep, an arbiter's address flag, an assignment
  pipeline valid, and the point store's write enable stuck at 1. Each needs a
  better test.
