============================================
R5: clock trunks routed on Metal4 and Metal5
============================================

1 Runs
======

Run R5 routes both levels again from the global routes of the last release
(``5_1_grt.odb`` of S2 for the partition and of S2b for the top) with
``NUM_CORES=8``. Nothing before the detailed route changed, and the top
reads the partition's abstract of S2. Each level was taken through the ECO
and final stages, the trunk audit (``make LEVEL=<level> clock-trunk-audit``)
and ``signoff run --only timing,electrical,routing,antenna``.

2 Cause
=======

In S2 and S2b the trunks were routed together with every signal net. The
detailed router treats the guides as a search area, so wherever Metal2 and
Metal3 were free it took them at minimum width, both for the short
``clock_pad_*`` nets between a clock buffer and its padding buffer and for
jogs of 3 to 25 um inside longer trunks. The audit of S2 gave the following
lines.

.. code-block:: text

   clock_trunk_audit: FAIL (527 of 762 trunk nets: 181 stub over limit,
     5 lower run away from pins, 445 lower run from pin to pin)
   clock_trunk_audit: FAIL (166 of 325 trunk nets: 108 lower run from pin
     to pin, 135 stub over limit, 3 lower run away from pins)

3 Fix
=====

The route stage now routes the trunks first and alone. Every other signal
net is made special for that route, since the router reads only the SWire
boxes of a special net and never routes it, and the routing layers are set
to Metal4 and Metal5. Planar edges then exist on those two layers only, so
a trunk reaches its Metal1 pins by via stacks. Each trunk's wire is then
copied into SWire boxes (segments widened by one minimum spacing on each
side on the trunk layers, vias, and the router's Metal2 and Metal3 patches
of each via stack), the trunk is made special and everything else is routed
as before. At the end the boxes are removed, the trunks become regular nets
with their own wires, and antennas and placement are checked again. The ECO
holds the routed trunks in the same way while it routes the other nets
again.

Three properties of the router shaped the scripts (``trunk_route.tcl``).

- The router keeps the nets that it read in its first route for every later
  route of the session, with their special flag of that time. The fill and
  the trunk route therefore run in a session of their own, which writes
  ``5_2_route_trunks.odb``, and the main route starts a new session on it.
- It stops with DRT-0218 on the guides of a special net, so the guides of
  every net held special are set aside and put back afterwards.
- It destroys the dbWire of every net when it writes its result, special
  nets included, so a held trunk's wire is detached for the route and
  attached again at release. Its saved access points from the trunk session
  gave DRT-0300 in the next session, so the trunk session clears them.

A first partition route without the via-stack patches ended with no marker,
but sign-off's routing check found 28 Metal3 shorts and 75 spacing faults
between those patches and signal wires, because the wire's path iterator
does not return the patches. They are now read from the wire's codes. The
placement check counted 1,687 cells under held boxes as blocked layers
(DPL-0010), so it now runs after the release.

The first ECO of the top stopped with DRT-0218, because the incremental
global route gave the held trunks new guides, and it found only 188 of the
3,001 patches, because the extraction before the repair had ordered the
wires and dropped the rest. The ECO now reads the boxes and keeps a copy of
each trunk's wire before it extracts, holds the trunks after the incremental
global route, and puts the copies back on the nets before it writes its
database.

4 Results
=========

The partition's figures are from ``build/volume_matcher/6_final.odb`` and
its sign-off run. The route time is the stage's wall time with eight
threads, trunk session included.

================================  ==================  ==================
Partition                         S2                  R5
================================  ==================  ==================
trunk nets failing the audit      527 of 762          0 of 762
trunk Metal2 / Metal3 (um)        2,085 / 3,527       0 / 0
trunk Metal4 / Metal5 (um)        27,718 / 39,641     30,534 / 42,650
route markers                     0                   0
antenna rounds                    1                   1
route stage wall time             697 s               478 to 523 s
setup slack, slow, func           +0.315 ns           +0.322 ns
hold slack, worst corner          +0.025 ns (fast)    +0.028 ns (fast)
clock skew, slow                  0.257 ns            0.268 ns
routing, antenna, timing checks   pass                pass
================================  ==================  ==================

The partition was routed again after the ECO change to the scripts and gave the same
figures. The trunk session of the partition routed 762 trunks (73,184 um, 9,924
vias) with no marker, and the main route then reached no marker in four
iterations with the trunks held in 20,142 boxes. At the top the trunk
session routed 325 trunks (56,411 um, 5,143 vias) with no marker, and the
main route, with the trunks held in 10,540 boxes, reached no marker in four
iterations and two antenna rounds (28 and 2 nets).

The top's figures are from ``build/nishio_fm/6_final.odb`` and its sign-off
run. The ECO found 36 slew violations on the routed database, repaired and
routed again with no marker and no trunk antenna, and was set aside because
it left 42 violations and a worst slew slack of -3.735 ns, as in S2b. The
final database is therefore the routed one.

================================  ==================  ==================
Top                               S2b                 R5
================================  ==================  ==================
trunk nets failing the audit      166 of 325          0 of 325
trunk Metal2 / Metal3 (um)        744 / 1,817         0 / 0
trunk Metal4 / Metal5 (um)        31,098 / 22,454     32,330 / 23,936
route markers                     0                   0
route stage wall time             784 s               541 s
ECO stage wall time               802 s               451 s
setup slack, slow, func           +0.106 ns           +0.181 ns
hold slack, worst corner          +0.057 ns           +0.061 ns
clock skew, slow                  0.604 ns            0.583 ns
slew at slow (electrical)         42 pins, 1.409 ns   36 pins, 1.429 ns
routing, antenna, slack checks    pass                pass
================================  ==================  ==================

5 Not checked
=============

Only the timing, electrical, routing and antenna checks of sign-off were
run, so DRC, LVS, IR drop and the flat timing across both levels are
unchecked on these databases. The top still reads the partition's abstract
of S2, built before the trunks moved, and the partition's abstract was not
rebuilt. The electrical miss of the top is the open slew item on the channel
wires and did not come from this change. Because the ECO of both levels was
set aside or had nothing to repair, no ECO result with held trunks has been
written and checked yet.
