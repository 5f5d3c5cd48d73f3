=========================================
Nishio-FM reset and register bridge tests
=========================================

1 Testbench and runs
====================

The top-level testbench ``tb/nishio_fm_tb.sv`` drives ``nishio_fm`` only at
its ports and checks what the interface document (Nishio-FM interface) states
there. Match words are compared one by one with the reference model's
expectations, register reads with a model of the register map, and the
handshakes and reset behaviour with monitors that run in every test. The test
is chosen with ``+test=NAME`` and its random streams with ``+seed=N``, and the
runs are the twelve plusargs entries of the ``bench`` section of
``designs/nishio_fm.json``. A run is named by its plusargs, as sign-off names
it.

The runs below are configured. Each reset test runs twice, with different
seeds, so that it sees two phases between ``clk`` and ``reg_clk``, and its
second run starts from a random state.

==========================================================================  =================================================
Run                                                                         Content
==========================================================================  =================================================
``test=workload``                                                           sustained workload, event cycles figure
``test=short_clusters``                                                     short clusters, score latency
``test=edge_cases,seed=1`` and ``seed=10``                                  edge, tie, bright, dark and drop events
``test=backpressure,seed=2``                                                ``mr_ready`` held low, register reads meanwhile
``test=registers,seed=3``                                                   register map, tables loaded during sweeps
``test=core_reset,seed=4``                                                  ``rst_n`` alone
``test=reg_reset,seed=5``                                                   ``reg_rst_n`` alone
``test=core_reset,seed=7,verilator+rand+reset+2,verilator+seed+7``          ``rst_n`` alone, random start state
``test=reg_reset,seed=8,verilator+rand+reset+2,verilator+seed+8``           ``reg_rst_n`` alone, random start state
``test=both_resets,seed=6,verilator+rand+reset+2,verilator+seed+6``         both resets, random start state
``test=both_resets,seed=9,verilator+rand+reset+2,verilator+seed+9``         both resets, random start state
==========================================================================  =================================================

The monitors below run in every test and check each reset as it happens.

=============================================  ===============================================================
Monitor                                        Check
=============================================  ===============================================================
stream ports in reset                          ``pt_ready``, ``fl_ready`` and ``mr_valid`` are 0 from the second
                                               ``clk`` edge after ``rst_n`` falls until it rises
register port in reset                         ``reg_ack`` is 0 from the second ``reg_clk`` edge after
                                               ``reg_rst_n`` falls until it rises
acknowledge without request                    ``reg_ack`` never rises unless ``reg_req`` was high
match word hold                                a match word offered with ``mr_ready`` low stays until taken
first stream word after ``rst_n``              the first point and flash words are taken by the sixth ``clk``
                                               edge after ``rst_n`` rises
access time                                    12 ``reg_clk`` and 60 ``clk`` cycles, or 24 ``reg_clk`` cycles
                                               for an access raised within 2 us after a reset or cut by one
=============================================  ===============================================================

The bound of six edges allows for the partitions, which take the reset two
cycles after the top, so a stream port must take a waiting word in the first
cycle after the whole ``clk`` domain has left reset.

2 Reset lengths and placement
=============================

Every ``rst_n`` pulse is exactly 8 ``clk`` periods long (69.56 ns) and every
``reg_rst_n`` pulse exactly 4 ``reg_clk`` periods (160 ns), which are the
minimum lengths of the interface document, section 2. Each edge of a reset is
placed at least 0.3 ns from any clock edge that samples it, because a
zero-delay simulation would otherwise race at that edge. A pulse of exactly
the minimum length then spans exactly the minimum number of rising edges.
Every reset after power-up is at its minimum length.

3 Reset cases
=============

The table below gives where each reset case is tested. The test steps are the
named parts of the test tasks, and the checks are those of section 1 in
addition to the ones listed.

==============================  =================================  ======================================================
Case                            Run and test step                  Check
==============================  =================================  ======================================================
``rst_n`` alone in              ``test=core_reset`` (seeds 4, 7),  reset after 15 to 70% of the case's match words, with
mid-traffic                     reset in mid-traffic               register reads running. The traffic that follows
                                                                   matches the model word by word, the registers that
                                                                   ``rst_n`` clears read 0, the table is intact and a
                                                                   pending read completes.
``reg_rst_n`` alone in          ``test=reg_reset`` (seeds 5, 8),   reset after 15 to 70% of the match words, with reads,
mid-traffic                     reset in mid-traffic               writes and rewrites running. The stream traffic goes
                                                                   on unchanged to its last word, and the constants,
                                                                   STATUS and table keep their values.
Stream transfer in the first    ``test=core_reset``, reset in      the point and flash sources start at the release and
cycle after ``rst_n``           each clk cycle;                    hold their first words until taken, which must be by
                                ``test=both_resets``, scenarios    the sixth ``clk`` edge (53 resets in each
                                0 to 2                             ``core_reset`` run and 3 in each ``both_resets``
                                                                   run, and the point source alone after the
                                                                   mid-traffic reset).
Register access in the first    ``test=core_reset``, first-cycle   a LIGHT_YIELD read raised at the first ``reg_clk``
cycle after ``rst_n``           accesses (four resets)             falling edge after the fifth ``clk`` edge reads 0 and
                                                                   completes within 12 ``reg_clk`` and 60 ``clk`` cycles.
Register access in the first    ``test=reg_reset``, first-cycle    an ID, DRIFT_SCALE or LIGHT_YIELD read raised at the
cycle after ``reg_rst_n``       accesses (six resets)              falling edge after the second ``reg_clk`` edge after
                                                                   release returns its value within 12 ``reg_clk`` and
                                                                   60 ``clk`` cycles. Every reset of the sweep is also
                                                                   followed by such a read, raised at the first falling
                                                                   edge after release.
``rst_n`` alone at minimum      every ``rst_n`` of                 section 2
length                          ``test=core_reset``
``reg_rst_n`` alone at          every ``reg_rst_n`` of             section 2
minimum length                  ``test=reg_reset``
Both resets at minimum length   ``test=both_resets``, scenarios    asserted at the same instant (scenario 0), and
together                        0 to 2 and held writes             staggered by 1 to 200 ns either way (scenarios 1 and
                                                                   2), after random traffic. Empty events and the case
                                                                   follow, and every register is checked.
Random start state              the runs with                      every variable without an initializer, in the design
                                ``+verilator+rand+reset+2``:       and in the bench, starts from a random value of the
                                ``core_reset`` seed 7,             given seed, and only the power-up reset clears the
                                ``reg_reset`` seed 8 and           design.
                                ``both_resets`` seeds 6 and 9
``rst_n`` in each cycle of a    ``test=core_reset``, reset in      assertion swept over every ``clk`` cycle of one
register access                 each clk cycle                     access and two beyond (53 offsets), rotating a table
                                                                   read, a table write, an ID read and a DRIFT_SCALE
                                                                   read. Each access completes, its read data is the old
                                                                   or the new value, LIGHT_YIELD reads 0 and empty events
                                                                   follow.
``reg_rst_n`` in each cycle of  ``test=reg_reset``, reset in       assertion swept over every ``reg_clk`` cycle of one
a register access               each reg_clk cycle                 access and two beyond (13 offsets), rotating a table
                                                                   write, a table read and a constant read. A cut write
                                                                   leaves the old or the new value, and the next access
                                                                   completes with its value.
Both resets in each cycle of a  ``test=both_resets``, held writes  section 4
register access
==============================  =================================  ======================================================

4 Register bridge cases
=======================

The bridge cases follow the interface document, section 2. In each case the
host raises a write of DRIFT_SCALE (address 0x0001) and holds ``reg_req`` high
through the reset and for 24 ``reg_clk`` cycles after it ends, which is twice
the longest access. The reset falls a given number of ``clk`` cycles after
``reg_req`` rose, swept from 0 over every ``clk`` cycle of the access and
three ``reg_clk`` cycles beyond its acknowledge (35 offsets). A case counts as
acknowledged when ``reg_ack`` is 1 as the reset falls, and as pending
otherwise. Once ``reg_ack`` has risen the host changes ``reg_wdata``, so that
an access forwarded again would write a new value. The host then lowers
``reg_req`` for one ``reg_clk`` cycle and reads DRIFT_SCALE, and that read
must complete within 24 ``reg_clk`` cycles.

The table below gives each case, where it is tested and what is checked while
``reg_req`` is held and after it falls.

===============  ============  ===========================  ====================================================
Reset            Access        Run and test step            Check
===============  ============  ===========================  ====================================================
``reg_rst_n``    acknowledged  ``test=reg_reset``           ``reg_ack`` stays 0 from the release until
                               (seeds 5, 8), held writes    ``reg_req`` falls. DRIFT_SCALE reads the acknowledged
                                                            value, not the ``reg_wdata`` set after it.
``reg_rst_n``    pending       as above                     ``reg_ack`` stays 0 from the release until
                                                            ``reg_req`` falls. DRIFT_SCALE reads the written or
                                                            the earlier value, because the core side completes
                                                            the access it may hold.
``rst_n``        acknowledged  ``test=core_reset``          ``reg_ack`` stays 1 and never rises again while
                               (seeds 4, 7), held writes    ``reg_req`` is held. DRIFT_SCALE reads 0, its reset
                                                            value, so the write is lost and not repeated.
``rst_n``        pending       as above                     ``reg_ack`` rises within 24 ``reg_clk`` cycles
                                                            after the reset. DRIFT_SCALE reads the written
                                                            value, or 0 where the paragraph below allows it.
both together    acknowledged  ``test=both_resets``         ``reg_ack`` stays 0 from the release until
                               (seeds 6, 9), held writes    ``reg_req`` falls. DRIFT_SCALE reads 0.
both together    pending       as above                     ``reg_ack`` stays 0 from the release until
                                                            ``reg_req`` falls. DRIFT_SCALE reads 0 or the
                                                            written value.
``rst_n``        acknowledged  ``test=core_reset``,         the host lowers ``reg_req`` as usual. ``rst_n``
                 and released  writes just before rst_n     rises 0.35 ns before a ``clk`` edge 70.0 to 70.9 ns
                                                            after ``reg_ack`` rose, and DRIFT_SCALE reads 0.
===============  ============  ===========================  ====================================================

In the pending ``rst_n`` case a reset that falls one ``clk`` cycle or more
after the request may find the access complete on the core side with the
completion already on its way to the ``reg_clk`` side. The access is then not
restarted, and DRIFT_SCALE may read 0, which the check accepts. A reset in the
``clk`` cycle of the request is in effect before any ``reg_clk`` edge can pass
the request on, so there the written value is required. A port reset does not
act until its second ``reg_clk`` edge, so ``reg_ack`` may still rise at the
first edge after ``reg_rst_n`` falls. A rise after the release fails the case.

Each sweep gives 13 or 14 acknowledged and 21 or 22 pending cases in every
run. The register bridge as it stood before commit 815d5b0 (a request held
through a port reset was taken again, and the request level to the core side
stayed high until ``reg_req`` fell) fails all six reset runs: the pending ``reg_rst_n`` and both-reset cases see ``reg_ack``
rise 8 ``reg_clk`` cycles after the release, and the acknowledged ``rst_n``
case reads the written value back instead of 0. With the sweeps started at
the acknowledge, an acknowledged ``reg_rst_n`` case sees ``reg_ack`` rise 9
``reg_clk`` cycles after the release.

5 Gate-level simulation
=======================

Sign-off's ``gatesim`` check takes no selection of runs. It repeats every one
of the twelve runs of section 1 on the synthesized netlist
(``build/nishio_fm/1_synth.v``, the ``synth`` entry of
``signoff/nishio_fm.toml``) and on the final netlist that sign-off writes from
``build/nishio_fm/6_final.odb``, each from three random start states and from
all ones. The partition's configuration lists the same twelve runs for the
same testbench, with the partition placed at ``dut.u_volume0``, so its
``gatesim`` check repeats them on the partition's netlists. Its ``core_reset``
seed 7 and ``reg_reset`` seed 8 runs start from the simulator's default state
rather than a random one. The held-write
checks of section 4 therefore also run at gate level, and need netlists
synthesized from the present register bridge. A netlist that holds the
earlier bridge fails them.

6 Cases not tested
==================

The cases below are not tested, for the reason given.

==========================================  ================================================================
Case                                        Reason
==========================================  ================================================================
a reset shorter than its minimum            It has no defined effect.
a reset edge within 0.3 ns of a sampling    The zero-delay simulation races there. Sign-off's crossings
clock edge                                  check judges the reset synchronizers.
a stream word first raised in the cycle     The sources raise their words at the release and hold them, so
after ``rst_n``                             the first cycle is tested with a word already waiting.
both resets swept over an access that       The both-reset sweep uses held writes only. The ordinary
lowers ``reg_req`` as usual                 handshake across both resets is tested at three placements per
                                            run.
``test_mode`` at 1 during a reset           The bench holds ``test_mode`` at 0, and the synchronizer bypass
                                            belongs to scan shift.
==========================================  ================================================================
