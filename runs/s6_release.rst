==========================================
S6: release run of 1.1, stopped at the top
==========================================

1 Run
=====

S6 is ``make signoff NUM_CORES=8`` in a fresh clone of 8e5d43f with an empty
build folder, started at 08:52 UTC, to be followed by ``make handoff``. It
carries the fixes of runs W1 to W5: the kit's wire RC in a timing and a slew
view, the partition outputs closed to the top's loads, the scan link limit,
the ECO buffers on their nets' routes, ``sg13g2_buf_8`` channel repeaters
without diodes, the placer's keepouts at the match channel's mouth and the
middle channel crossing, and ``sg13g2_buf_4`` register clock pads.

The partition was built to GDS and its timing views were written. Its final
DEF and slow timing view have the same digests as run V6's, whose sign-off
gave ``SIGNOFF PASS`` (setup +0.265 ns, hold +0.083 ns, 30 checks passed).
Its route needed one antenna round, and its ECO stage found nothing to
repair (worst extracted slew 0.846 ns).

The top's global route converged in 9 rounds of rip-up with the figures of
run T6 (its database has the same digest as T6's at ``NUM_CORES=8``). Its
detailed route did not converge. The run was stopped after 43 iterations
and 2 h 3 min of that stage, with 19 markers left. ``make signoff`` ran no
sign-off check, and ``make handoff`` was not run.

.. code-block:: text

   Number of violations by iteration (DRT-0199), top:
   11204 5158 4901 1023 884 795 752 743 725 700 483 353 228 224 224 203 198
   496 177 177 135 106 97 96 96 96 96 35 35 35 35 35 24 24 24 19 19 19 19 19
   19 19 19

S5's top reached none in 8 iterations (9830, 3525, 3275, 121, 40, 24, 24,
0). The late iterations of S6 took up to 15 minutes each on one thread.

2 Cause
=======

A detailed route of S6's global route alone to its tenth iteration (run D6,
same digests) left 483 markers, 331 shorts and 152 spacing faults. 397 of
them lie within 50 um of (1,800, 0) um, the south edge where the match
results, clock and reset leave the chip at the foot of the match channel,
and the nets involved are the match buffer's own (``u_result_merge``
spare words, ``mr_data``). S6's global route holds 359 cells in the south
strip between x = 1,700 and 2,000 um, 52% of its area, where S5 held 245 at
36%: 380 fenced cells of the match buffer (353 in S5) and the buffers that
the slew view's repair adds to their long nets, all legalized into the
fence. The keepout keeps the placer's other cells out of that strip but not
the repair's buffers.

A third top (run X8, the same commit without the keepout at the mouth)
placed 347 cells in that strip (50%) and gave the same route: 11,219, 4,720,
4,504 and 982 markers in the first four iterations, against 11,204, 5,158,
4,901 and 1,023 in S6. The keepout is therefore not the cause, and the
crowding comes from the match buffer's fence with the repair's buffers.

3 Fix judged after S6
=====================

The fence's members had been moved to the nearest point of the fence, so
every member that the placer left above the strip came down at its own x,
beside the match ports. Run X9 spreads the members evenly over the fence in
their order across the strip, and widens the fence from 400 to 600 um
(9e794a2). It was judged on S6's partition views, to the fourth optimization
iteration of the detailed route, at ``NUM_CORES=6``.

=====================================  ================  ================  ================
Figure (top)                           S5                S6                X9
=====================================  ================  ================  ================
cells in the strip x = 1,700-2,000 um  245 (36%)         359 (52%)         214 (28%)
rounds of rip-up, global route         4                 9                 4
setup, hold (fast), global route       not read          +0.023, +0.097    +0.035, +0.100
worst clock slew, global route         not read          0.295 ns          0.411 ns
markers by detailed route iteration    9830, 3525,       11204, 5158,      10865, 4624,
                                       3275, 121, 40     4901, 1023, 884   3813, 261, 130
=====================================  ================  ================  ================

X9 was not routed to the end and has no sign-off figure. Its worst clock
slew at global route, at the root of the spare words' gated clock, which now
spans the wider fence, is closer to the 0.5 ns limit than S6's.

4 Not run
=========

S6 gives no sign-off verdict, flat timing, scan shift, trunk audit, IR drop,
correlation of the top or hand-off. X9 was later routed to the end (no
markers after 19 iterations and three antenna rounds), and the release runs
of the spread fence, S7 to S10, routed the top to no markers
(``runs/s7_release.rst``, ``runs/s10_release.rst``).
