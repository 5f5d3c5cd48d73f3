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

These notes describe release 1.3: revision 2, made by the ECO of section 9
on the base layout of revision 1 that run S12 built from commit db0deb7,
which lays release 1.1 out again with every clock trunk on its rule
(design review K1), and judged by sign-off in run S14, which leaves it
not signed off (section 10). The base layout's figures
below are S12's; the ECO keeps its outlines, pins, clocks, grids and
constraints, and section 9 gives what it changes. Release 1.1 (5ce8822, run S10) had closed, against release
1.0 (2c04d94, run S5), the partition's outputs to the top's loads
(constraints, section 3.3), taken the flow's wire RC from sign-off's
extraction (section 5.5 there), changed the top's channel repeaters,
placement and clock tree, assembled each GDS with every cell once and
compared the hand-off netlists with sign-off's. The ports, pins and
constraints are those of release 1.0: the pin maps below, read from S10's
final databases, are those that ``scripts/integration/pin_map.tcl`` reads
from S12's.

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
run S10, which places every pin where S5 did. Positions are pin centres
along the edge.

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
of its north edge, as listed below from the final database of run S10. The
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
pins and 1% for the top from its TopMetal2 pins. Run S12 gave 0.028% in the
partition and 0.309% at the top, so a partition cell sees at most 0.34% of
the supply below nominal, against 2%. The top's drop peaks at the junction
of the L, the point furthest from its feeds. Integration must hold its own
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
partition ``clk`` mean insertion            2.325 ns   1.371 ns   0.929 ns   S12
partition ``clk`` skew                      0.209 ns                         S12
top ``clk`` mean insertion (estimate)       3.344 ns   1.956 ns   1.318 ns   S12
top ``reg_clk`` mean insertion              1.374 ns   0.816 ns   0.558 ns   S12
``clk`` latest arrival, both levels         3.803 ns   2.241 ns   1.526 ns   S12 flat
``clk`` spread, both levels                 0.417 ns   0.229 ns   0.162 ns   S12 flat
``reg_clk`` spread                          0.064 ns   0.043 ns   0.025 ns   S12 flat
worst clock transition, both levels         0.280 ns   0.161 ns   0.103 ns   S12 flat
==========================================  =========  =========  =========  ==========

The limits are 0.6 ns of spread and 5.1 ns of insertion delay over both
levels, and 0.5 ns of transition at every clock-tree pin, and every figure
meets them. The SRAM clock pins are clocked 0.41 to 0.73 ns ahead of the
mean of the flip-flops at the slow corner (S12 flat: 24 pins at 2.579 to
2.897 ns, mean 3.307 ns), which gives their read paths that time.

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
clocks run, and may be released in either order. A stream port takes its
first transfer at the fourth ``clk`` edge after ``rst_n`` rises. Software
then writes the drift constants and
the light yield, which ``rst_n`` clears, and loads the visibility tables,
which keep their content through ``rst_n`` alone. After a register port
reset the host lowers ``reg_req`` before its next request. The effect of
each reset alone is given in section 2 of the interface document.

7 Scan
======

The design has 20 mux-D scan chains, 16 in the partitions (four each) and
four in the top. The table below gives them as stitched in run S12 (the
ECO of revision 2 adds the table flag to one chain of each partition,
section 9.2).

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
netlists passed in run S12.

8 Hand-off views
================

Both levels are handed to chip integration as views of their final routed
databases (``6_final.odb``). The partition ``volume_matcher`` is handed on
once and placed four times in the top ``nishio_fm``. ``make handoff`` writes
every view below into ``build/handoff/<level>/`` after ``make signoff``. It
builds the final databases, the GDS and the partition abstract first where
they are missing or out of date, so that it also runs on a clean checkout.
No view is committed.

The views of each level are listed below with the way each was checked.
Every view must exist and must not be empty, or the target fails.

===  ===========================  ==================================  ==========================================
No.  View                         File                                Check
===  ===========================  ==================================  ==========================================
1    GDS                          ``<level>.gds``                     ``check_gds.py``: one top cell, every
                                                                      block and SRAM present with geometry and
                                                                      placed as often as the DEFs give
2    LEF abstract                 ``<level>.lef``                     size and pins read once
3    Liberty models, 3 corners    ``<level>_<corner>.lib``            library and cell name of each corner,
                                                                      the three corners compared by hand
4    Netlist                      ``<level>.v``                       instances counted against the DEF,
                                                                      not simulated
5    Netlist with supply pins     ``<level>.pg.v``                    supply connections counted
6    SPEF, maximum and minimum    ``<level>_max.spef``,               partition compared with sign-off's own
     RC                           ``<level>_min.spef``                extraction
7    SPEF, nominal RC             ``<level>_nominal.spef``            feeds the typical models only
8    SDC, func and shift          ``<level>.func.sdc``,               read back at the slow corner, with the
                                  ``<level>.shift.sdc``               same slack as the committed constraints
9    Timing reports               ``timing/<mode>_<corner>.rpt``      partition compared with sign-off
10   Clock trunk audit            ``clock_trunk_audit.rpt``           the audit's own result, listed
11   Grade set-up output          ``build/handoff/grade/``            ``check_grade.py``, output kept
12   Manifest                     ``build/handoff/manifest.txt``      lists views 1 to 11
===  ===========================  ==================================  ==========================================

The manifest names each view, its file and size, the target that made it,
the commit (``git rev-parse HEAD``) with the state of the working tree, and
the date. It also lists the result of the clock trunk audit and of the GDS
and grade checks.

8.2 Corners and parasitics
--------------------------

The hand-off uses the three corners of sign-off. Each corner reads the
Liberty files and the RC corner below.

=======================  ================================  ===============  ===============
Corner                   Standard cells and SRAMs          RC corner        Capacitance
=======================  ================================  ===============  ===============
slow_1p08V_125C_eol      aged copies of the grade set-up   maximum          x 1.12
typ_1p20V_25C            kit, typical                      nominal          x 1.00
fast_1p32V_m40C          kit, fast (SRAMs at -55 C)        minimum          x 0.88
=======================  ================================  ===============  ===============

Parasitics are extracted with the kit's OpenRCX rules, which are nominal.
The maximum and minimum corners scale the capacitance alone, by the spread
that sign-off takes for this kit, and keep the nominal resistance. Via
resistance is taken from the technology LEF (20 ohm on Via1 to Via4, 4 ohm
on TopVia1, 2.2 ohm on TopVia2). Note that the database holds a tenth of
these figures, which the flow's ``set_layer_rc`` leaves in it, so the
resistance of every cut is set again before extraction. The partition's
maximum SPEF then agrees with sign-off's own extraction net by net.

Each level's SPEF covers its own nets. The top's SPEF ends at the partition
pins, and the partitions are timed by their Liberty models.

8.3 Timing models
-----------------

Each corner is written by ``write_timing_model`` in an OpenROAD session of
its own, because with several corners loaded every model gets the slow
corner's clock-to-output. The session reads the routed database, the SPEF
of the corner's RC corner and the flow's constraints (``<level>.sdc``), in
which ``scan_en`` and ``test_mode`` are free, so one model serves both
modes. The SDC's ``set_driving_cell`` is skipped while it is read, because
``write_timing_model`` would count the driving cell into every input arc
and ``set_drive 0`` does not remove it. The top's models read the
partition's models of the same corner.

The models hold setup and hold arcs of each input, clock-to-output arcs of
each output and the clock insertion delay (``min_clock_tree_path`` and
``max_clock_tree_path``). An abstract leaves out the items below, which
integration must take from the level's own sign-off.

=============================================  ============================================
Left out of the model                          Where it is covered
=============================================  ============================================
register-to-register paths inside the level     the level's timing reports and sign-off
clock gating checks inside the level            the level's timing reports and sign-off
recovery and removal inside the level           the level's timing reports and sign-off
register port crossings between ``reg_clk``     ``set_max_delay -ignore_clock_latency`` in
and ``clk`` and the reset bounds (top)          the top's SDC, timed in the top's reports
minimum pulse width of the clocks               the level's sign-off
slew, capacitance and fanout limits of pins     the SDC's limits, applied by the integrator
case analysis of the modes                      one model for both modes, and the mode SDCs
on-chip variation                               folded into the arcs (derates 0.95 and 1.05)
power                                           the level's sign-off power figures
=============================================  ============================================

8.4 Constraints
---------------

The SDC of each mode is written by ``write_sdc`` in the slow timing session
of that mode, after the committed constraints
(``constraints/<level>.<mode>.sdc`` with ``<level>.common.sdc``) were read
on the routed database. It is resolved and needs no sign-off scripts. Each
port delay is written against the register clock pin that
``at_mean_arrival`` chose at the slow corner (``-reference_pin``). The
reasons for the exceptions stand in the committed files, which remain the
source.

8.5 Timing results
------------------

The reports are timed in OpenSTA inside OpenROAD on the final routed
databases with the hand-off SPEF. The top's figures rest on the partition's
Liberty models and are estimates. The figures below come from the final
databases of run S12, and each setup figure and each fast-corner hold figure
equals the one that sign-off gave for the same mode and corner. The total negative slack
is 0 in every report. Slack is in ns.

================  =====  ===================  ===========  ==========
Level             Mode   Corner               Setup WNS    Hold WNS
================  =====  ===================  ===========  ==========
volume_matcher    func   slow_1p08V_125C_eol  0.266        0.237
volume_matcher    func   fast_1p32V_m40C      0.843        0.082
volume_matcher    shift  slow_1p08V_125C_eol  33.235       0.237
volume_matcher    shift  fast_1p32V_m40C      33.998       0.082
nishio_fm         func   slow_1p08V_125C_eol  0.092 (est)  0.240 (est)
nishio_fm         func   fast_1p32V_m40C      2.510 (est)  0.078 (est)
nishio_fm         shift  slow_1p08V_125C_eol  3.093 (est)  0.240 (est)
nishio_fm         shift  fast_1p32V_m40C      6.659 (est)  0.078 (est)
================  =====  ===================  ===========  ==========

8.6 Checks and open items
-------------------------

The GDS check reads each level's GDS with KLayout. It requires a single top
cell, no cell without a layout, every cell defined once and none with its
shapes twice, and geometry in every block and SRAM, each placed exactly as
often as the level's DEF and the partition's DEF give, with each block
holding the cells and shapes of its own GDS. The check must fail on the
cases that ``make handoff`` generates under ``build/handoff/cases/`` from
``tests/cases/handoff/`` (an empty macro, an unplaced macro, a missing
block, a second top cell, a doubled macro, a macro defined twice and a
changed block), which it runs first. The top's GDS gave the placements
below in run S12; each GDS is streamed with its blocks empty and merged
with each block's own GDS, every cell kept once.

===================================  ======  ===========
Cell                                 Placed  Shapes
===================================  ======  ===========
``nishio_fm``                        1       442,956
``volume_matcher``                   4       277,829
``RM_IHPSG13_1P_512x64_c2_bm_bist``  8       6,019
``RM_IHPSG13_2P_512x32_c2_bm_bist``  8       7,719
===================================  ======  ===========

The hand-off netlists are compared with the netlists on which sign-off's
gate-level simulation ran (``build/signoff/<level>/layout/final.v``) and
must be the same file, byte for byte, with that simulation passed; the
comparison must fail on a netlist with one changed cell, which ``make
handoff`` makes and runs first. In S12 both levels' netlists were the same
(12 of 12 gate-level runs passed at each level).

The results of the other checks are listed below.

=============================  ====================================================
Check                          Result
=============================  ====================================================
grade check                    PASS, 196,712 values compared, 0 failures
clock trunk audit, partition   PASS, 701 trunk nets, 4,073 segments on Metal4/Metal5
clock trunk audit, top         PASS, 292 trunk nets, 2,368 segments on Metal4/Metal5
=============================  ====================================================

The hand-off keeps each level's audit report and lists its result, and it
stops when a report is missing or the audit gave no result. A failed audit
is listed in the manifest and does not stop the target.

The LEF abstracts were read once for size and pins, and the top's SPEF was
checked only through the slack of its reports. The hand-off SDC was read
back at the slow corner alone. At the fast corner its reference pins are
those chosen at the slow corner.

9 ECO of revision 2
===================

9.1 Procedure
-------------

Revision 2 of the register view (interface document, section 8) is made
as an ECO on the routed databases of a base layout of revision 1, which
``make`` builds from the unchanged RTL: release 1.2 on release 1.1's layout
(run E1), release 1.3 on S12's. The change is kept in ``eco/``:

=================================  ================================================================
File                               Contents
=================================  ================================================================
``eco/rev2.patch``                 RTL, model, cases, bench and test plan of revision 2, applied by
                                   ``make eco-source`` to a copy in ``build/eco/rev2/``
``eco/<level>_rev2_patch.v``       the logic that the ECO adds, written against the release's
                                   flip-flops and the old next state of each changed register
``eco/<level>_rev2.tcl``           where each input of that logic is read and each output goes,
                                   and the new flip-flops with their reset and clock leaves
``eco/designs/<level>.json``       design descriptions of revision 2, on the patched copy
``signoff/<level>_eco.toml``       sign-off of the ECO: the locked limits, ``[frozen]`` against
                                   the base layout's final database and the ECO's targets
=================================  ================================================================

The ECO stage (``flow/scripts/eco_functional.tcl``) starts from
``build/<level>/6_final.odb`` and writes ``build/eco/<level>/6_1_eco.odb``,
from which the final database, GDS, abstract and hand-off views of revision
2 are made as for any level. The patch logic is mapped alone by Yosys
with the aged slow Liberty, and the stage then

1. takes the fill out and locks every cell of the base layout,
2. makes the patch's cells and flip-flops and binds them to the release's
   pins, each output taking over the pin whose old net becomes its input,
3. places each new cell at the mean of the cells that it connects to and
   legalizes the new cells alone,
4. reads an input through a buffer beside its driver where the release's
   net would pass the fanout limit of 8 or reach a patch cell over 100 um
   away, so that a release net gains one short branch,
5. repairs the new nets alone, with every release cell and net held, on the
   slew view with a 34% margin (constraints, section 5.5),
6. clocks each new flip-flop from the nearest register leaf that has room
   under the fanout limit, and puts it in a shortest scan chain ahead of
   that chain's nearest flip-flop,
7. clears the wires of every net whose pins changed and routes them, with
   the clock trunks held as fixed metal, then repairs antennas,
8. puts back every fill cell that no new cell covers and fills the gaps.

It stops on a moved or resized cell of the base layout, a routing marker or an
antenna violation, and it lists every cell added and every net routed again
in ``build/eco/<level>/reports/6_1_eco_changes.rpt``, with the reason for
each net (new, pins changed, or moved by the router). It counts a net's
loads against the fanout limit of 8 as sign-off does, without antenna
diodes. ``make signoff`` signs off the base layout, then builds and signs
off the ECO; ``make handoff-eco`` writes the views of revision 2 to
``build/eco/handoff/``.

The stage gave the figures below in run E1 (``runs/e1_release.rst``), on
release 1.1's layout, where ``frozen`` found no cell of the base moved,
removed or resized and the pins, pin order and outline kept at both levels,
and in run S12 (``runs/s12_release.rst``), on release 1.3's base.

==============================  ===========  ===========  ===========  ===========
Figure                          Partition    Partition    Top E1       Top S12
                                E1           S12
==============================  ===========  ===========  ===========  ===========
cells added (stage)             70           70           34           41
  of which tap buffers          16           16           19           15
  of which repair, diodes       9, 0         9, 0         1, 4         3, 13
nets routed again (stage)       166          155          95           147
  moved by the router           44           33           45           99
antenna rounds                  0            0            1            1
setup, hold (fast) after        +0.250,      +0.250,      +0.161,      +0.092,
                                +0.083 ns    +0.082 ns    +0.094 ns    +0.078 ns
                                                                       (void run)
==============================  ===========  ===========  ===========  ===========

In E1 the partition lost 15 ps of setup on a scan-out path through the load
of one tap buffer, and the top's worst slew rose 3 ps on a release net
beside which a new net was routed; both are diagnosed in the run's record.
In S12 the top's route moved 99 release nets to make room and its antenna
round put 13 diodes in, so 147 nets were routed again at the stage, 142 by
``frozen``, against the ECO's target of 100. This is release 1.3's miss:
the nets that the top's patch reads are the register bridge's address
bits, which cross the chip to the four distribution arbiters and are routed
again whole for one tap buffer beside each driver. The four other routes
tried are in ``runs/s14_release.rst``, section 2.

9.2 Hand-off views of revision 2
--------------------------------

The views of revision 2 are those of section 8, made from the ECO's final
databases in ``build/eco/handoff/<level>/``. The partition's LEF abstract is
the same as the base layout's, since the ECO keeps its pins and outline, and
the top was routed on it. Its timing models are written again from the ECO's
database, one corner in a session, and the top is signed off on them. The
ports, pins, constraints, scan ports and outlines are unchanged. STATUS bit
31 and the ID are new in the register view, and the table flag adds one
flip-flop to one scan chain of each partition (four chains of 1,157).

9.3 Note for the next change
----------------------------

A further change goes on the ECO's final databases in the same way, with a
patch and binding of its own and a ``[frozen]`` table against revision 2's
databases.
The binding names flip-flops by their instance names in the routed
database, which synthesis derives from the RTL's register names, and old
next-state nets by the data pin they drive, so a change that is written
as the old next state combined with new terms needs no net names. Inputs
are read from flip-flop outputs, never from combinational nets, whose names
and functions the synthesis of the base does not keep. The stage needs
free sites near the logic it changes: the partition stood at 58%
utilization. A one-hot state is bound by the bit that synthesis gives each
state (the partition's first attempt read the wrong one, which ``equiv``
found). The stage holds its new nets to the slew view, but a new route also
adds coupling to the release nets beside it (E1: 3 ps of slew on one top
pin): read those nets' slew on the ECO's extraction too. The tap buffers
add a load to each release net that they read, which costs that net's
paths a little setup (E1: 15 ps on the partition's ``scan_out[2]``), so
the slack through each tapped net is worth reading before the route.

10 Open items
=============

Release 1.3 gives ``SIGNOFF PASS`` for ``volume_matcher-eco`` and
``SIGNOFF OPEN`` for ``nishio_fm-eco``, whose only miss is the ECO's own
target on nets routed again at the top (142 against at most 100, section
9.1, ``signoff/pending``); every check of the project's own passes on both
levels of revision 2, and the base layout of revision 1 gives ``SIGNOFF
PASS`` at both levels (S12, S13). Release 1.2 (run E1) signed off all four
configurations but its partition holds two clock branches without the
trunk rule (design review K1, run A2), and release 1.3 replaces it. Release
1.0 (run S5) had left the top's slew at the slow corner open, 13 pins up
to 1.298 ns; in S12 the worst pin is at 0.914 ns. The weaknesses that
remain are listed in the README.
