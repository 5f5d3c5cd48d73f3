=================================================
A1: trunk spacing audit and grade check of S2/S2b
=================================================

1 Runs
======

The clock trunk audit now measures the spacing of every trunk segment on
Metal4 and Metal5 (section 5.4 of the constraints). It was run with one
thread on the routed databases of the release, the partition of S2
(``volume_matcher/6_final.odb``) and the top of S2b
(``nishio_fm/6_final.odb``), with the aged slow views of ``build/grade``
and, at the top, the partition's slow model. The grade check was run on
``build/grade`` and on its twelve cases (section 5.3).

2 Trunk spacing
===============

Before this run the audit checked each segment's width and the spacing
written in the net's rule, but measured no spacing, so a trunk routed at
the kit's minimum spacing beside another net would have passed. The audit
now bins the trunk segments on a 20 um grid and measures every wire, via
enclosure, grid shape, port, pin and obstruction on the two layers against
the segments within 2 um of it. A case with a signal wire at 0.21 um from
the trunk fails, one with a grid strap at 0.21 um fails, and one with the
signal wire at 0.42 um passes.

No trunk segment at either level sits closer than the rule's 0.42 um to
another net. The closest in the partition is exactly at the rule, and the
closest at the top is 0.44 um. The lines below are from the reports.

.. code-block:: text

   clknet_5_13__leaf_net13408_regs  Metal4  (1167.360, 418.320)   (1167.360, 446.460)   0.400  0.420  ok  u_decoder/_0826_
   net10221                         Metal5  (3338.880, 1211.700)  (3646.560, 1211.700)  0.400  0.440  ok  clknet_1_1_0_u_register_bridge\/held_clk
   clknet_2_0_1_net10224_regs       Metal5  (1801.920, 1045.800)  (1808.160, 1045.800)  0.400  1.620  ok  obstruction of u_volume0

The figures of both levels, before and after the spacing measure, are
given below. Run times are the wall time of ``clock_trunk_audit.sh`` with
one thread.

=================================================  =====================  =====================
Figure                                             volume_matcher (S2)    nishio_fm (S2b)
=================================================  =====================  =====================
trunk nets                                         762                    325
trunk nets failing, before and after               527, 527               166, 166
trunk segments on Metal4, Metal5                   1,425, 1,159           974, 613
segments closer than 0.42 um to another net        0                      0
nearest other net, Metal4 / Metal5                 0.420 / 0.433 um       0.440 / 0.440 um
segments with a neighbour at 0.42 to 0.45 um       372                    255
segments whose nearest shape is the grid           537                    605
segments whose nearest shape is an obstruction     0                      1 (at 1.620 um)
segments with no shape within 2 um                 383                    125
run time before / after                            1.6 s / 5.7 s          1.4 s / 4.8 s
of which the spacing measure                       4.1 s                  3.6 s
peak memory                                        369 MB                 396 MB
=================================================  =====================  =====================

Both levels still fail the audit, on the same nets as before, because of
runs on Metal2 and Metal3 that join two pins or are longer than one row
(``527 of 762 trunk nets: 181 stub over limit, 5 lower run away from pins,
445 lower run from pin to pin`` in the partition, ``166 of 325 trunk nets:
108 lower run from pin to pin, 135 stub over limit, 3 lower run away from
pins`` at the top). These runs are a routing fault, and the spacing adds
none.

3 Grade check
=============

The grade check compared every table and statement of the six Liberty
views, but four kinds of fault passed it. It held the transition limits
only to the kit's ``default_max_transition``, so a clock limit of 0.6 ns
passed against the SRAMs' 1.0 ns. It read the two limits and the trunk
widths and spacings from ``grade.tcl`` but not the rule's name, so a rule
created under another name than the one ``cts.tcl`` assigns passed. It
ignored other files in ``build/grade``, although the flow's wildcard would
read an unaged ``*_slow_1p08V_125C.lib`` there ahead of the aged view. Its
tolerance was half a unit of the derived value's last digit, so a delay
printed as ``0.1`` where the aged value is 0.1272 passed.

The check now holds the limits to 1.0 and 0.5 ns as well, reads every line
of ``grade.tcl`` and fails on any it does not know, compares the rule's
name in all three places, refuses unknown files, and takes the tolerance
from the finer of the two printed values. It also holds the
``set_max_transition`` lines of both common SDC files to the grade, since
the timer takes its limits from there and not from ``grade.tcl``. The
results on the old and new check are listed below.

=================================================  ==========  ==========
Input                                              Before      After
=================================================  ==========  ==========
``build/grade`` as written by ``grade.py``         PASS        PASS
clock limit of 0.6 ns in ``grade.tcl``             PASS        FAIL
rule created as ``clock_trunk_wide``               PASS        FAIL
kit's unaged slow view added to ``build/grade``    PASS        FAIL
aged delay printed as ``0.1`` for 0.1272           PASS        FAIL
SRAM with unaged output transitions                FAIL        FAIL
fast view aged like the slow one                   FAIL        FAIL
=================================================  ==========  ==========

On ``build/grade`` the check compares 196,716 values in about 2 s and
passes. Each of its twelve cases fails for its own reason.

4 Not checked
=============

Spacing is measured on Metal4 and Metal5 only, so the lower runs above
have no spacing figure. Pin shapes that a LEF gives as vias are not read,
and the kit's SRAMs have none. An obstruction closer than 0.42 um would be
reported but would not fail a segment. The placement of macro shapes was
compared with the pin boxes that the database gives for the four SRAMs of
the partition (R0 and MX), and all 1,448 pins of a single shape matched. The other orientations
are not used at either level and are untested.
