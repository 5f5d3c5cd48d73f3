=================================================
W1: the estimate's wire RC against extraction
=================================================

1 Diagnosis
===========

Every slew miss of run S5's top lay on a net whose global-route estimate was
far below its extracted slew. ``u_register_bridge/access_address[1]``, the
worst, read 0.601 ns and 88 fF on the estimate, under the 0.7 ns that the
repair's 30% margin allowed, so no repair touched it. Extraction gave
194 fF and 1.298 ns. The flow took its wire RC from the platform's
``setRC.tcl``, whose values differ from what sign-off extracts with.

=================  ======================  ==================================
Value              Platform (S5)           Sign-off's extraction
=================  ======================  ==================================
Via1 to Via4       2 ohm a cut             20 ohm a cut (technology LEF)
Metal2 to Metal5   0.63 to 2.54 ohm/um     0.44 ohm/um (rules' RESOVER)
Metal5             0.086 fF/um             0.14 fF/um mean, 0.22 fF/um on
                                           the worst nets
slow corner        nominal capacitance     capacitance times 1.12
=================  ======================  ==================================

The long nets of the top run in bundles along the notch strip and the
channels, on Metal5 for the most part, and their neighbours take them to
0.22 to 0.25 fF/um. ``net6228``, a scan link of the bridge, has 479 um of
its 536 um on Metal5 and extracts at 154 fF, where the estimate gave 55 fF.
The guides and the routed wire agree in length within a few percent, so
the error is the capacitance per micrometre, not the route.

2 Fix
=====

``flow/scripts/wire_rc.tcl`` sets every layer and cut from the tables in
``flow/<level>/wire_rc.tcl``, which ``scripts/rc_correlation/fit_rc.py``
writes from S5's extraction (``make LEVEL=<level> rc-fit``). Resistance is
the rules' own, vias are the LEF's, and capacitance is fitted twice: over
every net with 100 um of wire for the timing view, and over the 50 nets of
worst extracted slew for the slew view, each scaled by 1.12 at the slow
corner and 0.88 at the fast one. The slew view serves only the slew and
capacitance repairs after placement and global route. The timing view
serves the clock tree, timing repair, reports and the partition's models,
since the clock nets, at double spacing, and most data nets lie near the
mean. The partition's models (``abstract_lib.tcl``) now scale only the
capacitance, by 1.12, 0.88 and 1.0, as sign-off does, where they had
scaled resistance and capacitance by 1.11 and 0.89.

3 Correlation
=============

``scripts/rc_correlation/net_slews.tcl`` reads the worst slew of every net
at the slow corner, once on the global route's estimate and once on
sign-off's extraction of the routed level, and ``compare_slews.py`` lists
the 50 nets of worst extracted slew side by side
(``make LEVEL=<level> rc-correlation``). The table below gives the ratio of
extracted to estimated slew over those nets, on S5's global routes and
sign-off extraction.

========================  ======================  ======================
Estimate on S5's routes   ``nishio_fm``           ``volume_matcher``
========================  ======================  ======================
platform values           1.60 mean, 3.13 worst   1.62 mean, 2.77 worst
timing view               1.36 mean, 1.79 worst   1.38 mean, 1.88 worst
slew view                 1.03 mean, 1.21 worst   0.98 mean, 1.22 worst
========================  ======================  ======================

The 50 nets of the top, in ns at the slow corner, are listed below.

.. code-block:: text

   net                                           platform slew view extracted
   u_register_bridge/access_address[1]              0.601     1.236     1.298
   result_data[47]                                  0.591     1.066     1.053
   net6228                                          0.379     0.899     1.035
   net6226                                          0.390     0.927     1.015
   net2056                                          0.679     0.897     0.989
   result_data[48]                                  0.610     0.970     0.981
   result_data[44]                                  0.614     0.890     0.937
   result_data[60]                                  0.539     0.958     0.927
   net6213                                          0.621     0.766     0.925
   result_data[57]                                  0.542     0.993     0.923
   result_data[40]                                  0.484     0.855     0.921
   net9239                                          0.474     0.849     0.916
   dist_data[26]                                    0.468     0.807     0.901
   net6202                                          0.619     0.761     0.899
   result_data[39]                                  0.511     0.906     0.882
   net2665                                          0.698     0.842     0.844
   net2066                                          0.570     0.753     0.842
   net6214                                          0.608     0.745     0.836
   response_data[29]                                0.611     1.326     0.836
   net8726                                          0.458     0.718     0.835
   result_data[37]                                  0.476     0.828     0.826
   net2040                                          0.662     0.878     0.825
   gen_dist[3].u_dist_arbiter/_021_                 0.697     0.831     0.813
   net6181                                          0.676     0.823     0.811
   net9843                                          0.690     0.831     0.791
   net9188                                          0.396     0.772     0.785
   net8733                                          0.390     0.685     0.772
   net6215                                          0.576     0.709     0.767
   net2043                                          0.542     0.705     0.760
   net8768                                          0.578     0.710     0.750
   u_register_bridge/request_level                  0.533     0.652     0.748
   dist_register_ready[3]                           0.649     0.737     0.743
   result_data[54]                                  0.681     0.835     0.743
   result_data[75]                                  0.602     0.718     0.740
   u_point_router/net8146                           0.685     0.789     0.739
   net2049                                          0.528     0.696     0.738
   u_register_bridge/access_address[12]             0.586     0.710     0.734
   result_data[55]                                  0.467     0.856     0.727
   forward_write_data[1]                            0.596     0.865     0.727
   net9231                                          0.272     0.693     0.724
   channel_repeater_541_net                         0.533     0.635     0.722
   result_ready[0]                                  0.543     0.647     0.720
   net8729                                          0.230     0.604     0.720
   net8687                                          0.295     0.604     0.720
   net9191                                          0.299     0.646     0.715
   net8780                                          0.582     0.712     0.712
   dist_data[6]                                     0.644     0.980     0.710
   net8776                                          0.567     0.699     0.705
   gen_dist[3].u_dist_arbiter/_016_                 0.601     0.720     0.702
   net6208                                          0.527     0.648     0.701

The global route's slew margin is set from the worst ratio r of the slew
view so that every pin stays at or below 0.9 ns, m = 1 - 0.9 / r, which is
26% at both levels (``doc/constraints.rst``, section 5.5).

4 Result
========

Run V6 built the partition with these views and margins (``NUM_CORES=8``)
and signed it off (``SIGNOFF PASS``). On its own global routes and sign-off
extraction the 50 worst nets give the ratios below, and the worst extracted
slew of the level is 0.846 ns, within the 0.9 ns aimed at.

==================  ==========  ==========  ==========
Estimate on V6      Mean        Median      Worst
==================  ==========  ==========  ==========
slew view           1.039       1.051       1.275
timing view         1.489       1.550       1.981
==================  ==========  ==========  ==========

The worst ratio of the slew view on V6 (1.275) is above S5's 1.22. A net
left at the repair's target of 0.74 ns with that ratio would extract at
0.94 ns, so the next fit should take its margin from V6's figure.

The top was first routed with these views in run S7 (045a4af,
``runs/s7_release.rst``). On its own global routes and sign-off extraction
its 50 worst nets give the ratios below, beside S5's routes under the
platform's values. The timing view is the one that ``make rc-correlation``
reports; the slew view was read by hand with the same script.

==================  ==================  ==================
Top's 50 worst      S5, platform        S7, kit views
==================  ==================  ==================
platform values     1.60 mean, 3.13     not read
timing view         1.36 mean, 1.79     1.325 mean, 1.737
slew view           1.03 mean, 1.21     1.094 mean, 1.365
==================  ==================  ==================

The first ten nets of S7, with their slew-view estimate:

.. code-block:: text

   net                                               estimate extracted  ratio
   net9548                                              1.211     1.058  0.874
   net2140                                              0.709     0.854  1.205
   net2156                                              0.677     0.843  1.245
   dist_data[53]                                        0.711     0.829  1.165
   net8658                                              0.636     0.817  1.284
   net8047                                              0.668     0.816  1.221
   net8746                                              0.727     0.815  1.121
   net8050                                              0.648     0.809  1.247
   net9195                                              0.590     0.794  1.347
   net2153                                              0.645     0.792  1.227

The slew view stays 9% under extraction on the top's own routes, not the 5%
aimed at, and its worst ratio (1.365) is above the 1.21 that the 26% margin
rests on. Every net of S7 but ``net9548`` extracted at or below 0.854 ns.
``net9548`` was estimated right (1.211 ns) and left over the limit by the
repair itself, which the flow now runs in two passes (71d88f5,
``doc/constraints.rst``, section 5.6).

5 Not checked
=============

The fit takes one capacitance per layer. Nets inside a bundle and nets in
open rows differ by a factor of about 1.7, so the slew view overstates the
slew of sparse nets, which costs buffers but no slew. The typical corner,
which the flow does not time, is not fitted separately.
