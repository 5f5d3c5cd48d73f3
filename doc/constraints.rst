==========================================
Nishio-FM timing constraints and grade
==========================================

1 Timing environment
====================

Both levels are timed on the core clock ``clk`` and, at the top, on the
register port clock ``reg_clk``. The constraints of each level are kept in
``constraints/`` and are arranged by clock and interface. Every mode reads the
same shared part, so the environment below is identical in all of them.

1.1 Clocks and modes
--------------------

Each mode has its own entry file, which sets the periods and port budgets,
holds the test inputs by case analysis and then reads the level's shared part
(``*.common.sdc``). The sign-off configuration names the entry file of each
mode, and the flow reads the third file, which holds no case analysis.

=======================  ========  =========  ===========  ==============
File                     Mode      ``clk``    ``reg_clk``  Test inputs
=======================  ========  =========  ===========  ==============
``<level>.func.sdc``     func      8.695 ns   40 ns        held at 0
``<level>.shift.sdc``    shift     50 ns      50 ns        held at 1
``<level>.sdc``          flow      8.695 ns   40 ns        free
=======================  ========  =========  ===========  ==============

The levels are ``nishio_fm`` and ``volume_matcher``. The partition has no
``reg_clk``. In the flow file ``scan_en`` and ``test_mode`` are left free, so
that the flow times the shift paths together with the functional ones and
repairs their hold. Both are static in every mode, so their own input delay
there is 0 rather than the test budget, and their trees get the whole cycle.
The reset bypass of each ``reset_sync`` is then timed in the flow at the
functional period, which no sign-off mode asks for.

1.2 Environment
---------------

The settings below apply to every port and path of both levels in every mode.

==============================  =============================================
Setting                         Value
==============================  =============================================
clock uncertainty               0.26 ns setup, 0.05 ns hold
on-chip variation               derates of 0.95 early and 1.05 late, on cell
                                and net delays
maximum transition              1.0 ns, and 0.5 ns on clock paths
input drive                     ``sg13g2_buf_2``, clock inputs included
output load                     30 fF, and the partition outputs of section
                                3.3
port delay reference            mean clock arrival at the level's registers
==============================  =============================================

Port delays are set against the mean arrival of their clock at the
registers, through ``at_mean_arrival`` of the sign-off scripts. Before the
clock tree is built this is the ideal clock edge. The flow reads its file again
after the tree is built, so that the budgets then follow the tree.

2 Top-level port budgets
========================

The top-level ports are listed in the specification (section 3). Their budgets
are set by interface as in the table below, as input and output delays alike,
with a minimum delay of 0.

======================  ==========================  ========  ========  =========
Interface               Ports                       Clock     func      shift
======================  ==========================  ========  ========  =========
cluster points          ``pt_*``                    clk       3.9 ns    12.5 ns
flash vectors           ``fl_*``                    clk       3.5 ns    12.5 ns
match results           ``mr_*``                    clk       4.7 ns    12.5 ns
register port           ``reg_*`` but the clock     reg_clk   16 ns     12.5 ns
                        and reset
test                    ``scan_en``, ``test_mode``  clk       4.35 ns   12.5 ns
                        and ``scan_*``
======================  ==========================  ========  ========  =========

The top's own chains enter at ``scan_in[19:16]`` and leave at
``scan_out[19:16]``. The flow stitches the ``reg_clk`` flip-flops last, into
chain 19 alone, so ``scan_in[19]`` and ``scan_out[19]`` are timed against
``reg_clk`` and every other test port against ``clk``. Timed against both
clocks, the port of chain 19 met the crossing bound of exception 5 from the
``clk`` input delay and missed it by 2.8 ns after the tree. The scan ports are declared in the
RTL, so scan stitching adds no top-level port and the same constraints serve
the netlist before and after it.

The resets ``rst_n`` and ``reg_rst_n`` are asynchronous. They have no port
budget and are bounded instead (section 4).

3 Partition port budgets
========================

3.1 Bus ports
-------------

The 85 signal pins of ``volume_matcher`` form one cluster at the east end of
its north edge. Every bus signal of the partition leaves or enters a register
at those pins, and the top sends every word from a register of its own, so a
bus path runs through the top's channel wire and its repeaters between a
register of one level and the logic of the other. The top's flip-flops that face
the partitions lie in the top region (x = 1,740 to 2,590 um, y = 1,103 to
2,326 um). The table below gives the route of each instance's bus in the
top floorplan, for a partition of 1,700 um by 1,063 um.

============  ==============  ==================================  ===========
Instance      Pin cluster     Route to the top region             Length
============  ==============  ==================================  ===========
u_volume0     x 1,600-1,700,  across the junction                 under 0.7 mm
              y 1,103
u_volume3     x 1,740-1,840,  directly into the region above      under 0.6 mm
              y 1,103
u_volume1     x 3,480-3,580,  west along the notch strip, then    about 1.5 mm
              y 1,103         into the region
u_volume2     x 1,600-1,700,  east along the north strip          under 0.7 mm
              y 2,206
============  ==============  ==================================  ===========

The worst bus therefore crosses about 1.5 mm of channel. Its delay was
estimated with OpenSTA on the aged slow Liberty with the derates of section
1.2, for a flip-flop driving four segments of 375 um of Metal3 (the platform's
1.54 ohm/um and 0.18 fF/um) through three ``sg13g2_buf_4``. This is an
estimate from a timing run of that chain alone, not from a layout. It gives
1.76 ns, of which 0.64 ns is the flip-flop's clock to output.

The two directions differ at the top. Words into the partition leave the
top's port registers and need only the wire. The partition's readies and
result words enter the top's arbitration and merge logic before they are
registered, and in a first synthesis of the top, before any repair, the
longest such path (from ``dist_register_ready`` through ``dist_arbiter``)
took 3.79 ns after the pin. The top's side of each direction is built up as
follows.

=======================================================  ==========  ==========
Part of the top's side                                   Into the    Out of the
                                                         partition   partition
=======================================================  ==========  ==========
clock to output of the top's port register               0.64 ns
three buffers and 1.5 mm of Metal3                       1.12 ns     1.12 ns
longer routes around the notch (a third more wire)       0.40 ns     0.40 ns
skew between the levels, at its 0.6 ns limit             0.60 ns     0.60 ns
the top's logic ahead of its capture register                        3.79 ns
setup time of the top's capture register                             0.26 ns
total                                                    2.76 ns     6.17 ns
=======================================================  ==========  ==========

The partition's bus inputs therefore get 45% of the period (3.913 ns), with
1.15 ns to spare for repeaters that cannot sit at their best places in the
crowded channels, and its bus outputs get 75% (6.521 ns), with 0.35 ns to
spare before the top's logic is sized. The partition is left 8.695 - 3.913 -
0.26 = 4.52 ns from an input pin to its register, and 8.695 - 6.521 - 0.26 =
1.91 ns from an output register at the pin cluster to its pin. Every bus
output of the partition is driven straight from a register, 0.44 ns after the
clock in its first synthesis. In shift mode every bus port gets a quarter of
the 50 ns period, as the top's ports do.

3.2 Reset and test ports
------------------------

``rst_n`` of the partition is driven by the top's reset synchronizer in
functional mode, so it is timed as a bus input. In shift mode the top's
synchronizers pass the raw reset, and the top bounds it as an asynchronous
input (section 4).

The test ports are not registered at the top. ``scan_en``, ``test_mode`` and
``scan_in`` run from the top's test ports on the south edge straight to the
partition pins, and ``scan_out`` runs back. The farthest cluster, that of
``u_volume2``, is about 2.3 mm from the south edge. The same chain estimate
gives 2.25 ns for that wire with its buffers, and the port's own buffer adds
0.2 ns. With 0.4 ns for skew, the top takes 2.85 ns beyond its own test
budget, and the partition budget of a test port is the top's test budget plus
2.85 ns. The budgets of every partition port are listed below.

=============================================================  =========  ========
Ports                                                          func       shift
=============================================================  =========  ========
``rst_n``, ``dist_valid``, ``dist_kind``, ``dist_data``,       3.913 ns   12.5 ns
``result_ready``                                               (45%)
``dist_point_ready``, ``dist_flash_ready``,                    6.521 ns   12.5 ns
``dist_register_ready``, ``result_valid``, ``result_kind``,    (75%)
``result_data``
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``          7.2 ns     15.35 ns
=============================================================  =========  ========

Every input budget starts at a minimum delay of 0 ns, except that of
``scan_in``. The closest partition scan pin lies 1.1 mm of buffered wire from
the top's test ports, which takes more than 0.2 ns at the fast corner, so the
minimum input delay of ``scan_in`` is 0.2 ns in both modes. The first
flip-flop of each chain is clocked up to 0.15 ns after the mean arrival, and
a zero minimum delay left its hold 0.09 ns short with no setup slack to spare
for a delay cell at the slow corner.

In functional mode a test port leaves the partition 8.695 - 7.2 - 0.26 =
1.235 ns, enough only for a register at the pin cluster driving the pin.
``scan_en`` and ``test_mode`` are constant there, but ``scan_out`` is driven
by the last flip-flop of a chain, so every chain must end, and should start,
on a register at the pin cluster. Even then the whole path from that
register to the top's ``scan_out`` keeps only a few tenths of a nanosecond at
the 0.6 ns skew limit, because the 4.35 ns functional budget of the top's test
ports leaves little for 2.3 mm of wire.

3.3 Output loads
----------------

The partition drives the top's wire from its own output registers, so each
output is closed to the load that it carries at the top. The loads below are
the worst of the four copies in the extraction of run S5's top, wire and
pins, rounded up to the next 10 fF. ``volume_matcher.common.sdc`` sets them,
and ``signoff/volume_matcher.toml`` holds the SDC to them. The groups hold
every output of the partition, and the top's own outputs keep the 30 fF of
section 1.2.

===================================================  ==========  ===========  ========
Outputs                                              Worst copy  Worst net    Load
===================================================  ==========  ===========  ========
``result_data``, ``result_kind``, ``result_valid``   u_volume1   137.3 fF     150 fF
``scan_out``                                         u_volume2   134.4 fF     150 fF
``dist_flash_ready``, ``dist_point_ready``           u_volume1   215.7 fF     230 fF
``dist_register_ready``                              u_volume3   79.7 fF      100 fF
===================================================  ==========  ===========  ========

The worst net is the extracted wire capacitance at the slow corner, without
the pins of its loads, which add under 10 fF. Since release 1.1 the top's slew
repair sees these wires at their extracted capacitance (section 5.5), so it
can only shorten them, and the loads stay an upper bound at the top.

4 Exceptions
============

Every exception, and every case analysis, is listed below with its reason. The
same reason stands in a comment right above it in the SDC. There is no false
path on a setup check and no clock group at either level. The crossing bound
is one core period (8.695 ns), taken with ``-ignore_clock_latency``, and "all"
stands for both modes and the flow file.

====  ==================================  =====  ===========  ==========================================
No.   Exception                           Level  Modes        Reason
====  ==================================  =====  ===========  ==========================================
1     case analysis, ``scan_en`` = 0      both   func         every scan flip-flop takes its functional
                                                              data input
2     case analysis, ``test_mode`` = 0    both   func         every reset synchronizer drives its reset
                                                              from its second stage, and every clock gate
                                                              follows its enable
3     case analysis, ``scan_en`` = 1      both   shift        every scan flip-flop takes its scan input
4     case analysis, ``test_mode`` = 1    both   shift        every clock gate is open, and each reset
                                                              synchronizer passes its raw input so that
                                                              shifted data never resets a level
5     maximum delay, ``reg_clk`` to       top    all          the request crosses through ``bit_sync``,
      ``clk``                                                 and the held write, address and data words
                                                              are sampled only once it is seen, two
                                                              ``clk`` edges after they have settled
6     maximum delay, ``clk`` to           top    all          the done and idle flags cross through
      ``reg_clk``                                             ``bit_sync``, and the read data is taken
                                                              only once done is seen, two ``reg_clk``
                                                              cycles later
7     hold false path, ``reg_clk`` to     top    all          the clocks have no phase relation, and
      ``clk``                                                 exception 5 bounds the crossing
8     hold false path, ``clk`` to         top    all          the clocks have no phase relation, and
      ``reg_clk``                                             exception 6 bounds the crossing
9     maximum delay from ``rst_n`` and    top    all          the resets change at any time and each
      ``reg_rst_n``                                           ``reset_sync`` takes both edges through two
                                                              flip-flops, so the bound only keeps their
                                                              wires, and in shift mode the bypassed reset
                                                              tree, within one core period
10    hold false path from ``rst_n``      top    all          an asynchronous reset has no launching
      and ``reg_rst_n``                                       edge to hold against, and exception 9
                                                              bounds it
====  ==================================  =====  ===========  ==========================================

The resets carry an input delay of 0 on their own clock, only so that the timer
starts the bounded paths from them. The bound is kept in shift mode, where the
clocks are slower, because the wires are the same.

5 Long-life grade
=================

5.1 Corners
-----------

The grade is derived from the installed kit at build time by
``scripts/grade/grade.py``, which writes the views below to ``build/grade/``.
The SRAMs have no fast view at -40 C, so their fast views at -55 C, the
nearest that the kit has, stand for the fast corner. Hold is checked there
unaged.

==========================  ===============================  ======================================
Corner                      Views                            Derivation
==========================  ===============================  ======================================
``slow_1p08V_125C_eol``     standard cells, both SRAMs       kit slow views with every cell delay
                            (``*_slow_1p08V_125C_eol.lib``)  and output transition raised by 6%
``fast_1p32V_m40C``         standard cells (fast 1.32 V,     kit views, unchanged
                            -40 C), both SRAMs (fast
                            1.32 V, -55 C)
==========================  ===============================  ======================================

In the aged views every ``cell_rise``, ``cell_fall``, ``rise_transition`` and
``fall_transition`` table of a timing arc is multiplied by 1.06, exactly in
decimal. The SRAMs use the same tables for their clock-to-output arcs. The
setup, hold, recovery, removal and pulse-width tables are left as they are,
and every library is renamed with the suffix ``_eol``.

5.2 Limits and clock trunk rule
-------------------------------

The script also writes ``build/grade/grade.tcl``, which sets the limits and
creates the clock trunk rule for the flow. Its values, and the kit's values
that they are checked against, are listed below.

===============================  ============  ===================================
Value                            Grade         Kit
===============================  ============  ===================================
maximum transition, data         1.0 ns        2.5074 ns (cells), 1.0 ns (SRAMs)
maximum transition, clock        0.5 ns        as above
trunk width on Metal4, Metal5    0.40 um       0.20 um minimum width
trunk spacing on Metal4, Metal5  0.42 um       0.21 um minimum spacing
===============================  ============  ===================================

The rule is named ``clock_trunk``. Its other layers keep the kit's own width,
so that the trunk's vias down to the leaves stay legal. The SRAM pins keep
their own, tighter maximum transition from Liberty (0.5952 ns at the slow
corner and 0.38 ns at the fast one), which binds ahead of the grade's limit.

5.3 Grade check
---------------

``scripts/grade/check_grade.py`` reads every file that the set-up writes
beside the kit's own views and compares them value by value. ``make
check-grade`` writes the grade, runs the check on ``build/grade`` and then
runs it on the bad cases below. CI runs the rule in ``ci-tests``. By hand
the commands are:

.. code-block:: sh

   python3 scripts/grade/grade.py --out build/grade
   python3 scripts/grade/check_grade.py --out build/grade

The values compared, and the rule that each must meet, are listed below.
The slow views are compared with the kit's slow views at 1.08 V and 125 C,
and the fast views with the kit's fast views of section 5.1.

==========================================  ===============  ============================================
Value                                       File             Rule
==========================================  ===============  ============================================
``cell_rise``, ``cell_fall``                slow views       at least 1.06 times the kit's value
``rise_transition``, ``fall_transition``    slow views       at least 1.06 times the kit's value
``rise_constraint``, ``fall_constraint``    slow views       at least the kit's value
library name                                slow views       the kit's name with ``_eol``, also in the
                                                             file name
every other statement and value             slow views       equal to the kit's
every statement and value                   fast views       equal to the kit's, name unchanged
``grade_max_transition_data``               ``grade.tcl``    at most 1.0 ns, and at most every compared
                                                             view's ``default_max_transition``
``grade_max_transition_clock``              ``grade.tcl``    at most 0.5 ns, and as above
trunk width, Metal4 and Metal5              ``grade.tcl``    at least twice the layer's minimum width
trunk spacing, Metal4 and Metal5            ``grade.tcl``    at least twice the layer's minimum spacing
width on the other routing layers           ``grade.tcl``    given for every layer, at least its minimum
rule name                                   ``grade.tcl``    ``clock_trunk`` in the setting, the guard
                                                             and ``create_ndr``
any other line                              ``grade.tcl``    none allowed
other files                                 ``build/grade``  none allowed
``set_max_transition``                      common SDC of     data and clock limit given, neither looser
                                            each level        than ``grade.tcl`` or the values above
==========================================  ===============  ============================================

The tables compared are those of every timing arc, so the SRAMs'
clock-to-output arcs and their setup, hold and pulse-width checks are
covered with the cells' arcs.

An aged value may fall short of the exact product by half a unit in the
last digit of the finer of the two printed values, so that a view rounded
to the kit's digits passes and one rounded more coarsely fails. The rule
name is compared because ``cts.tcl`` assigns the rule named by
``grade_clock_trunk_rule``, and the guard skips ``create_ndr`` when a rule
of that name exists. A file in ``build/grade`` that the set-up does not
write fails the check, because the flow reads the first slow view that its
wildcard finds, and an unaged copy (``*_slow_1p08V_125C.lib``) sorts ahead
of the aged one. A single pair of views can be compared with ``--aged KIT
DERIVED`` or ``--fast KIT DERIVED``, and a single grade file with ``--tcl``.
The timer takes its limits from the SDC rather than from ``grade.tcl``, so
``make check-grade`` also passes the common SDC of each level with
``--sdc``.

Each failure is printed with its place in the file, and the last line names
each kind of failure with its count, for example ``GRADE CHECK FAIL (delays
below 1.06 x kit (4))``. ``tests/cases/grade/run_cases.sh`` runs the cases
below and compares that line with the reason given for each case. A case
that passes, or fails for another reason, fails ``make check-grade``.

==================  ==============================================  ======================================
Case                Input                                           Reason
==================  ==============================================  ======================================
unaged_fall         inverter with its ``cell_fall`` left unaged     delays below 1.06 x kit
unaged_transition   SRAM with its output transitions left unaged    output transitions below 1.06 x kit
relaxed_setup       SRAM with a setup table below the kit's         constraints below kit
aged_fast           fast inverter view aged like the slow one       fast values differ from kit
loose_data_limit    data limit of 1.2 ns                            data limit looser than 1.0 ns
loose_clock_limit   clock limit of 0.6 ns                           clock limit looser than 0.5 ns
narrow_trunk_rule   trunk 0.20 um wide on Metal5                    trunk width below double
close_trunk_rule    trunk spacing of 0.21 um on Metal4              trunk spacing below double
renamed_trunk_rule  rule created as ``clock_trunk_wide``            trunk rule names differ
loose_clock_path    SDC with a 0.6 ns limit on clock paths          SDC clock limit looser than grade
extra_view          the grade folder with the kit's slow view       files not written by the grade set-up
                    added
missing_view        a derived view that does not exist              files not readable
==================  ==============================================  ======================================

5.4 Clock trunk audit
---------------------

``scripts/layout_checks/clock_trunk_audit.tcl`` holds the routed trunks of
one level to the rule. ``make LEVEL=<level> clock-trunk-audit`` runs it on
the level's final database, and ``make check-clock-trunks`` on both levels.
The report goes to ``build/layout_checks/<level>/clock_trunk_audit.rpt``.

A trunk is a clock net that drives the input of a buffer, an inverter or a
clock gate that is a stage of the tree, whether or not it also reaches a
register clock pin (``flow/scripts/clock_trunks.tcl``). A clock gate is a
cell with a clock pin that is no register's clock pin in its Liberty model,
and a stage is a cell whose output drives a net, so the tree builder's dummy
loads, whose outputs are open, leave a leaf a leaf. The clock tree stage
gives the rule, the route stage routes the trunks alone, and the audit
checks them, all by this one test. The clock tree stage gives every register
on a trunk a leaf buffer of its own and stops if one is left, so a register
clock pin on a trunk fails the audit. A clock net that is neither trunk nor
leaf is counted and listed in the report. Every routed segment of a trunk
on Metal4 or Metal5 is a trunk segment. A segment is a straight piece of
wire as the detailed router writes it, between two points of a path, so it
ends at a bend, a via or a branch. The router gave each segment the rule's
width and spacing, so each is measured on its own and reported with its end
points. Vias are not segments, and their enclosures count as shapes of
their net.

Each trunk segment must be at least twice the layer's minimum width. Its
spacing is the distance from the segment's rectangle, end extensions
included, to the nearest shape on the same layer that belongs to another
net or to an obstruction. The shapes are:

- the routed wires of every other net, with the enclosures of their vias;
- the special wires and vias of the grid;
- the ports, and the pins of macros and cells, placed by the instance's
  orientation;
- the obstructions of macros and cells, which at the top include the
  partitions' abstract obstructions;
- the block's own routing obstructions.

The distance is taken between rectangles, so that a neighbour off a corner
is measured diagonally. A segment fails when another net is closer than
twice the layer's minimum spacing (0.42 um). An obstruction is measured and
named in the report but does not fail a segment, because it is no net that
the trunk can couple to at this level. The segments are binned on a 20 um
grid, and each shape is measured only against the segments in the bins
within 2 um of it, so the audit takes a few seconds at either level.
Spacings beyond 2 um are reported as ``>2.000``.

The net must also carry a non-default rule of at least twice the minimum
width and spacing on both layers. Segments on Metal1 to Metal3 that are
joined by vias below Metal4 form a run. A run is allowed only as a stub
that reaches exactly one pin of the net, at a point inside the pin's shape,
and is no longer than one row (3.78 um). The report lists every trunk net
with its length on each layer, then every trunk segment with the columns
below, then every fault.

==========  ================================================================
Column      Content
==========  ================================================================
net         trunk net
layer       Metal4 or Metal5
from, to    end points of the segment's centre line (um)
width       drawn width (um)
spacing     distance to the nearest shape of another net or obstruction (um)
result      ``FAIL`` where another net is closer than 0.42 um
nearest     the net, unconnected pin or obstruction of that shape
==========  ================================================================

The console gives the length on each layer, the stub and spacing figures,
the ten longest faults and one line of counts by kind. The faults that fail
a net are listed below with the case in ``tests/cases/clock_trunk/`` that
must give each. ``make check-layout-cases`` runs the cases and looks for
each reason of a case in the last line.

==========================  =============================================  ==============================
Fault                       Meaning                                        Case
==========================  =============================================  ==============================
register on trunk           a register clock pin on the trunk              branch_register
no rule                     the trunk carries no non-default rule          no_rule, branch_register
rule below double           its rule is narrower or closer than double     single_spacing
no wire                     the trunk is not routed                        no_wire
narrow                      a segment below twice the minimum width        narrow
off trunk layers            a segment above Metal5                         none
lower run from pin to pin   a run below Metal4 joins two pins              metal3, branch_register
lower run away from pins    a run below Metal4 reaches no pin              detour
stub over limit             a stub longer than one row                     long_stub
spacing below double        another net closer than 0.42 um to a segment   neighbour_single, strap_single
==========================  =============================================  ==============================

In ``neighbour_single`` a signal wire runs beside the trunk's Metal5
segment at 0.21 um, and in ``strap_single`` a ground strap of the grid does.
In ``branch_register`` the trunk drives the leaf buffer and a register and
runs on Metal3 at the minimum width without the rule, and the audit must
give all three of its faults; the audit of release 1.2, which took a trunk
to be a clock net reaching no register, passed it. The case ``good``, the
case ``neighbour_double``, with the signal wire at exactly 0.42 um, and the
case ``dummy_load``, whose leaf also drives an inverter with its output
open, must pass, and a missing database must fail.

5.5 Wire RC of the estimates
----------------------------

Sign-off extracts every level with the kit's OpenRCX rules and the cut
resistance of the technology LEF (20 ohm a cut on Via1 to Via4), and scales
the nominal capacitance by 1.12 at the slow corner and 0.88 at the fast one.
The flow's estimates follow the same values. ``flow/<level>/wire_rc.tcl``
holds them, written by ``scripts/rc_correlation/fit_rc.py`` from a release
run's routed level (``make LEVEL=<level> rc-fit``). Resistance is the rules'
own per-micrometre value at the drawn width (0.44 ohm/um on Metal2 to
Metal5), and capacitance is fitted to the nominal extraction in two views.

==============  ===================================  ==========================
View            Capacitance                          Used by
==============  ===================================  ==========================
timing          mean over every net of 100 um or     clock tree, timing repair,
                more                                 reports, models
slew            over the 50 nets of worst            slew and capacitance
                extracted slew                       repairs after placement
                                                     and global route
==============  ===================================  ==========================

The worst nets are long wires packed between neighbours, whose coupling
takes them to 0.22 to 0.25 fF/um, against about 0.15 fF/um on average. The
platform's own values, used before release 1.1, held 2 ohm a cut and
0.086 fF/um on Metal5, so on run S5's top the estimate of the global route
gave 1.60 times less slew than extraction on the 50 worst nets, and up to
3.1 times less. The table below gives the ratio of extracted to estimated
slew at the slow corner on those nets, from S5's global routes and its
sign-off extraction (``make rc-correlation`` writes it for a run).

========================  ======================  ======================
Estimate                  ``nishio_fm``           ``volume_matcher``
========================  ======================  ======================
platform values           1.60 mean, 3.13 worst   1.62 mean, 2.77 worst
timing view               1.36 mean, 1.79 worst   1.38 mean, 1.88 worst
slew view                 1.03 mean, 1.21 worst   0.98 mean, 1.22 worst
========================  ======================  ======================

The global route's slew repair keeps a margin m of the 1.0 ns limit in hand,
so that the worst ratio r still leaves every extracted pin at or below
0.9 ns, which is m = 1 - 0.9 / r. That gives 26% at both levels
(``grt_slew_margin``). The nets into the SRAMs keep 60%, since long inputs
under a macro's pin edge came out up to 2.25 times the estimate. The ECO
stage repairs on extraction, and keeps 10% at the top for the new route's
differences.


The top was first routed with these views in run S7. On its own global
routes and sign-off extraction the 50 worst nets gave the ratios below (the
slew view read by hand with the same script as ``make rc-correlation``,
which reports the timing view).

========================  ====================================
Estimate on S7's top      Ratio of extracted to estimated slew
========================  ====================================
timing view               1.325 mean, 1.737 worst
slew view                 1.094 mean, 1.365 worst
========================  ====================================

The mean is 9% off, not within the 5% aimed at, and the worst ratio would
ask for m = 1 - 0.9 / 1.365 = 34%. The margin was left at 26% for the next
release run: on S7 every net but one came out at or below 0.854 ns, since
the nets of high ratio are short ones of low estimate, and the one above,
0.996 times its estimate, had been left by the repair itself (section 5.6).
A net that the repair leaves at its target of 0.74 ns with a ratio of 1.365
would extract at 1.01 ns, so this margin is not proven to hold every pin to
0.9 ns.

``make rc-correlation`` reports both views in every release run. Release
1.1 (run S10) gave the ratios below.

========================  ========================  ========================
Estimate on S10           Partition                 Top
========================  ========================  ========================
timing view               1.489 mean, 1.981 worst   1.347 mean, 1.797 worst
slew view                 1.039 mean, 1.275 worst   1.108 mean, 1.361 worst
========================  ========================  ========================

The worst ratio of the slew view, 1.361 at the top, is above the 1.22 of the
fit on which the 26% rests, so the margin is derived again from it:
m = 1 - 0.9 / 1.361 = 34%. Release 1.1 was routed with 26% and is frozen;
extracted, every pin of it stands at or below 0.897 ns (S10). The ECO of
revision 2 repairs its new nets with 34% (``eco_repair_slew_margin``), a
target of 0.66 ns on the slew view.

Run E1 rebuilt release 1.1 and gave the same ratios (slew view 1.039 mean
and 1.275 worst in the partition, 1.108 and 1.361 at the top). After the
ECO the partition's worst pin stayed at 0.846 ns and the top's rose from
0.897 to 0.900 ns, on a release net to which a new net of the ECO adds
coupling; the repair holds the new nets alone and does not see it
(``runs/e1_release.rst``, section 4).

Run S12 laid the base out again with the clock trunk fix alone, so with
26%: the slew view read 1.020 mean and 1.274 worst in the partition, 1.096
and 1.364 at the top, and the worst pins came out at 0.860 ns in the
partition and 0.914 ns at the top (``place9148/A``, a repeater wire of the
repair), the latter over the 0.9 ns aim.

5.6 Repair passes and the setup margin at the top
--------------------------------------------------

``repair_design`` leaves the nets that its own fanout repair makes as they
come. Every slew repair of the global route and of the ECO is therefore run
twice, and a third time when a pin stays over the limit on the slew view
(``repair_slews`` in ``flow/scripts/wire_rc.tcl``). In S7 one such net, a
drive-1 buffer's branch of the scan enable, stood at 1.21 ns on the slew
view after the repair and extracted at 1.058 ns.

The timing repair uses the timing view, whose mean capacitance is below
that of the packed nets in the south strip, where the ``mr_ready`` cone of
the match buffer runs. In S7 the path from ``mr_ready`` read +0.120 ns on the
global route and -0.081 ns at sign-off, a loss of 0.20 ns, so the top's
global route repairs setup with 0.25 ns in hand (``grt_setup_margin``).
