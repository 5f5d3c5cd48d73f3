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

![Whole chip, run S5 (release 1.0): the four partitions (blue) with their SRAMs (dark blue), the top's own cells (orange) and the 40 um channels](runs/pictures/nishio_fm_chip.png)

## Release 1.0

Release 1.0 is commit 2c04d94, built by run S5: one uninterrupted
`make signoff NUM_CORES=8` in a fresh clone with an empty build folder,
followed by `make handoff` (`runs/s5_release.rst`). The design is **not
signed off**. The partition signs off (`SIGNOFF PASS`). The top's sign-off
is `SIGNOFF OPEN` on one check, `electrical`: 13 pins have up to 1.298 ns of
slew against 1.0 ns at the slow corner. Every other check passes, among them
flat timing over both levels with the clock spread and transition, and the
clock trunk audit, which finds every trunk segment of both levels on Metal4
or Metal5 at double width. The one miss of S5 stands in `signoff/pending`.

## After release 1.0

The commits after 2c04d94 attack the causes of S5's slew miss and fix the
hand-off's defects. The flow's estimates take their wire and via RC from
sign-off's extraction, which brings the global route's estimate on S5's 50
worst top nets from 1.60 to 1.03 times below the extracted slew
(`runs/w1_wire_rc.rst`). The partition's outputs are closed to the top's
loads, 100 to 230 fF, and the partition built so (run V6) signs off with
setup +0.265 ns, hold +0.083 ns and a worst extracted slew of 0.846 ns.
Scan links are held to a length, the ECO puts its buffers on their nets'
routes (accepted on S5's top, 13 pins to 4), the channel repeaters are
`sg13g2_buf_8`, the GDS holds every cell once, and the hand-off netlists are
compared with sign-off's.

There is no release 1.1. Its release run, S6 (8e5d43f), built the partition
and stopped in the top's detailed route after 43 iterations with 19 markers,
at the foot of the match channel, where the fenced match buffer and the
repair's buffers crowd the south strip (`runs/s6_release.rst`). The match
buffer's cells are now spread over a wider fence, which took that strip
from 52% to 28% of its area and the detailed route's markers at its fourth
iteration from 1,023 to 261 (run X9, S5 121), but no top has been routed to
the end or signed off since release 1.0.

## Targets and results

The figures below are sign-off's, with extracted parasitics, from run S5,
unless the source says otherwise. The RTL is frozen at 6cf12f1, with one
later change in the register bridge (815d5b0, specification section 9).

| Target | Limit | Measured in S5 | Source |
|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C, aged, OCV | 8.695 ns, WNS >= 0 | partition +0.322 ns; top +0.309 ns; flat +0.421 ns | S5 |
| Hold at the fast and typical corners | >= 0 | partition +0.028 ns (fast), +0.075 ns (typical); top +0.063 ns (fast), +0.140 ns (typical); flat +0.028 ns (fast) | S5 |
| Sustained rate (`bench_event_cycles`) | <= 2,070 cycles | 2,048 cycles | S5, bench |
| Partition cells (planned 16,500, ceiling 33,000) | | 26,688 synthesized, 32,716 placed | S5 |
| Top cells of its own (planned 12,000, ceiling 24,000) | | 8,844 synthesized, 14,397 placed, with 551 channel repeaters and their diodes | S5 |
| Likelihood lanes | 2, 4 or 8 | 2 (score written 25 cycles after the read) | specification 4.4 |
| Partition outline | 1.6:1 at 52% | 1,804.80 x 1,126.44 um, 1.6022, fixed in the settings | floorplan check, S5 |
| Top outline | L, channels of at most 40 um | 5,494.40 x 2,452.88 um, notch from (2,747.20, 1,226.44), channels 40.00 um | floorplan check, S5 |
| Line and branch coverage | >= 90% | partition 99.8% lines, 99.2% branches; top 99.9% lines, 99.4% branches | S5 |
| Mutants | 85% of 30, 70% of 20 in control | partition 96.7% and 100%, top 96.7% and 85% | S5 |
| Clock skew and insertion over both levels | 0.6 ns, 5.1 ns | spread 0.543 ns and latest arrival 4.128 ns at slow; 0.300 and 2.421 ns at typical; 0.201 and 1.633 ns at fast | flat timing, S5 |
| Clock transition at every clock-tree pin | 0.5 ns | 0.351 ns at slow, 38,749 pins | flat timing, S5 |
| Slew and capacitance | 1.0 ns, Liberty | partition passes; top 13 pins up to 1.298 ns at slow (open), 0.720 ns at typical | S5 |
| Static IR drop | 1% per level | partition 0.038%; top 0.481% | S5 |
| DRC, LVS, antennas | clean | both levels clean | S5 |
| TopMetal2 spacing (TM2.bR) | 5 um | passes | S5 |
| Clock trunks on Metal4/Metal5 at double width and spacing | every trunk segment | partition 762 trunk nets in 4,276 segments, top 310 in 2,319, all on Metal4/Metal5 at double width, nearest other net 0.433 um against 0.42 um | trunk audit, S5 |
| Full scan | every flip-flop on a chain | 20 chains, 20,833 flip-flops, shifted through both final netlists | scan shift, S5 |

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

It runs the grade set-up and its check, which must also fail on each of the
twelve bad cases in `tests/cases/grade/` for its own reason; regenerates the
bench cases and compares them with the committed ones; runs the model's
pytest; runs the four-state reset check (which must also fail on
`tests/cases/reset_xcheck/` and on a one-cycle reset); runs the TopMetal2
spacing check and the clock trunk audit on their generated good and bad
cases; runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels; takes the partition through placement, scan stitching and repair
with the flow's own checks (unconstrained endpoints, constraints that match
nothing, macro legality, unconnected supplies); runs the floorplan check
(which must also fail on `tests/cases/floorplan/`); runs
`signoff run --early` on the placed partition and on the synthesized top;
and shifts a pattern through every chain of the placed partition (which must
also fail on the broken chains that `tests/cases/scan_shift/` makes). The
reset check prints its bad cases as expected failures. It took 8 min 49 s on
a clean clone of 979330e.

## Release run and hand-off

```
make signoff NUM_CORES=8
make handoff NUM_CORES=8
```

`make signoff` builds both levels to GDS: the partition first, then its
timing views one corner a session, then the top. Every estimate of the flow
takes its wire and via RC from `flow/<level>/wire_rc.tcl`, fitted to
sign-off's extraction (`doc/constraints.rst`, section 5.5): the slew repairs
use the capacitance of the worst nets and keep 26% of the limit in hand,
everything else the mean. In the route stage the clock trunks are routed
alone on Metal4 and Metal5 and then held as fixed metal while the other nets
are routed. An ECO stage after the detailed route repairs slew and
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
`build/signoff/logs/wall_time.txt`. Run S5 took 1 h 27 min at 8 threads.
Note that S5's `make signoff` ended with "every check passed": the sign-off
command gives a miss that stands in `signoff/pending` as `SIGNOFF OPEN`
without failing, and only `SIGNOFF PASS` at both levels signs the design
off.

`make handoff` writes the views of both levels into `build/handoff/` with a
manifest (GDS, LEF, Liberty at three corners, netlists with and without
supply pins, SPEF at both RC corners, SDC of both modes, timing reports, the
grade set-up with its check and the trunk audit). The GDS check fails on a
doubled or twice defined cell, and the netlists are compared with those that
sign-off's gate-level simulation ran; both are seen to fail on bad cases.
Section 8 of `doc/integration.rst` lists each view and how it was checked. It took
3 min after S5.

## Open items

Every miss stands in `signoff/pending` with its figure, its cause and the
attempts made. The top's detailed route at the match channel's foot is open
since S6 (above), and with it every sign-off figure of the top after
release 1.0. From run S5:

- Top slew up to 1.298 ns at 13 pins against 1.0 ns at the slow corner
  (typical and fast pass). The worst four are on one register bridge
  flip-flop of drive 1, placed in the notch strip 550 um east of its three
  loads (194 fF); the rest are partition result
  outputs and register bridge scan links that came out slower than the
  global route's estimate. Four attempts are recorded: the repair at global
  route (S1, 78 pins), port buffers at their pins with a repeater lane (T3 to
  T8, 37 pins), an ECO repair on extracted parasitics (S2, set aside), and
  repeaters planned up the channels with 30% of the limit in hand (T4 and
  S5, 42 pins at 1.409 ns down to 13 at 1.298 ns). S5's ECO repair left 9
  violations but put buffers away from their nets (2.044 ns) and was set
  aside.

Weaknesses seen and left:

- The top's route needed all five antenna rounds in S5. The last violation
  was on a run between two channel repeaters, whose own diode did not clear
  it. The repeaters are now `sg13g2_buf_8`, whose gate holds such a run at
  a ratio of 165, but no top has been routed with them (S6 stopped before
  its antenna check).
- The top's sign-off reads a clock skew of 0.471 ns with the partitions as
  timing models. Flat timing over both netlists gives the chip's figure.
- The top's static IR drop (0.481%) peaks at the junction of the L
  (2,226, 1,168 um in S2b), the point furthest from the TopMetal2 feeds at
  the die's west and east edges, where the partitions' currents meet.
- In release 1.0 the flow's database holds a tenth of the kit's via
  resistance, and the top's GDS holds the standard cells inside the
  partition cell, and 36 SRAM leaf cells, twice. Both are fixed after it.
- The top's global route converges only with no layer adjustment (0.05 and
  0.1 left two gcells at a partition corner one track over), and the slew
  view's margin of 26% rests on S5's worst ratio of 1.22, where V6's own
  routes gave 1.275.
- The partition is 26,688 cells at synthesis against the plan's 16,500, at
  the smallest accepted lane count, and the whole chip about 145,000 placed
  cells against the plan's 78,000. The outlines follow from these sizes.
- Mutants that survive the bench are argued equivalent: the flash index at
  the end of a sweep (read only after the next sweep reloads it), the
  arbiter's address hold (the partition's ready is always high in the cycle
  after a start), the point store's write enable stuck at 1 (every extra
  write repeats the stored word, and reloads start from index 0), the
  sequencer's point index without reset (read only while a sweep runs), and
  the register bridge's request synchronizer first stage without reset (the
  request then reaches the core one `clk` cycle earlier after a core reset,
  a latency that the interface does not fix). S5's top run left 22, 94, 99
  and 113 of these, and its partition run 29.
