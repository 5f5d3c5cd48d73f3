=========================================
Nishio-FM flash-to-cluster t0 matcher
=========================================

1 Design
========

Nishio-FM matches the optical flashes of one liquid-argon TPC detector module to
its charge clusters. The module has four drift volumes of 16 photodetectors
each. For every pair of a cluster and a flash, the chip predicts the light that
the cluster would give on each photodetector if it had drifted from the flash
time, scores the prediction against the observed counts with a Poisson
likelihood, and assigns flashes to clusters greedily, lowest score first.

The chip is built in IHP SG13G2 at the long-life grade and runs its core clock
``clk`` at 115 MHz (8.695 ns). It has two levels. The top level ``nishio_fm``
distributes points and flashes, computes the drift offset of every flash,
merges the match streams and holds the register port. The partition
``volume_matcher`` is placed four times (``u_volume0`` to ``u_volume3``), one
for each drift volume, and holds the point store, the visibility table, 16
accumulation lanes, the likelihood lanes, the flash and score store and the
assignment unit.

1.1 Normal operation
--------------------

Software first loads the visibility tables, the light yields and the drift
constants through the register port. The cluster finder then sends the charge
points of each event, volume by volume, and the flash finder sends the flashes.
Both streams are event-major: every volume's event ends with a marker word,
and a source sends event k of every volume before event k + 1 of any volume.
A volume pairs its k-th point event with its k-th flash event. The sources may
interleave the volumes' words within an event. A stream that runs two events
ahead of the other in some volume can stall both, because each partition
buffers two events and a full queue holds up the whole stream.

For each flash of an event the partition sweeps the event's points once, one
point per cycle. Each point is shifted by the flash's drift offset, its voxel
is looked up in the visibility table, and each of the 16 accumulation lanes
adds the point's light to its photodetector's prediction. At the end of each
cluster the 16 predictions are handed to the likelihood lanes, which compute
the score of the pair. The score is written to the event's score matrix. While
the next event is swept, the assignment unit reads the previous event's matrix
and emits one match word for each assigned pair, then one marker word.

An event of 256 points and 8 flashes takes 2,048 sweep cycles (17.8 us), and
the next event's sweep follows directly.

2 Clocks and resets
===================

2.1 Clocks
----------

The clocks below are used in mode ``func``. In mode ``shift`` every clock runs
at 50 ns, and ``scan_en`` and ``test_mode`` are 1.

=============  =========  =======  ====================================
Clock          Period     Level    Use
=============  =========  =======  ====================================
``clk``        8.695 ns   both     core, every partition and the top
``reg_clk``    40 ns      top      register port, asynchronous to clk
=============  =========  =======  ====================================

2.2 Resets
----------

Each level takes its reset through ``reset_sync``, two flip-flops that
synchronize both assertion and release to the domain's clock. While
``test_mode`` is 1 the synchronizer passes its raw input, so that shifted
data never resets a level. What each reset clears, its minimum length and the
behaviour at the ports are given in the interface document (section 2).

3 Processing
============

3.1 Drift offset
----------------

The top computes the drift offset of every flash from its time t:

    offset = saturate11(DRIFT_BASE + floor(t x DRIFT_SCALE / 65536))

where saturate11 limits the result to -1024 to 1023. A point with drift
position d is in the volume for that flash when s = d - offset lies in 0 to
1023. Its voxel is {s[9:7], row, column}. A point outside the volume adds
nothing to any prediction but still belongs to its cluster.

3.2 Predicted counts
--------------------

Every charge, visibility and light yield is a log code c that stands for
2^(c/32). For a point with charge code q and visibility code v on
photodetector p, with the volume's light yield code y, the increment is

    L = q + v + y                             (10 bits)
    inc = floor(ANTILOG[L mod 32] x 2^floor(L/32) / 32768)
    ANTILOG[r] = round(32768 x 2^(r/32)),   r = 0 to 31

and the increment is 0 when q is 0, when v is 0 or when the point is outside
the volume. The prediction pred of a photodetector for a pair is the sum of
the increments of the cluster's points, saturated at 2^24 - 1 after each
addition. The largest increment is 15,721,728 (L = 765).

3.3 Likelihood score
--------------------

The score of a pair is the sum over the 16 photodetectors of
pred - obs x ln(pred), in fixed point with 4 fraction bits:

    e = position of the leading one of pred      (0 to 23)
    f = the 8 bits below the leading one, padded with zeros below bit 0
    LN(pred) = 1420 e + LN_TABLE[f]              for pred >= 1
    LN(0) = -2048
    LN_TABLE[f] = round(2048 x ln(1 + f/256)),   f = 0 to 255
    term = 16 pred - floor(obs x LN(pred) / 128)
    S = sum of term over p = 0 to 15           (34-bit two's complement)

LN is ln(pred) with 11 fraction bits (1420 is 2048 ln 2, rounded). LN(0) is
defined as -1.0, so that a zero prediction against obs counts scores obs,
worse than a prediction of 1. S ranges from -7,673,776 to 4,294,967,040 and
never overflows.

3.4 Score code
--------------

S is stored as a 24-bit code that orders exactly as S under an unsigned
compare. With m = ``|S|``, let b be the position of m's leading one:

    if m < 2^18:  E = 0,      M = m
    else:         E = b - 17, M = the 18 bits of m below its leading one
    code = {1, E[4:0], M[17:0]}          for S >= 0
    code = {0, ~{E[4:0], M[17:0]}}       for S < 0

The mantissa is truncated. Two sums are distinguished when they differ by more
than one step, which is 2^(E-5) log-likelihood units: 0.25 units at a sum of
-94,554 units (E = 3) and 1 unit at the most negative sum (E = 5). The 16-bit
score of the match word is code[23:8].

3.5 Assignment
--------------

For each event, with C the set of clusters that have at least one kept point
and F the number of flashes, the assignment repeats rounds until no free
cluster of C or no free flash is left. Each round takes the free pair with the
lowest code. Ties go to the lower cluster, then to the lower flash. The pair is
emitted as a match word, and its cluster and flash are no longer free. Only
pairs of present clusters and received flashes are visited, so a score left in
a matrix by an earlier event is never used.

4 Partition volume_matcher
==========================

The partition's ports and buses are given in the interface document
(section 6).

4.1 Memories
------------

Every SRAM output is captured in flip-flops at the macro's pins before any
logic.

=====================  ===============================  ============================================
Memory                 Macro                            Contents
=====================  ===============================  ============================================
point store            RM_IHPSG13_2P_512x32_c2_bm_bist  two event buffers at 0x000 and 0x100
visibility table       2 x RM_IHPSG13_1P_512x64_c2\_    one 128-bit row per voxel, west macro
                       bm_bist                          photodetectors 0 to 7
flash and score store  RM_IHPSG13_2P_512x32_c2_bm_bist  two flash buffers and two score matrices
=====================  ===============================  ============================================

A stored point word keeps bits 28:0 of the point word and adds two flags. Bit
31 is 1 when the point is the last of its cluster, and bit 30 is the bit-31
flag of the point two places later. Points are therefore written three words
after they arrive, once the cluster of the point after next is known, and the
flags of each buffer's first two points are also held in flip-flops. The
sequencer reads the flag of a point two cycles before it issues that point's
read, so it can hold the read of a cluster's last point (section 4.3).

The flash and score store is laid out as follows. Port A writes scores, which
have priority, and flash words. Port B reads counts, which have priority, and
scores for the assignment.

==============  ==================================================================
Address         Contents
==============  ==================================================================
0x000 - 0x03F   flash buffer 0: flash f at 8f, word 0 the offset, words 1 to 6 counts
0x040 - 0x07F   flash buffer 1
0x080 - 0x0FF   matrix 0 upper codes: pair (c, f) at 0x080 + 4c + f/2, bits 15:0 for
                even f and 31:16 for odd f, code[23:8]
0x100 - 0x13F   matrix 0 lower codes: pair (c, f) at 0x100 + 2c + f/4, byte f mod 4,
                code[7:0]
0x140 - 0x17F   matrix 1 lower codes
0x180 - 0x1FF   matrix 1 upper codes
==============  ==================================================================

Each matrix has a 32-bit present-cluster mask and a flash count in
flip-flops, cleared when its sweep starts.

4.2 Buffer states
-----------------

Event k uses point buffer k mod 2, flash buffer k mod 2 and matrix k mod 2.

===============  =========================================================
Buffer           States and transitions
===============  =========================================================
point buffer     free -> loading (first word) -> loaded (marker) ->
                 sweeping -> free (last point of the last flash read)
flash buffer     free -> loading -> loaded (marker header) -> sweeping ->
                 free (last flash's counts fetched and last point read)
score matrix     free -> sweeping (sweep start) -> assigning (last score
                 written) -> free (marker word sent)
===============  =========================================================

A sweep of event k starts when its point and flash buffers are loaded and
matrix k mod 2 is free. An event with no points or no flashes has no sweep
cycles, but its matrix passes through the same states, so its marker word
follows the previous event's.

4.3 Sweep and cluster-end hold
------------------------------

For each flash f of the event, in arrival order, the sequencer fetches the
flash's offset and counts, then reads every point of the event once, one per
cycle. The 16 accumulation lanes add each point's increment; at the last point
of a cluster each lane hands its prediction to the likelihood lanes, and the
pair's score is computed in the following cycles.

With N = 16 / LIKELIHOOD_LANES, each likelihood lane scores N photodetectors
of a pair, one per cycle, so two hand-offs must be N cycles apart. The
sequencer therefore holds the read of a cluster's last point until N cycles
after the read of the previous cluster's last point, across flash and event
boundaries too. A cluster of n points then costs max(n, N) cycles for each
flash, and an event of clusters n_1 to n_C with F flashes takes

    F x sum over clusters of max(n_i, N)

sweep cycles, plus one cycle for each visibility-table access that meets a
sweep. The stall cost against 256 points is F x sum of max(0, N - n_i).

A register access to the table takes the table port in a bubble: the
sequencer leaves out one point read, and the access is made in the cycle in
which that bubble reaches the table read.

4.4 Latency budget
------------------

A pair's score must be written at most 25 cycles after its last point is
read. The budget below counts from that read to the write of the later of
the two score words. Run L1 measured the RTL at each lane count: the first
three rows together take 9 cycles to the last accumulate's hand-off, and the
later rows and the totals are its figures. The built 2 lanes therefore meet
the limit with no cycle to spare.

======================================================  =======  =======  =======
Step                                                    2 lanes  4 lanes  8 lanes
======================================================  =======  =======  =======
point read, capture, drift shift and voxel address      3        3        3
table read, capture at the pins, fan-out register       3        3        3
log sum, antilog, accumulate                            3        3        3
likelihood (N photodetectors a lane, 5-stage pipeline)  12       8        6
lane sum, adder levels, code                            2        3        4
upper score word written, then lower score word         2        2        2
total, against 25                                       25       22       21
======================================================  =======  =======  =======

5 Throughput
============

The sustained rate is one point against one flash per cycle in every volume.
An event of 256 points in clusters of at least N points and 8 flashes takes
2,048 sweep cycles. The assignment of the previous event reads at most 8 rounds
of 192 words and runs alongside. The bound is 2,070 cycles (18.0 us) per
event, counted on ``mr_`` between the marker words of the first and the last
of at least eight back-to-back events.

A marker word leaves when its event's assignment ends, and an assignment
takes about 48 cycles for each present cluster (8 rounds of 6 reads), so the
marker-to-marker time also holds the difference between the first and the
last event's assignment times. The sustained workload therefore keeps each
volume's cluster count from event to event (10, 12, 14 and 16 clusters in
volumes 0 to 3), and its figure measures the sweep rate: 2,048 cycles. An
earlier workload with 8 to 16 clusters drawn at random for every event read
2,078 cycles in its slowest volume and 2,004 in its fastest, though every
volume swept at 2,048 cycles per event.

6 Floorplan
===========

6.1 Partition
-------------

The partition is a 1.6:1 rectangle sized so that the cells and macros of the
frozen RTL's synthesis fill 52% of the core at the start of placement
(run S1 of the run log). The outline is fixed at 1,804.80 um by 1,126.44 um,
and the floorplan script takes it from the settings and reports the start
utilization, so that a change in the cell count, such as the shared tie
cells, does not move it.

The macros are placed from the data flow. The two visibility macros sit side
by side on the north edge in R0 with their pins facing south, each above the
eight accumulation lanes whose bytes it holds (west macro photodetectors 0 to
7). The point store and the flash and score store sit on the south edge in MX
with their pins facing north. Every macro has a 40 um halo, and the capture
flip-flops of each macro output lie just outside it. The lanes, the
likelihood lanes and the control lie in the band between. The 85 signal pins
form one cluster at the east end of the north edge, beside the east
visibility macro, with ``clk`` in the cluster.

The grid has Metal1 rails joined to TopMetal1 straps (5 um wide at a 60 um
pitch), and Metal5 stripes (2 um at a 20 um pitch) across the SRAM supply
pins, which run upright on Metal4. Metal5 carries no straps over the logic, so
that it stays free for signals. The supply pins of the partition are its
TopMetal1 straps.

6.2 Top level
-------------

The top is an L with its north-east quarter notched for the flash finder.
With the partition's width w, its height h and the channel c = 40 um, the die
is 3w + 2c wide and 2h + 5c tall, and the notch starts at half the width and
half the height. The table below gives the regions for w = 1,804.80 um and
h = 1,126.44 um, with the origin at the die's south-west corner.

=================================  ====================  ====================  ===========
Region                             x (um)                y (um)                Orientation
=================================  ====================  ====================  ===========
south strip                        0 to 5,494.40         0 to 40
``u_volume0``                      0 to 1,804.80         40 to 1,166.44        R0
``u_volume3``                      1,844.80 to 3,649.60  40 to 1,166.44        MY
``u_volume1``                      3,689.60 to 5,494.40  40 to 1,166.44        MY
``u_volume2``                      0 to 1,804.80         1,206.44 to 2,332.88  R0
top region                         1,844.80 to 2,747.20  1,166.44 to 2,452.88
notch strip                        2,747.20 to 5,494.40  1,166.44 to 1,226.44
north strip                        0 to 1,844.80         2,332.88 to 2,452.88
notch                              2,747.20 to 5,494.40  1,226.44 to 2,452.88
=================================  ====================  ====================  ===========

Every gap between two partitions is 40 um. The die is the L polygon. The
notch also carries a placement blockage and obstructions on every routing
layer, because the placer spreads over the bounding box. Points enter at the
west end of the north strip, flashes on the notch's west inner edge, match
results leave down the channel between ``u_volume0`` and ``u_volume3``, and
the register port down the channel between ``u_volume3`` and ``u_volume1``.
Top signals use Metal1 to Metal5 in the channels and the top region only.
The register channel holds no cells above its lowest 150 um, and the clock
channel holds only buffers, so that the logic behind both ports sits in the
top region and the channels keep their tracks for the port wires.

The top grid is TopMetal1 straps at a 20 um pitch, so that every channel has
straps, and TopMetal2 straps 10 um wide at a 130 um pitch, 55 um apart where
they run side by side. That gives about 98 um of TopMetal2 per rail across the
south arm for the top's 1% share of the IR-drop limit, and keeps the kit's
TopMetal2 spacing rule for lines wider than 5 um. The grid is fed where its
TopMetal2 straps reach the die edge and joins the partitions' TopMetal1 pins
from TopMetal2.

7 Clocks, power and test
========================

The core clock enters on the south edge at the channel between ``u_volume0``
and ``u_volume3``, runs up that channel to a hub at the junction and branches
to the clock pins of the four partitions and the top region. Trunks above the
leaf level run on Metal4 and Metal5 at double width and double spacing
(``clock_trunk`` rule of the grade set-up), with repeaters for the 0.5 ns
clock transition limit. The route stage routes the trunks first, alone and
with the router's layers set to Metal4 and Metal5, so that they reach their
pins by via stacks only, and holds them as fixed metal while the other nets
are routed. Leaf nets are budgeted at about 0.23 ns at the aged
slow corner, because sign-off holds register clock pins to 150 ps at the
typical corner, so a clock gate that drives more than about five flip-flops
or 50 um of wire gets a buffer behind it. Skew over every flip-flop of both
levels must stay within 0.6 ns and insertion delay within 5.1 ns.

In the partition a buffer just inside the clock pin and repeaters every
300 um carry the clock to the middle of the sinks, where the tree starts.
The SRAM clock pins are taken off the delay chains that the tree builder
adds to balance them, so the SRAMs are clocked before the mean of the
registers, which gives their read paths that time; the integration notes
(section 4.2) give the measured advance. At the top the partition pins leave the tree. The root wire ends at
the hub, and a repeated branch runs from there to each partition's pin.
Pads bring the four branches to the slowest, and the top registers' tree to
one partition latency after them, so that the registers of both levels
arrive together.

Full scan uses mux-D scan flip-flops with the clock gates held open by
``test_mode``. Each partition has four chains balanced to within one
flip-flop (1,156 and 1,157 flip-flops in run P2). The top has three
chains on ``clk`` and one on ``reg_clk`` (``scan_in[19:16]``), and the
partitions' sixteen chains use ``scan_in[15:0]``. Each chain starts and ends
near the level's scan ports. No chain mixes ``clk`` and ``reg_clk``, and none
ends on a synchronizer's first stage.

8 Verification
==============

The reference model (``model/nishio_model.py``) is bit-exact for scores,
matches and status, and its generator writes the bench cases. The top-level
testbench is written from this specification and the interface document and
tests each partition where it stands. Its runs and what they cover are listed
in the review record. The RTL asserts the 25-cycle score latency in every
run.

9 RTL freeze
============

The RTL is frozen at commit 6cf12f1. The outlines are fixed with it: the
partition is 1,804.80 um by 1,126.44 um (2.0330 mm2), and the top is the L of
section 6.2, 5,494.40 um by 2,452.88 um with the notch from
(2,747.20 um, 1,226.44 um), 10.1078 mm2. A later RTL change needs a reason
from a report, a review or a failing test.

One change has been made since the freeze, in the register bridge's
``reg_clk`` side (815d5b0). After a core reset the bridge repeated an
acknowledged write while the host still held ``reg_req``, where the
interface document says that such a write is lost. The request level to the
core side now falls with ``reg_ack``, and a request held high through a
whole register port reset is taken only once the host has lowered it. The
partition is unchanged, and the top's outline stays as above.

10 Revision 2
=============

Revision 2 is a change of the register view after release 1.1 was signed
off, made as an ECO on a routed layout of revision 1 (release 1.2 on release
1.1's, release 1.3 on a base layout built again with every clock trunk on
its rule). Its
reason and its register changes are given in section 8 of the interface
document: STATUS bit 31 becomes a sticky table flag, a drop in the cycle of
the clearing STATUS write is counted, and the ID reads 0x4E464D02. The
processing, the memories, the ports of both levels and the outlines are
unchanged.

The flag is set in every cycle in which the visibility table's SRAM write
enable is 1 while ``sweep_active`` of the event sequencer is 1. Both are
flip-flops, so the set term is one gate. The STATUS write clears the flag,
and a set in the same cycle would win, but the two cannot meet (interface
document, section 7).

The flag is a flip-flop on the free-running clock, not one of the counts
behind ``u_status_gate``. Joining the counts would add the set term to that
gate's enable, a path of the closed layout, and would open the gate for
every table write during a sweep. A free-running flip-flop leaves the gate,
its enable and its 24 registers as they are, and its clock costs one pin on
an existing leaf of the tree. The count bit 0 of each kind takes the drop
in the clearing cycle, and the other bits are unchanged. At the top, ID bits
1:0 change, which is two gates on the read data hold's inputs.
