==========================================
Nishio-FM integration notes
==========================================

1 Design
========

Nishio-FM is delivered as one hardened top level, ``nishio_fm``, in IHP
SG13G2 at the long-life grade, with a 115 MHz core clock. The top holds four
placements of the hardened partition ``volume_matcher``, one for each drift
volume, and its own distribution, drift offset, merge and register port
logic. Chip integration places ``nishio_fm`` as a macro, joins its supplies
from TopMetal2, and drives its ports from registers with the external delays
of section 5. The ports and registers are specified in the interface
document and the processing in the specification. Figures in these notes
come from the release run named beside each table.

2 Outlines and pins
===================

2.1 Top level
-------------

The top is an L with its north-east quarter notched for the flash finder.
Its bounding box is 5,494.40 um by 2,452.88 um, and the notch runs from
(2,747.20 um, 1,226.44 um) to the north-east corner, so the die covers
10.1078 mm2. The origin is the south-west corner. The regions of the L are
given in section 6.2 of the specification.

The signal pins of the top are listed below by edge and layer, as
``scripts/integration/pin_map.tcl`` reads them from the final database of
run S2b. Positions are pin centres along the edge.

====================  ===========================  =========  =====  ========================
Port group            Edge                         Layer      Bits   Position (um)
====================  ===========================  =========  =====  ========================
``pt_*``              west                         Metal3     34     y 2,378.88 to 2,406.60
``fl_*``              notch, west inner edge       Metal3     66     y 1,812.30 to 1,866.90
``scan_en``           south                        Metal2     1      x 1,780.32
chains 0 to 3,        south                        Metal2     22     x 1,781.28 to 1,801.44
8 to 11, 16 to 18
``test_mode``         south                        Metal2     1      x 1,802.40
``clk``               south                        Metal2     1      x 1,808.16
``mr_*``              south                        Metal2     34     x 1,809.12 to 1,840.80
``rst_n``             south                        Metal2     1      x 1,841.76
``reg_*``             south                        Metal2     84     x 3,629.28 to 3,709.92
chains 4 to 7,        south                        Metal2     18     x 3,712.80 to 3,729.12
12 to 15, 19
====================  ===========================  =========  =====  ========================

The ``fl_*`` pins stand on the west edge of the notch at x = 2,747.20 um, so
the flash finder reaches them from inside the notch. The ``mr_*``, ``clk``
and ``rst_n`` pins sit at the foot of the channel between ``u_volume0`` and
``u_volume3``, and the register port at the foot of the channel between
``u_volume3`` and ``u_volume1``. Each chain's ``scan_in`` and ``scan_out``
pins stand in the channel nearest the chain's flip-flops, ordered inputs
first.

2.2 Partition
-------------

The partition is a rectangle of 1,804.80 um by 1,126.44 um (2.0330 mm2,
aspect 1.6022). Its 85 signal pins form one cluster on Metal2 at the east end
of its north edge, as listed below from the final database of run S2. The
top places it in R0 (``u_volume0``, ``u_volume2``) and MY (``u_volume3``,
``u_volume1``).

=========================  ======  =====  ======================
Pin group                  Dir     Bits   x (um)
=========================  ======  =====  ======================
``dist_data``              in      32     1,594.08 to 1,669.92
``dist_kind``              in      2      1,625.76 to 1,626.72
``dist_valid``             in      1      1,629.60
``dist_point_ready``,      out     3      1,624.80 to 1,628.64
``dist_flash_ready``,
``dist_register_ready``
``result_data``            out     32     1,630.56 to 1,660.32
``result_kind``            out     1      1,661.28
``result_valid``           out     1      1,663.20
``result_ready``           in      1      1,662.24
``clk``                    in      1      1,607.52
``rst_n``                  in      1      1,664.16
``scan_out``               out     4      1,665.12 to 1,668.00
``test_mode``              in      1      1,668.96
``scan_in``                in      4      1,795.68 to 1,798.56
``scan_en``                in      1      1,799.52
=========================  ======  =====  ======================

3 Power
=======

Each level has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. The
table below gives the grid of each level and the layer on which its supply
pins stand.

==================  =====================================  ==================================
Level               Grid                                   Supply pins
==================  =====================================  ==================================
``nishio_fm``       TopMetal1 straps at a 20 um pitch,     TopMetal2 strap ends at the west
                    TopMetal2 straps 10 um wide at a       and east die edges (VDD 21 and 9,
                    130 um pitch                           VSS 19 and 10)
``volume_matcher``  Metal1 rails, Metal5 stripes over the  TopMetal1 straps, 5 um wide at a
                    SRAMs (2 um at a 20 um pitch),         60 um pitch, VDD and VSS
                    TopMetal1 straps                       alternating
==================  =====================================  ==================================

The top joins each partition's TopMetal1 straps from its own TopMetal2
straps. The requirement of 2% static IR drop per rail is shared between the
levels, because their drops add: 1% for the partition from its TopMetal1
pins and 1% for the top from its TopMetal2 pins. Run S2 gave 0.037% in the
partition and run S2b 0.542% at the top, so a partition cell sees at most
0.58% of the supply below nominal, against 2%. Integration must hold its own
drop at the top's TopMetal2 pins within what is left of its chip budget.

4 Clocks
========

4.1 Clocks and modes
--------------------

The core clock ``clk`` and the register port clock ``reg_clk`` are
asynchronous to each other. The table below gives their periods by mode.

=============  ============  ============  ===============================
Clock          func          shift         Sinks
=============  ============  ============  ===============================
``clk``        8.695 ns      50 ns         the partitions and the top
``reg_clk``    40 ns         50 ns         the register bridge's port side
=============  ============  ============  ===============================

4.2 Insertion delay and skew
----------------------------

The figures below are from sign-off (each level alone, extracted parasitics)
and from the flat timing over both levels, at each corner. Insertion delay
is from the clock pin of the level to the register clock pins, and the
partition's figure is part of the top's. The top's sign-off figures rest on
the partition's timing model and are estimates; the flat figures do not.

==========================================  =========  =========  =========  ==========
Figure                                      slow       typical    fast       Run
==========================================  =========  =========  =========  ==========
partition ``clk`` mean insertion            2.471 ns   1.452 ns   0.982 ns   S2
partition ``clk`` skew                      0.257 ns                         S2
top ``clk`` mean insertion (estimate)       3.633 ns   2.133 ns   1.438 ns   S2b
top ``reg_clk`` mean insertion              1.481 ns   0.878 ns   0.595 ns   S2b
``clk`` latest arrival, both levels         4.225 ns   2.459 ns   1.634 ns   S2b flat
``clk`` spread, both levels                 0.625 ns   0.331 ns   0.198 ns   S2b flat
==========================================  =========  =========  =========  ==========

The limits are 0.6 ns of spread and 5.1 ns of insertion delay over both
levels, and 0.5 ns of transition at every clock-tree pin. The spread at the
slow corner misses its limit by 25 ps (section 9).

5 Port budgets
==============

Every budget is an external delay against the mean arrival of the port's
clock at the level's registers, with a minimum delay of 0 for hold. Inputs
and outputs of an interface get the same budget. The derivation is in the
constraints document.

======================  ===========================  ========  ========  =========
Interface               Ports                        Clock     func      shift
======================  ===========================  ========  ========  =========
cluster points          ``pt_*``                     clk       3.9 ns    12.5 ns
flash vectors           ``fl_*``                     clk       3.5 ns    12.5 ns
match results           ``mr_*``                     clk       4.7 ns    12.5 ns
register port           ``reg_*`` but clock, reset   reg_clk   16 ns     12.5 ns
test                    ``scan_en``, ``test_mode``,  clk       4.35 ns   12.5 ns
                        ``scan_*``
======================  ===========================  ========  ========  =========

Inputs are driven by ``sg13g2_buf_2`` and outputs load 30 fF. ``scan_in[19]``
and ``scan_out[19]`` are timed against ``reg_clk``. The resets have no budget
and are asynchronous.

6 Resets
========

Both resets are active low and asynchronous, and each level synchronizes its
own. The table below gives the minimum low time of each.

=================  ==================================  ==================================
Reset              Minimum low time                    Domain
=================  ==================================  ==================================
``rst_n``          8 cycles of ``clk`` (69.6 ns)       every ``clk`` flip-flop of both
                                                       levels
``reg_rst_n``      4 cycles of ``reg_clk`` (160 ns)    the register bridge's port side
=================  ==================================  ==================================

At power-up both resets are held low for at least their minimum after both
clocks run, and may be released in either order. A port takes its first
transfer in the first cycle after its domain leaves reset, two edges of its
clock after the reset rises. Software then writes the drift constants and
the light yield, which ``rst_n`` clears, and loads the visibility tables,
which keep their content through ``rst_n`` alone. After a register port
reset the host lowers ``reg_req`` before its next request. The effect of
each reset alone is given in section 2 of the interface document.

7 Scan
======

The design has 20 mux-D scan chains, 16 in the partitions (four each) and
four in the top. The table below gives them as stitched in run S2b.

===============  ==================  =================  ===========  ================
Chains           Ports               Flip-flops each    Clock        Where
===============  ==================  =================  ===========  ================
0 to 15          ``scan_in[15:0]``,  1,156 or 1,157     ``clk``      four in each
                 ``scan_out[15:0]``                                  partition
16 to 18         ``scan_in[18:16]``  743 or 744         ``clk``      top
19               ``scan_in[19]``     95                 ``reg_clk``  top, register
                                                                     bridge port side
===============  ==================  =================  ===========  ================

The chains shift on the rising edge of their clock at up to 20 MHz with
``scan_en`` and ``test_mode`` at 1. ``test_mode`` holds every clock gate open
and passes each reset synchronizer's raw input, so shifted data never resets
a level. In operation both are 0. The longest chain takes 1,157 shift cycles.
No chain mixes ``clk`` and ``reg_clk``, and none ends on a synchronizer's
first stage. The scan shift simulation of every chain through both final
netlists passed in run S2b.

8 Hand-off views
================

``make handoff`` builds the views below from the final databases of both
levels after ``make signoff``, with a manifest that names each file, the
target that made it and the commit. None of them is kept in the repository.

9 Open items
============

The design is not signed off. The open items of run S2b are listed in the
README and in ``signoff/pending`` with their figures, causes and attempts.
