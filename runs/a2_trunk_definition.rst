==========================================
A2: the mended trunk audit on release 1.1
==========================================

1 Run
=====

A2 rebuilt release 1.1 from commit 7abcf17 with
``make final-volume_matcher NUM_CORES=6`` in a fresh clone with an empty
build folder (44 min 39 s), then ``make final-nishio_fm NUM_CORES=6`` at a
low priority beside run S12 (102 min), and ran on each final database both
the trunk audit of that commit and the mended one of db0deb7, which takes a
trunk to be a clock net that drives a stage of the tree (design review, K1).
The two ``6_final.def`` have the digests that E1 recorded for release 1.1
(``6130f8dc...`` and ``b55beed6...``), so they are the layouts of release
1.1 and the base of release 1.2.

2 Result
========

.. code-block:: text

   partition, audit of 7abcf17:  1584 clock nets, 885 leaf nets, 699 trunk nets ... PASS
   partition, mended audit:      1584 clock nets, 883 leaf nets, 701 trunk nets, 0 others
                                 FAIL (2 of 701 trunk nets: 2 register on trunk, 2 no rule,
                                 4 lower run from pin to pin)
   top, mended audit:            876 clock nets, 580 leaf nets, 295 trunk nets, 1 others ... PASS

The top passes: its flow already gave a register on a branch a leaf buffer
(design review I11). The one other clock net is ``clock_leaf_split_6_1_net``,
a leaf split buffer that drives only a dummy load, which the old test had
counted as a trunk (296 in E1's audit).

In the partition two nets fail:

============================  ==============================================  ========  ========
Net                           Loads                                           Metal2    Metal3
============================  ==============================================  ========  ========
``clknet_leaf_26_net13054``   ``B_CLK`` of the flash and score store,         103.30    441.90
                              padding buffer ``clock_pad_207``, two clock
                              gates of the score writer, a dummy load
``clknet_leaf_30_net13054``   ``A_CLK`` of the point store, padding           97.72     346.98
                              buffers ``clock_pad_106`` and
                              ``clock_pad_43``, one clock gate of the
                              sequencer, a dummy load
============================  ==============================================  ========  ========

Lengths are in um. Each net drives tree stages (padding buffers and clock
gates) and also an SRAM's clock pin, which Liberty makes a register clock
pin, so the old test took it for a leaf: it had no rule and was routed with
the signal nets, 990 um in all on Metal2 and Metal3 at the minimum width,
while the audit passed. Run S12's clock tree stage listed the same loads on
the same two nets, since the stages before it are unchanged. In S12 each
SRAM is clocked from a leaf buffer of its own, and both nets are trunks on
the rule.
