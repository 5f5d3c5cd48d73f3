=================================================
W4: repair buffers of the ECO on their nets
=================================================

1 Diagnosis
===========

S5's ECO stage repaired slew on extracted parasitics and was set aside. Its
log gives the following lines.

.. code-block:: text

   routed database: 13 slew and 0 capacitance violations at the slow corner
   routed database: worst slew slack -0.298 ns
   68 cells added or resized
   max displacement          334.1 u
   after the ECO: 8 slew and 1 capacitance violations at the slow corner
   after the ECO: worst slew slack -1.044 ns
   [WARNING FLW-0188] ECO rejected (0 markers, 0 antennas, 0 trunk antennas,
     9 violations against 13 before, worst slew slack -1.044 ns against
     -0.298 ns), so the routed database goes on unchanged

The repair places a buffer on a Steiner tree of its net's pins, and at the
top that tree runs straight through the partitions, which block every
layer. The legalizer then moved such a buffer to the nearest free site,
which from inside a partition is up to half its height away, and the net
was routed around the partition to it. The strips and channels themselves
had room: in S5's final database the standard cells took 4 to 25% of the
south strip, the channels, the middle strip and the notch strip (24.6% at
the west end of the notch strip, where the bridge's nets run).

2 Fix
=====

After the repair each new buffer goes to the nearest point of the global
route that its net had. The net is found by walking back from the buffer's
input through the other new buffers to the net that holds the routed
guides. The legalizer may then move a buffer at most 50 um across and 20 um
up or down (``eco_max_displacement``), and the ECO is set aside when a cell
finds no site within that. The repair works on extraction, so at the top it
keeps 10% of the limit in hand (``eco_slew_margin``) where the global
route's repair keeps 26%. No lane is reserved, since the strips had room.

3 Result on S5's top
====================

Run E6 took S5's routed top (``5_2_route.odb``) through the new ECO stage
alone, with ``NUM_CORES=6``. It found the same 13 violations on its own
extraction as S5's stage and sign-off, placed 25 new buffers on their nets'
routes, and legalized them within 7.8 um with the timing view and 23.0 um with
the slew view (334.1 um in S5). The first form
of the stage estimated the repair's new nets with the timing view, and one
of its own buffers then drove its net at 1.35 ns, so the ECO was set aside
again. With the slew view for the new nets (979330e) it was accepted.

=================================  ==============  ==============  ==============
Figure (slow, extracted)           S5's ECO        E6, timing      E6, slew view
                                                   view
=================================  ==============  ==============  ==============
violations before the ECO          13              13              13
violations after the ECO           9               4               4
worst slew after the ECO           2.044 ns        1.350 ns        1.106 ns
largest legalizing move            334.1 um        7.8 um          23.0 um
verdict                            set aside       set aside       accepted
=================================  ==============  ==============  ==============

The four pins left by the accepted ECO are on one net, from a new buffer
(``wire10473``) to ``place9239``, which came out at 1.08 to 1.11 ns after
the ECO's own route. The ECO keeps 10% in hand on extraction, which this
net's new route exceeded.
