===================================================
E1: shared ties, macro input repair and ECO stage
===================================================

1 Run
=====

E1 rebuilt the partition from the floorplan to GDS with ``NUM_CORES=4``,
from the synthesized netlist of S1, and ran ``signoff run
signoff/volume_matcher.toml`` in full. It differs from S1 in four flow
changes. The floorplan takes the frozen die (1,804.80 um by 1,126.44 um)
from the settings instead of solving for it from the cell area, and gave
the same outline and a start utilization of 52.07%. Tie cells are shared
after global placement. The global route repairs the nets into the macros a
second time with their own slew margin. A new ECO stage (``5_3_eco.odb``)
between the detailed route and the final database repairs what extraction
still shows over the slew and capacitance limits.

2 Tie cells
===========

The floorplan's ``repair_tie_fanout`` gives every tied pin a tie cell, most
of them on the ``RESET_B`` pins of flip-flops without a reset. The new step
after global placement lets each kept tie take up to 8 loads (Liberty's
fanout limit) within 25 um of it, since 8 ``RESET_B`` pins (40 fF) and
190 um of wire stay within the load at which ``sg13g2_buf_1`` reaches half
the 1.0 ns limit. The partition's log reads::

    sg13g2_tielo: 735 ties, 731 loads shared by 679 ties, 52 ties removed
    sg13g2_tiehi: 3907 ties, 3891 loads shared by 1129 ties, 2762 ties removed

The same step, run on the top's placed database of S1 without a new build,
removed 1,375 of its 1,916 ``sg13g2_tiehi`` cells (541 kept). Stitching,
the CI checks and the floorplan check (50 of 50 items, on the placed and the
final database) passed on E1.

3 SRAM input slew
=================

In S1 the six pins over the limit were driven by ``sg13g2_buf_2`` cells
placed 500 um from their loads along the west SRAM's pin edge. The global
route estimate gave 0.345 ns at ``A_DIN[50]``, well inside the repair's
target of 0.446 ns, and sign-off's extraction gave 0.695 ns. The wire
capacitance of that net was 0.068 pF in the estimate and 0.145 pF
extracted, for the same 565 um of wire, because the bus runs side by side
under the macro. Over the 276 macro input pins the extracted slew was a
median 0.90 and at most 2.25 times the estimate. The nets into the macros
are now repaired again at global route with a margin of 60%, while every
other net is held, which added 98 buffers on 102 nets.

4 ECO stage
===========

The stage extracts the routed database with the kit's rules, takes the
capacitance times 1.12 as the slow corner does, and copies the database
when nothing is over a limit. On E1 it found nothing, both in the build and
when run again with the scaling and the rerouting of the final script::

    routed database: 0 slew and 0 capacitance violations at the slow corner
    nothing to repair, so the ECO leaves the routed database as it is

On a copy of the routed database of S1 it found the same six pins as
sign-off, and ``repair_design`` added or resized 31 cells. The detailed
router did not take up its own routes again. With only the changed nets
cleared, it stopped with DRT-1010 at off-track macro and port pins, and with
the nets on those pins cleared as well, it left 191,000 shorts that did not
fall over three iterations. Every signal net is therefore routed again
from its guides, which costs a full detailed route (25 minutes at 4
threads, one antenna round included). That copy ended with no routing marker
but with 22 pins over the limit::

    routed database: 6 slew and 0 capacitance violations at the slow corner
    after the ECO: 22 slew and 0 capacitance violations at the slow corner

Four of the six pins were still over (``A_DIN[50]`` at 0.727 ns), because ``repair_design`` sizes the new nets on wire-load
estimates (EST-0027), and the new route moved others over: 10 pins of one
fanout tree at up to 1.43 ns, and eight more ``A_DIN`` and ``A_ADDR`` pins.
The repair path of the stage therefore does not close yet.

5 Results
=========

The figures are sign-off's, with extracted parasitics, unless named.

====================================  ====================  ====================
Figure                                S1                    E1
====================================  ====================  ====================
start utilization                     52.07%                52.07%
cells at global route (report)        36,011                33,312
cells placed (sign-off)               36,026                33,327
cell area                             593,055 um2           574,096 um2
utilization after routing             59.5%                 58.5%
setup slack, slow, func               +0.188 ns             +0.152 ns
hold slack, fast / typical            +0.021 / +0.090 ns    +0.045 / +0.117 ns
pins over the slew limit, slow        6                     0 (worst 0.939 ns)
clock spread, slow                    0.487 ns              0.495 ns
wire length                           1.483 m               1.498 m
workload energy                       10,926 nJ             10,456 nJ
DRC, LVS, routing markers             0, clean, 0           0, clean, 0
====================================  ====================  ====================

E1 ended ``SIGNOFF FAIL`` on two items that follow from the change. Under
``electrical`` nothing fails, so the pending row ``volume_matcher:electrical``
must be removed. Under ``record``, cell area (574,096 against 593,055 um2)
and power (25.60 against 24.26 mW) differ from ``runs/signoff.csv``. The
power rises because the bench's workload now lasts 408.5 us instead of
450.3 us, while its energy fell by 4%. Every other check passed.

6 Not checked
=============

The top was not rebuilt, so its cell count is the estimate of section 2.
The scan shift simulation was not run on E1. The ECO's repaired copy of S1
was judged only by the stage's own extraction and was not signed off. The
doc's floorplan section still says that the floorplan script sizes the
partition from the synthesized netlist.
