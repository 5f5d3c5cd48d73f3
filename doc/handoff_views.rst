==============================
Nishio-FM hand-off views
==============================

1 Views
=======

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

2 Corners and parasitics
========================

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

3 Timing models
===============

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

4 Constraints
=============

The SDC of each mode is written by ``write_sdc`` in the slow timing session
of that mode, after the committed constraints
(``constraints/<level>.<mode>.sdc`` with ``<level>.common.sdc``) were read
on the routed database. It is resolved and needs no sign-off scripts. Each
port delay is written against the register clock pin that
``at_mean_arrival`` chose at the slow corner (``-reference_pin``). The
reasons for the exceptions stand in the committed files, which remain the
source.

5 Timing results
================

The reports are timed in OpenSTA inside OpenROAD on the final routed
databases with the hand-off SPEF. The top's figures rest on the partition's
Liberty models and are estimates. The figures below come from the final
databases of runs S2 (partition) and S2b (top), and each equals the figure
that sign-off gave for the same mode and corner. The total negative slack
is 0 in every report. Slack is in ns.

================  =====  ===================  ===========  ==========
Level             Mode   Corner               Setup WNS    Hold WNS
================  =====  ===================  ===========  ==========
volume_matcher    func   slow_1p08V_125C_eol  0.315        0.130
volume_matcher    func   fast_1p32V_m40C      0.896        0.025
volume_matcher    shift  slow_1p08V_125C_eol  33.374       0.130
volume_matcher    shift  fast_1p32V_m40C      34.051       0.025
nishio_fm         func   slow_1p08V_125C_eol  0.106 (est)  0.209 (est)
nishio_fm         func   fast_1p32V_m40C      2.390 (est)  0.057 (est)
nishio_fm         shift  slow_1p08V_125C_eol  3.146 (est)  0.209 (est)
nishio_fm         shift  fast_1p32V_m40C      6.797 (est)  0.057 (est)
================  =====  ===================  ===========  ==========

6 Checks and open items
=======================

The GDS check reads each level's GDS with KLayout. It requires a single top
cell, no cell without a layout, and geometry in every block and SRAM, each
placed exactly as often as the level's DEF and the partition's DEF give.
The check must fail on the cases in ``tests/cases/handoff/`` (an empty
macro, an unplaced macro, a missing block and a second top cell), which
``make handoff`` runs first. The top's GDS gave the placements below.

===================================  ======  ===========
Cell                                 Placed  Shapes
===================================  ======  ===========
``nishio_fm``                        1       441,211
``volume_matcher``                   4       283,365
``RM_IHPSG13_1P_512x64_c2_bm_bist``  8       7,720
``RM_IHPSG13_2P_512x32_c2_bm_bist``  8       9,420
===================================  ======  ===========

The results of the other checks are listed below.

=============================  ====================================================
Check                          Result
=============================  ====================================================
grade check                    PASS, 196,709 values compared, 0 failures
clock trunk audit, partition   FAIL, 527 of 762 trunk nets
clock trunk audit, top         FAIL, 166 of 325 trunk nets
=============================  ====================================================

The clock trunk audit fails at both levels, because the detailed router
takes Metal2 and Metal3 for parts of the trunks. The hand-off keeps each
level's report and lists its result, and it stops only when a report is
missing or the audit gave no result. The requirement that every trunk
segment runs on Metal4 or Metal5 at double width is therefore not met, and
the item stands in ``signoff/pending``.

Note that the standard cells and vias inside the top's partition cell carry
every shape twice (``sg13g2_inv_1`` holds 8 shapes on Metal1 against 4 in
the partition's GDS), because the stream-out merges the kit's cell layouts
with the copies in the partition's GDS. The shapes coincide, so the drawn
layout is the same.

The netlists were not simulated, the LEF abstracts were read once for size
and pins, and the top's SPEF was checked only through the slack of its
reports. The hand-off SDC was read back at the slow corner alone. At the
fast corner its reference pins are those chosen at the slow corner.
