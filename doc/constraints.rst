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
output load                     30 fF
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

The clock trunk audit (``scripts/layout_checks/clock_trunk_audit.tcl``)
holds the routed trunks to the rule. A trunk is a clock net that reaches no
register clock pin, which is the same test that gives a net the rule in the
clock tree stage, and a net that reaches one is a leaf and is not audited.
Every routed segment of a trunk on Metal4 or Metal5 is a trunk segment. It
must be at least twice the layer's minimum width, and the net must carry a
non-default rule of at least twice the minimum width and spacing on both
layers. Segments on Metal1 to Metal3 that are joined by vias below Metal4
form a run. A run is allowed only as a stub that reaches exactly one pin of
the net, at a point inside the pin's shape, and is no longer than one row
(3.78 um). A run between two pins, a run that reaches no pin, a longer stub,
any segment above Metal5, and a trunk without a wire or without a rule each
fail the net.

5.3 Grade check
---------------

``scripts/grade/check_grade.py`` reads every derived view beside the kit's
own and compares them statement by statement. It fails, printing each
offending value, where an aged delay or transition is below 1.06 times the
kit's (within half a unit of its last printed digit), where a constraint is
below the kit's, where any other value or a fast view differs from the kit,
where a limit is above a library's own default maximum transition, or where
the trunk rule is narrower or closer than twice the kit's minimum. The
command lines are:

.. code-block:: sh

   python3 scripts/grade/grade.py --out build/grade
   python3 scripts/grade/check_grade.py --out build/grade

A single pair of views can be compared with ``--aged KIT DERIVED`` (or
``--fast``). ``tests/cases/grade/`` holds an inverter in a kit-like view and
an aged copy whose ``cell_fall`` table was left unaged, which the check must
reject:

.. code-block:: sh

   python3 scripts/grade/check_grade.py --aged tests/cases/grade/kit_inverter.lib \
       tests/cases/grade/unaged_fall_eol.lib
