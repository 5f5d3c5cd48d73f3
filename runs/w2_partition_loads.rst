=================================================
W2: partition outputs closed to the top's loads
=================================================

1 Diagnosis
===========

The partition was closed with 30 fF on every output, and its timing views
are read at the top with the loads that the top's nets put on them. In S5's
top extraction most outputs drove far more. The table below gives, by
group, the worst copy and its net's extracted wire capacitance at the slow
corner, without the pins of its loads.

===================================================  ==========  ==========  ==========
Outputs                                              Worst copy  Worst net   Median
===================================================  ==========  ==========  ==========
``result_data``, ``result_kind``, ``result_valid``   u_volume1   137.3 fF    35.0 fF
``scan_out``                                         u_volume2   134.4 fF    40.5 fF
``dist_flash_ready``, ``dist_point_ready``           u_volume1   215.7 fF    114 to 126 fF
``dist_register_ready``                              u_volume3   79.7 fF     48.8 fF
===================================================  ==========  ==========  ==========

``u_volume1``'s result outputs leave its pin cluster at the west end of its
north edge and run west along the notch strip to the result merge, and its
``result_data[15]`` came out at 1.051 ns of slew, on the partition's own
output driver.

2 Fix
=====

Each output is closed to its worst copy's load, rounded up to the next
10 fF with its pins (``doc/constraints.rst``, section 3.3): 150 fF on the
result and scan outputs, 230 fF on the flash and point readies and 100 fF on
the register ready. ``volume_matcher.common.sdc`` sets the loads and
``signoff/volume_matcher.toml`` holds the SDC to them. A buffer at every
output pin of the top was tried first: 164 ``sg13g2_buf_4`` beside the pin
clusters left the global route with four overflowing gcells at
``u_volume0``'s cluster beside the junction, and the router took the
non-default rule off 14 clock nets there, so it was set aside.
