=====================================
H4: first build of the hand-off views
=====================================

1 Run
=====

H4 is ``make handoff NUM_CORES=2`` on a copy of the S2 partition and the
S2b top, from 0804ef0. The ECO stage of the top ran again first, because
``eco.tcl`` had changed since S2b (0b32148, 904d1ee) and the stage's stamp
holds its digest. The ECO set its repair aside again, so the final database
and the GDS of the top stayed as in S2b and nothing after the ECO was
rebuilt.

.. code-block:: text

   after the ECO: worst slew slack -2.561 ns
   [WARNING FLW-0188] ECO rejected (0 markers, 22 violations against 42 before,
   worst slew slack -2.561 ns against -0.409 ns), so the routed database goes on unchanged

The wall time of each part is given below.

==========================================  ==========
Part (H4)                                   Wall time
==========================================  ==========
``make handoff``, with the top's ECO        31 min 16 s
views of both levels, from an empty folder  3 min 18 s
==========================================  ==========

2 Findings
==========

The first trial extraction gave Via3 0.68 ohm, because the technology LEF
keeps an older figure in a comment line (``#RESISTANCE 0.68 ;``) above the
valid one. Comments are now removed before the cut resistances are read,
and every cut then took the LEF's figure (20 ohm on Via1 to Via4). The
database holds 2 ohm a via from the flow's ``set_layer_rc``. With the LEF's
figures and the capacitance alone scaled by 1.12, the partition's maximum
SPEF equals sign-off's extraction net by net (``*D_NET *1`` 0.00469919 pF
against 0.00419571 pF at a unit of 1.12 pF).

The models are written without the SDC's driving cell, since ``set_drive
0`` after ``set_driving_cell`` left the buffer in the arcs of the flow's
abstract. The table compares the hand-off model of the partition with the
flow's abstract, which also scales resistance by 1.11 and takes the
database's via resistance. Values are the first entries of each table, in ns.

=======================================  ===========  ===========  ===========  ===========
Arc of ``volume_matcher``                Abstract,    Hand-off,    Abstract,    Hand-off,
                                         slow         slow         fast         fast
=======================================  ===========  ===========  ===========  ===========
``clk`` maximum clock tree path          2.629        2.514        1.032        1.004
``clk`` minimum clock tree path          1.546        1.443        0.606        0.580
``dist_data[0]`` setup                   -1.154       -1.115       -0.482       -0.479
``dist_data[0]`` hold                    1.290        1.240        0.541        0.534
``result_valid`` clock to output         2.946        2.974        1.169        1.198
=======================================  ===========  ===========  ===========  ===========

The timing reports give the same worst slack as sign-off in every mode and
corner at both levels (for example 0.315 ns setup and 0.025 ns hold on the
partition, 0.106 ns setup and 0.057 ns hold on the top). The top's figures
rest on the partition's models. The SDC written by the timer was read back
at the slow corner and gave the same slack at both levels.

3 Open and unchecked
====================

The clock trunk audit fails at both levels (527 of 762 partition trunk
nets, 166 of 325 top trunk nets) and is listed in the manifest. The top's
GDS holds every shape of the standard cells and vias inside the partition
twice, where the kit's layouts and the partition's copies are merged, and
the shapes coincide. The netlists were not simulated, and the fast-corner
reports were not repeated with the written SDC.
