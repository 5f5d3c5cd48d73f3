==========================================
E0: trial of the revision 2 ECO on S10
==========================================

1 Run
=====

E0 ran the ECO of revision 2 (integration notes, section 9) on a copy of
run S10's build folder, that is on release 1.1's routed databases, with the
scripts that were committed in 8c6f592 and bd021f1. It was made in steps
while the stage was written, at ``NUM_CORES=8``: the ECO stage of each
level, the partition's final database, GDS and timing views, then
``signoff run`` on ``signoff/volume_matcher_eco.toml``. The top's ECO stage
ran; its sign-off and the own checks on the ECO'd layouts were started and
did not end, since the machine was stopped in that run. E0's build folder
was lost with the machine, so the figures below are those read while it ran;
release 1.2's figures are run E1's (``runs/e1_release.rst``).

2 ECO stage
===========

==================================  ===========================  ===========================
Figure                              Partition                    Top
==================================  ===========================  ===========================
Cells added                         70                           34
  patch logic                       44                           10
  new flip-flop (table flag)        1                            0
  tap buffers on release nets       16                           19
  slew repair of new nets           9                            1
  antenna diodes                    0                            4
Nets routed again                   166                          95
  new nets                          70                           30
  release nets with changed pins    52                           20
  moved by the router               44                           45
Routing markers after the route     0                            0
Antenna rounds                      0                            1
Stage time                          about 3 min                  about 4 min
==================================  ===========================  ===========================

No cell of release 1.1 was moved, removed or resized at either level; the
stage stops on any of them. In the partition the table flag took the
register leaf ``clknet_leaf_61`` (four registers on it with the flag), the
reset from the buffer net with most room, and a place in the scan chain of
``u_result_mux/result_data[5]``, which made the chains of 1,156, 1,157,
1,157 and 1,157 flip-flops four chains of 1,157. The worst slew of a
changed net was 0.666 ns on the placement estimate after the repair, 6 ps
over the aim of 0.660 ns that the 34% margin gives; the route is judged by
sign-off's extraction. The
partition's LEF abstract written from the ECO'd database was the same file
as release 1.1's; its timing views differ slightly.

3 Attempts
==========

The first complete attempt failed at two points, both fixed before the
figures above (design review, V5 and V7):

- ``equiv`` found five registers of each partition different from the
  synthesis of the patched RTL. The binding read the execute state of the
  register access from the wrong bit of its one-hot state; synthesis gives
  execute as bit 1 of ``register_state`` and the top's decode as bit 2 of
  ``core_state``. The bindings were changed to those bits.
- Without tap buffers, one new net that reads a register across the
  partition extracted at 2.68 ns of slew, and the added load on a release
  net took a scan-out path of release 1.1 to -0.147 ns. Inputs far from the
  patch or at the fanout limit are now read through a buffer beside their
  driver, and the new nets are repaired alone on the slew view with a 34%
  margin.

4 Partition sign-off
====================

``signoff run signoff/volume_matcher_eco.toml`` on the second attempt:

.. code-block:: text

   SIGNOFF PASS volume_matcher-eco: 30 passed

==============================  =============  =============
Figure                          S10            E0
==============================  =============  =============
Setup WNS at slow (ns)          +0.265         +0.250
Hold WNS at fast (ns)           +0.083         +0.083
Placed cells                    32,596         32,666
Cells added (``frozen``)        -              70
Nets routed again (``frozen``)  -              165
Static IR drop                  0.028%         0.028%
Clock skew (ns)                 -              0.203
Power (mW)                      -              26.75
==============================  =============  =============

``frozen`` passed its four items (placement, pins, pin order and outline),
and ``equiv``, ``rtl`` and ``gatesim`` passed with the bench of revision 2
on the ECO'd netlist (24 of 24 runs). ``drc`` took 1,010 s. A dash marks a
figure that S10's record does not give. The top's sign-off, flat timing
over the ECO'd levels and the project's checks on the ECO'd layouts were
not completed in E0; they are run E1's.
