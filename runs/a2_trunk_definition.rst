==========================================
A2: the mended trunk audit on release 1.1
==========================================

1 Run
=====

A2 rebuilt the partition of release 1.1 from commit 7abcf17 with
``make final-volume_matcher NUM_CORES=6`` in a fresh clone with an empty
build folder (44 min 39 s), and ran on its final database both the trunk
audit of that commit and the mended one of db0deb7, which takes a trunk to
be a clock net that drives a stage of the tree (design review, K1). The
database's ``6_final.def`` has the digest that E1 recorded for release 1.1
(``6130f8dc...``), so it is the partition of releases 1.1 and 1.2, placed
four times in both.

2 Result
========

.. code-block:: text

   audit of 7abcf17:   1584 clock nets, 885 leaf nets, 699 trunk nets ... PASS
   mended audit:       1584 clock nets, 883 leaf nets, 701 trunk nets, 0 others
                       FAIL (2 of 701 trunk nets: 2 register on trunk, 2 no rule,
                       4 lower run from pin to pin)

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
