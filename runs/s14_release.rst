==========================================
S14: sign-off of release 1.3
==========================================

1 Runs
======

Release 1.3 is revision 2 made by the ECO on S12's base layout
(``runs/s12_release.rst``). In S12 the ECO's stage, at bf0dd9b, routed 142
nets again at the top against its target of 100, and the top's sign-off
did not complete. The runs below tried four other routes for the ECO,
then ran sign-off on the layout that S12 had built. All ran on one machine at
the thread counts given, beside one another.

==========  =========================================================  ==========================
Run         What                                                       Where
==========  =========================================================  ==========================
R1 to R4    four routes of the ECO stage, tried on a copy of S12's      a scratch copy of S12's
            build folder (section 2)                                    ECO build, 8 threads (top)
                                                                        and 6 (partition)
S13         ``make eco-signoff NUM_CORES=8`` at 511dbdc (the route of   a fresh clone, on a copy
            R2) and ``make signoff-checks NUM_CORES=4`` at the same     of S12's base build
            commit in a second clone (section 3)
S14         ``make eco-signoff NUM_CORES=8`` and                        a fresh clone of 6ff55a1,
            ``make handoff-eco NUM_CORES=8`` (sections 4 to 6)          on a copy of S12's ECO
                                                                        build
==========  =========================================================  ==========================

No input of the base layout differs between db0deb7 (S12's base),
bf0dd9b (S12's ECO), 511dbdc and 5821070, and no input of the ECO differs
between bf0dd9b and 5821070 (``git diff bf0dd9b 5821070`` touches no
file under ``flow/``, ``eco/``, ``rtl/``, ``constraints/``, ``scripts/``,
``designs/``, ``tb/``, ``model/`` or ``tests/``, nor the ``Makefile``; in
``signoff/`` only the pending row). In each clone ``make`` found every stage that it had
been given up to date and reported no changed input.

2 Routes of the ECO tried
=========================

The ECO stage clears the wire of every net whose pins change and routes
it again whole. At the top the nets that the patch reads are the register
bridge's address bits, which cross the chip to the four distribution
arbiters: each gains one tap buffer beside its driver and is still routed
again from end to end. In S12 that gave 405 markers at the route's first
iteration, antenna violations on six nets (four of them such release
nets), 13 diodes in one antenna round whose route started from 467
markers, and 99 release nets moved by the router: 147 nets routed again
at the stage, 142 by ``frozen``.

==========================================  ===========  ================  ==============================
Route (top, stage figures)                  Markers at   Nets routed       Outcome
                                            iteration 0  again (router)
==========================================  ===========  ================  ==============================
S12: every changed net cleared (bf0dd9b)    405          147 (99)          clean; 142 by ``frozen``
R1: every unchanged release net held as     not kept     not reached       10 markers stayed against
fixed metal; nets named in markers let go                                  held nets; the nets let go
                                                                           stopped the router (DRT-0218)
R2: nets that only gain pins keep their     277          87 (39)           clean at the stage, but open:
wires, detached around the global route                                    S13's partition has 47 nets
                                                                           in two pieces
R3: R2's nets routed again in guides made   540          126 (78)          clean; 12 diodes
from their old wires, with a box from each
new pin to the old wire
R4: a first pass with the unchanged         574          not reached       the second pass kept 9
release nets held, then a usual pass; the                                  markers to its 64th
access points found once before both                                       iteration
==========================================  ===========  ================  ==============================

What each showed:

- R1: with every other net held, the new routes have nowhere to go where a
  held wire crosses the pin that they must reach (9 or 10 Metal2 shorts, all
  between a changed net and a held one). Letting the named nets go after
  the first pass gave them back their guides, but the router had found the
  access points again beside the held metal, where some of them fell outside
  those guides (``place8125/A not covered by guide``), and it stopped with
  DRT-0218. Without finding the access points again, the first pass crashed
  writing them (``double free`` in ``dbITerm::setAccessPoint``).
- R2: the global route destroys the wire of a net whose pins change, so
  the wires were detached around it and attached again. The router treats
  a net that has a wire as routed: it laid a separate piece to the new pin
  and did not join it to the old wire. Its own check saw no marker, and
  sign-off's ``routing``, ``lvs`` and ``parasitics`` found the opens
  (section 3).
- R3: the guides kept each such net on its old gcells and layers. The
  router moved 78 release nets against S12's 99, for the same 48 changed
  nets, and the route needed two antenna rounds (12 diodes): 126 in all.
- R4: the nets that the first pass left in conflict were not mended by the
  usual pass either, with the access points of the first pass kept.

R3 is the only other route that ended clean, and it still misses the
target; it was not built further. The stage is bf0dd9b's again from
6ff55a1, and the miss stands in ``signoff/pending`` (``nishio_fm-eco:goals``).

3 S13
=====

S13 ran 511dbdc, the route of R2, from 15:24 UTC. The ECO stages gave the
figures of R2 (partition 147 nets routed again, 25 by the router; top 87,
39). ``volume_matcher-eco`` gave ``SIGNOFF FAIL`` on three checks:

.. code-block:: text

   FAIL  routing   fail opens: 47 of 32651 signal nets open: u_decoder/input_kind[1]
                   (eco_rev2_tap_9/A on Metal1 at 1686.267 1075.620 um does not reach
                   scan_out_buffer_2/A), ... and 42 more
   FAIL  lvs       fail opens: 47 opens: u_decoder/register_address[11] is in 2 pieces,
                   the smallest with eco_rev2_18/A (927.84, 803.25), ... and 42 more
   FAIL  parasitics  47 of 32586 loaded nets have no or partial parasitics

and the run was stopped in the top's sign-off. Its second clone ran the
base's half of ``make signoff`` to the end (15:24 to 16:45): ``SIGNOFF
PASS`` for ``volume_matcher`` and ``nishio_fm`` and every own check
passing, with the same figures as S12 (``runs/signoff.csv`` and the
pictures came out unchanged).

4 Sign-off of revision 2
========================

S14's clone was made at 6ff55a1 and moved to 5821070, which adds only the
row of ``signoff/pending``, while the partition's sign-off ran and before
the top's began. ``make eco-signoff NUM_CORES=8`` ran from 16:50 to 17:58
UTC.

.. code-block:: text

   SIGNOFF PASS volume_matcher-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN nishio_fm-eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record
     OPEN  goals  7 of 8 items passed
           fail nets_rerouted: 142 (at most 100) [open: ... signoff/pending]

=========================================  ===================  ===================
Figure (S14)                               Partition            Top
=========================================  ===================  ===================
``frozen``: placement, pins, pin order,    kept                 kept
outline
cells added, removed, resized, moved       70, 0, 0, 0          28, 0, 0, 0
(targets)                                  (80, 0, 0, 0)        (36, 0, 0, 0)
nets routed again (target)                 155 (250)            142 (100), missed
setup at slow                              +0.250 ns            +0.092 ns
hold at fast, typical, slow                +0.082, +0.122,      +0.078, +0.139,
                                           +0.233 ns            +0.241 ns
worst slew at slow                         0.860 ns             0.914 ns
                                           (``_180_/A2``)       (``place9148/A``)
clock skew (sign-off)                      0.212 ns             0.334 ns
static IR drop                             0.028%               0.309%
placed cells, registers                    32,673, 4,628        13,598, 2,325
cell area, wire length                     565,890 um2,         269,620 um2,
                                           1.497 m              1.421 m
power                                      26.76 mW             112.96 mW
coverage: lines, branches                  99.8%, 99.2%         99.9%, 99.4%
mutants: all, control                      96.7%, 100%          96.7%, 85%
=========================================  ===================  ===================

Every figure of the partition equals that of S12's by-hand sign-off of the
same database. The top's setup path, worst slew pin and IR drop are those
of S12's base (the ``mr_ready`` port path, design review I13; the repeater
wire ``place9148/A``; the junction of the L): against the base, setup
moved by 0.2 ps and the worst slew and the IR drop not at all. ``runs/signoff.csv`` now holds S14's rows for both ECO
configurations beside S12's rows for the base, which S13 wrote again
unchanged.

5 Own checks on the final layouts
=================================

The project's own checks ran on the final layouts of revision 2 within
``make eco-signoff``:

.. code-block:: text

   flat_timing: PASS
     setup/func/slow_1p08V_125C_eol  WNS +0.124 ns;  hold/func/fast_1p32V_m40C  WNS +0.082 ns
     skew/clk/func/slow  20742 flip-flops at 3.178 to 3.595 ns, spread 0.417 ns (limit 0.6),
                         insertion 3.803 ns (limit 5.1); 24 SRAM clock pins at 2.579 to 2.897
     clock_slew/func/slow  37815 clock tree pins, worst 0.280 ns, 0 over 0.5 ns
     watched: u_volume0..3/u_decoder/status_table_flag, clock 3.048 to 3.526 ns at slow,
              setup 5.606 ns, hold 0.925 ns (slow); hold 0.511 ns (typical)
   check_floorplan: PASS, 4628 and 2325 scan flip-flops in chains, chains on clk balanced
     (1157 1157 1157 1157) and (743 743 744), longest scan link 343 um and 406 um (limit 450);
     the bad case with a 1 um limit fails as expected
   scan_shift PASS volume_matcher: 4 chains of 1157 1157 1157 1157 flip-flops, 1181 clocks, 0 failures
   scan_shift PASS nishio_fm: 4 chains of 743 743 744 95 flip-flops, 768 clocks, 0 failures
   check-reset-x: the design passes and both bad cases fail as expected
   topmetal2_spacing: PASS (both levels)
   clock_trunk_audit: PASS, partition 701 trunk nets, 4073 segments on Metal4 Metal5, nearest 0.440 um;
     top 292 trunk nets, 2368 segments, nearest 0.435 um, 2 others (the leaf split buffers that
     drive only a dummy load)
   signoff: every check passed

6 Hand-off
==========

``make handoff-eco NUM_CORES=8`` ran from 17:58 to 18:04 UTC (5 min 27 s)
and passed every check: the GDS checks (355 cells in ``nishio_fm``, each
defined once and none doubled, the partition as in its own GDS; the four
bad cases fail for their own reasons), the comparison of both hand-off
netlists with sign-off's gate-level netlists, the grade check and both
trunk audits. The worst setup and hold of its timing reports equal
sign-off's (partition +0.250 and +0.082 ns, top +0.092 and +0.078 ns).
The manifest names 5821070 "not clean": the run itself had written
``runs/signoff.csv`` and the chip picture in the clone, which are
committed with this record.

7 Wall time
===========

=====================================================  =======================
Target (S14, 8 threads)                                Wall time
=====================================================  =======================
``signoff-volume_matcher`` (``volume_matcher-eco``)    1,607 s
``signoff-nishio_fm`` (``nishio_fm-eco``)              2,120 s
``flat-timing``                                        270 s
floorplan, scan shift, reset, TopMetal2, trunks        22, 55, 7, 12, 22 s
``make eco-signoff`` in all                            68 min (16:50 to 17:58)
``make handoff-eco``                                   5 min 27 s
S13's ``make signoff-checks`` (base, 4 threads)        81 min (15:24 to 16:45)
R1 to R4, top ECO stage                                16 to 30 min each
=====================================================  =======================

Beside S14 ran, from 17:23, a CI run of 5821070 in a clean clone (4
threads, with an empty HOME), which passed.

8 Not run or unchecked
======================

The base layout and the ECO were built once, in S12 (at 8 threads); S14
signed them off again from a copy of that build folder, and did not
rebuild them. R3's route was not signed off. The ECO's new routes were not
correlated with extraction.
