=========================================
Nishio-FM interface
=========================================

1 Overview
==========

This document gives what is seen at the ports and registers of both levels:
the top level ``nishio_fm``, and the partition ``volume_matcher`` as chip
integration sees it inside the top. It gives the outcome wherever two
requests can meet on one address or resource (section 7). The processing
behind the ports is given in the specification.

2 Resets
========

Both resets are active low. Each level takes its reset through a two-flop
synchronizer (``reset_sync``), in which assertion and release are both
synchronized to the clock of the domain. Every flip-flop of a domain therefore
enters and leaves reset just after a clock edge, and no SRAM input changes
inside the setup and hold window of an access when a reset is asserted at an
arbitrary time. While ``test_mode`` is 1 each synchronizer passes its raw
input, so that shifted data never resets a level.

The table below gives what a reset of one domain alone does and its minimum
length. A reset shorter than its minimum has no defined effect.

=================  ==================  ==========================================================
Reset              Minimum low time    Effect
=================  ==================  ==========================================================
``rst_n``          8 cycles of clk     Every ``clk`` flip-flop of the top and the partitions is
                   (69.6 ns)           cleared: routers, queues, arbiters, the merge, the core side
                                       of the register bridge, the drift constants, and in each
                                       partition the buffer states, counters, light yield, status
                                       and event tag. Points, flashes and matches in flight are
                                       lost. The visibility tables keep their content. The
                                       partition takes the reset two cycles after the top, so the
                                       minimum covers both synchronizers and the register of the
                                       partition's ``rst_n`` pin.
``reg_rst_n``      4 cycles of         The ``reg_clk`` side of the register bridge is cleared and
                   reg_clk (160 ns)    ``reg_ack`` falls. The core side completes the access that it
                                       may hold, and no new access is forwarded until it is seen
                                       idle and ``reg_req`` has been seen low.
=================  ==================  ==========================================================

A domain is in reset from the second edge of its clock after its reset input
falls until the second edge after it rises. In that time none of its ports
accepts a transfer: ``pt_ready`` and ``fl_ready`` are 0 and ``mr_valid`` is 0
for ``rst_n``, and ``reg_ack`` is 0 for ``reg_rst_n``. Each stream ready rises
at the first clock edge after its domain leaves reset, so a stream port
accepts its first transfer in the second cycle after it leaves reset. A
register request raised in the first ``reg_clk`` cycle after its domain leaves
reset completes normally. A request that is pending while ``rst_n`` alone is
low completes after the core leaves reset. After ``rst_n`` both sources start
with a new event in every volume. An event cut by the reset is not resumed.

A request that is still held when ``reg_rst_n`` ends is ignored until the host
lowers ``reg_req``, because it may have been acknowledged before the reset.
The host therefore lowers ``reg_req`` after a register port reset before it
raises the next request, as the four-phase handshake requires anyway.

A core reset during a register access restarts that access once the core side
leaves reset, unless its completion had already reached the ``reg_clk`` side,
so ``reg_ack`` always rises. A write may then take effect twice, which is
harmless: a register write stores the same value again, and a repeated
STATUS clear loses no drop made after the reset. Once
``reg_ack`` has risen the access is over for the core side, so a core reset
after it never repeats the access, even while the host still holds
``reg_req``. A write to a register that the core reset clears (DRIFT_SCALE,
DRIFT_BASE, LIGHT_YIELD) is therefore lost if it was acknowledged before the
reset, and software rewrites those registers after every core reset. The
register port is specified with ``reg_clk`` at 40 ns and ``clk`` at
8.695 ns, where the bounds of section 3 hold.


3 Top-level ports
=================

Every input word is captured in a flip-flop at its port, and every output is
driven from a flip-flop. The external delays apply to inputs and outputs
alike.

=================  =====  =====  ============  ===========================================
Port               Dir    Width  Delay (ns)    Description
=================  =====  =====  ============  ===========================================
``clk``            in     1                    core clock
``rst_n``          in     1                    core reset, active low
``pt_valid``       in     1      3.9           point word valid
``pt_ready``       out    1      3.9           point word taken
``pt_data``        in     32     3.9           point word (section 4.1)
``fl_valid``       in     1      3.5           flash beat valid
``fl_ready``       out    1      3.5           flash beat taken
``fl_data``        in     64     3.5           flash beat (section 4.2)
``mr_valid``       out    1      4.7           match word valid
``mr_ready``       in     1      4.7           match word taken
``mr_data``        out    32     4.7           match word (section 4.3)
``reg_clk``        in     1                    register port clock
``reg_rst_n``      in     1                    register port reset, active low
``reg_req``        in     1      16            access request
``reg_write``      in     1      16            1 for a write
``reg_addr``       in     16     16            word address (section 5)
``reg_wdata``      in     32     16            write data
``reg_rdata``      out    32     16            read data, valid while ``reg_ack`` is 1
``reg_ack``        out    1      16            access acknowledge
``scan_en``        in     1      12.5 (shift)  scan shift enable
``test_mode``      in     1      12.5 (shift)  test mode, 0 in operation
``scan_in``        in     20     12.5 (shift)  chain inputs, 15:0 partitions, 19:16 top
``scan_out``       out    20     12.5 (shift)  chain outputs
=================  =====  =====  ============  ===========================================

The stream ports transfer a word in every ``clk`` cycle in which valid and
ready are both 1. A source must hold a word and its valid until it is taken.

The register port is a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds
them until ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is 1.
The host then lowers ``reg_req``, and the bridge lowers ``reg_ack`` within 3
cycles of ``reg_clk``. The host
raises the next request only after ``reg_ack`` has fallen. One access is
outstanding at most. An access completes within 12 cycles of ``reg_clk`` and
60 cycles of ``clk`` after ``reg_req`` rises, whatever the point, flash and
match traffic, because register words have their own flow control on every
path (sections 6.2 and 6.3).

4 Word formats
==============

4.1 Point word
--------------

=========  ==========  ===================================================
Bits       Field       Meaning
=========  ==========  ===================================================
31:30      volume      drift volume, 0 to 3
29         marker      1 ends the volume's point event, other fields ignored
28:24      cluster     cluster number, nondecreasing within the event
23:16      charge      log charge code (specification 3.2)
15:13      row         voxel row
12:10      column      voxel column
9:0        drift       fine drift position
=========  ==========  ===================================================

A volume's point event is 0 to 256 points followed by one marker word. A point
beyond the 256th kept point is dropped, and so is a point whose cluster
number is lower than that of the previous point kept in the event. A point
that is both is counted as beyond the 256th. Each dropped point is counted in
the volume's status register (section 5.2).

4.2 Flash beats
---------------

A flash is four 64-bit beats in consecutive transfers: a header and three count
beats. A volume's flash event is 0 to 8 flashes followed by a marker header,
which has no count beats. A flash beyond the 8th is dropped with its count
beats and counted.

=========  ==========  ===================================================
Bits       Field       Meaning (header beat)
=========  ==========  ===================================================
63:62      volume      drift volume, 0 to 3
61         marker      1 ends the volume's flash event
60:16      reserved    ignored
15:0       time        flash time
=========  ==========  ===================================================

The count beats 1 to 3 form a 192-bit vector {beat 3, beat 2, beat 1}.
Photodetector p has its observed count in bits 12p+11 to 12p, as a 12-bit
unsigned number.

4.3 Match word
--------------

=========  ==========  ===================================================
Bits       Field       Meaning
=========  ==========  ===================================================
31:30      volume      drift volume
29         marker      1 for the event's marker word
28:24      cluster     matched cluster (0 in a marker word)
23:21      flash       matched flash, by arrival order (0 in a marker word)
20:16      tag         event tag: the volume's event count modulo 32
15:0       score       upper 16 bits of the score code; in a marker word the
                       number of matches of the event
=========  ==========  ===================================================

A volume's event gives min(C, F) match words, where C is the number of
clusters present and F the number of flashes, in the order in which they were
assigned, and then one marker word. The order between volumes is free. The
first event after ``rst_n`` has tag 0.

5 Registers
===========

5.1 Address map
---------------

Addresses are word addresses. Reads of an unlisted address return 0 and writes
to it are ignored; both are acknowledged. A write returns 0 on ``reg_rdata``.
Unused bits of a register read as 0, so DRIFT_BASE reads back its 11 bits
without sign extension. Type WC is read-only, and a write of any value clears
it.

=====================  ===============  ====  =====================================
Address                Name             Type  Contents
=====================  ===============  ====  =====================================
0x0000                 ID               RO    0x4E464D02 (revision 2, section 8)
0x0001                 DRIFT_SCALE      RW    15:0 drift scale, unsigned (reset 0)
0x0002                 DRIFT_BASE       RW    10:0 drift base, two's complement (reset 0)
0x0010 + v             LIGHT_YIELD[v]   RW    7:0 log light yield code of volume v (reset 0)
0x0020 + v             STATUS[v]        WC    drop counts and table flag of volume v (5.2)
0x1000 + 0x800 v + a   VIS[v][a]        RW    visibility word a of volume v (section 5.3)
=====================  ===============  ====  =====================================

The drift offset of a flash is computed when its header arrives, so
DRIFT_SCALE and DRIFT_BASE must be written before the flashes that use them.
LIGHT_YIELD, STATUS and VIS are held in the partitions and are kept over
``reg_rst_n``. ``rst_n`` clears LIGHT_YIELD and STATUS but not VIS.

5.2 Status register
-------------------

Each count saturates at 255 and is sticky, and a read does not clear it. A
write of any value clears all three counts and the table flag. A drop in the
cycle of the clearing write is counted as the first of the new period, so the
count of its kind reads 1 after the write.

The table flag (bit 31) is set when a write to the volume's visibility table
is made while the volume is sweeping (section 5.3). It stays set until the
next STATUS write or ``rst_n``, and ``reg_rst_n`` keeps it. A write made
within a few cycles of a sweep's first or last point read may or may not set
it, since the bubble that carries the write can fall on either side.

=========  ========================================================
Bits       Field
=========  ========================================================
7:0        points dropped beyond the 256th of an event
15:8       flashes dropped beyond the 8th of an event
23:16      points dropped for a decreasing cluster number
30:24      0
31         table flag: a visibility table write was made during a sweep
=========  ========================================================

5.3 Visibility table
--------------------

The table of a volume has 512 voxels of 16 bytes. Voxel address a = 4 x + w
holds voxel x (0 to 511) and word w (0 to 3). Byte k of word w is the log
visibility code of photodetector 4w + k (bits 8k+7 to 8k). The voxel number is
{drift bin, row, column}, with the drift bin in bits 8:6.

A table write during a sweep takes effect from the next point read of that
voxel. Scores of the event in progress may then mix old and new values, so
software should load tables between runs. Such a write sets the table flag in
STATUS, which software can read after a run to see whether it happened. Reads
of the table never set it. The table has no defined content after power-up.

6 Partition ports
=================

6.1 Ports
---------

=========================  =====  =====  ==========================================
Port                       Dir    Width  Description
=========================  =====  =====  ==========================================
``clk``                    in     1      core clock
``rst_n``                  in     1      top's synchronized core reset
``dist_valid``             in     1      inbound word valid
``dist_kind``              in     2      0 point, 1 flash, 2 register address,
                                         3 register write data
``dist_data``              in     32     inbound word
``dist_point_ready``       out    1      room for a point word
``dist_flash_ready``       out    1      room for a flash word
``dist_register_ready``    out    1      room for a register word
``result_valid``           out    1      outbound word valid
``result_kind``            out    1      0 match word, 1 register response
``result_data``            out    32     outbound word
``result_ready``           in     1      room for a match word
``scan_en``                in     1      scan shift enable
``test_mode``              in     1      test mode
``scan_in``                in     4      chain inputs
``scan_out``               out    4      chain outputs
=========================  =====  =====  ==========================================

The 85 signal pins form one cluster on the partition's north edge.

6.2 Inbound bus
---------------

All bus signals leave and enter flip-flops. The top may drive a word of kind k
in cycle n + 1 only if the partition drove that kind's ready to 1 in cycle n,
and the partition takes every word that is driven with ``dist_valid`` at 1. A
ready of 1 therefore means room for one more word beyond any word already on
the bus. The readies are independent: a point, flash or register word never
waits for another kind's room.

Point words are the top's point words with the volume field cleared. Flash
words are the top's conversion of the beats: a header word with bit 31 the
marker and bits 10:0 the drift offset, followed for a flash by six count words,
the 192-bit count vector in 32-bit pieces from bit 0 upwards.

A register access is one address word (kind 2: bit 31 is 1 for a write, bits
30:12 are 0 and ignored, bits 11:0 the local address) and, for a write, one
data word (kind 3). Local addresses 0x000 to 0x7FF are the visibility table,
0x800 is LIGHT_YIELD and 0x801 is STATUS; 0x802 to 0xFFF read 0 and ignore
writes. The partition answers every access with one register response at
most 10 cycles after the access's last word.

The top drives a write's data word in the cycle after its address word, and
register words go ahead of waiting point and flash words. An access executes
two cycles after its last word is driven: the address word of a read, the
data word of a write. A STATUS read returns the drops of the words driven
before its address word. A clearing write clears the drops of the words
driven before its data word, and the word driven in the cycle after the data
word is the first of the new period. A dropped flash counts at its header
word.

6.3 Outbound bus
----------------

The partition may drive a match word in cycle n + 1 only if ``result_ready``
was 1 in cycle n. A register response (read data, or 0 for a write) is driven
for exactly one cycle whatever ``result_ready`` is, and the top always takes
it. The single outstanding access guarantees that the top's holding register
for read data is free, so read data never waits for match traffic. Read data
has priority when both are ready in one cycle. Match words carry 0 in the
volume field, which the top fills in.

7 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one
address or resource. Where the order is free, the design may take either.

=========================================  ==============================================================
Case                                       Outcome
=========================================  ==============================================================
table write during a sweep                 The access takes one point-read slot (a bubble) and is made
                                           within a few cycles. Points read after the write see the new
                                           value, earlier ones the old value; scores of that event may mix
                                           them.
table read during a sweep                  As for a write. The read returns the stored value, and the
                                           sweep loses one cycle.
LIGHT_YIELD write during a sweep           The sweep uses the old yield up to one point read and the new
                                           yield from the next. Scores of that event may mix them.
DRIFT_SCALE or DRIFT_BASE write while      A header that arrives during the access takes the old or the
flash headers arrive                       new value, and one that arrives after ``reg_ack`` rises the new
                                           value. Once a header has taken the new value, no later header
                                           takes the old one.
register read while ``mr_ready`` is low    The read completes. Read data has its own path and never waits
                                           for match words.
register access while buffers are full     The access completes. Register words have their own ready.
flash words while scores are written       Score writes have priority on the store's write port; flash
                                           words wait a cycle and their ready accounts for it.
count fetch while the assignment reads     Count fetches have priority on the store's read port; the
                                           assignment waits a cycle.
STATUS clear in the cycle of a drop        The drop is counted after the clear: its count reads 1.
table write during a sweep and STATUS      They never meet in one cycle. The partition serves one
clear                                      register access at a time, and a table write is made while
                                           its own access is held, before its response, so a clearing
                                           write executes only after it.
match words of different volumes           The order between volumes is free; within a volume it is the
                                           assignment order.
point words of different volumes           Each volume keeps its own order. A word whose volume queue is
                                           full stalls the stream for every volume.
``rst_n`` in mid-transfer                  Section 2. Words in flight are lost, tables are kept, a
                                           pending register access completes after the reset. Both
                                           sources start a new event in every volume.
``reg_rst_n`` in mid-transfer              Section 2. The core side completes the access it holds, and
                                           the next access waits until the core side is idle.
=========================================  ==============================================================

8 Revisions
===========

The ID register gives the revision. Revision 1 is in releases 1.0 and 1.1,
revision 2 in releases 1.2 and 1.3, each made as an ECO on a routed layout
of revision 1. Revision 2 differs from revision 1 in three points, listed in
the table below.

==============================  ==================================  ==================================
Point                           Revision 1                          Revision 2
==============================  ==================================  ==================================
ID register                     0x4E464D01                          0x4E464D02
STATUS bit 31                   0                                   table flag (section 5.2)
drop in the cycle of the        lost                                counted as the first of the new
clearing STATUS write                                               period
==============================  ==================================  ==================================

A table write during a sweep can mix old and new visibility values in the
scores of one event, and revision 1 gave software no way to see whether that
happened. The table flag shows it. A drop lost at the clearing write made a
run's totals disagree with the sources' own counts by one, which revision 2
removes. Software that reads STATUS bit 31 as 0 or treats the ID as a
constant must be told of the change.
