==================================================
W3: the register bridge's long nets and scan links
==================================================

1 Diagnosis
===========

The worst pin of S5, 1.298 ns, is on ``u_register_bridge/access_address[1]``,
a ``sg13g2_sdfrbpq_1`` at (3,253, 1,217) um whose Q drives two buffers of the
bridge and the scan input of ``u_flash_router/row_2[18]``, all about 550 um
to the west. The net was made by the scan stitch after global placement and
was on the database through every repair. Its buffers had free sites, since
the notch strip was 25% used at that end. The global route's repair saw it
at 88 fF and 0.601 ns, under the 0.7 ns that its margin allowed, where
extraction gave 194 fF, so no repair touched it (W1). The bridge's core-side
registers stand strung along the notch strip between the register port and
their loads: 41 of them lay more than 150 um from the middle of their
loads, the farthest 1,059 um.

2 Fix
=====

The estimate of W1 now sees such a net at 1.24 ns, so the global route's
repair buffers it. No stage is allowed to leave a scan link that a
flip-flop drives longer than 450 um a unit of drive, the length of wire
between neighbours at which a ``sg13g2_sdfrbpq_1`` reaches 0.9 ns at the
slow corner. The floorplan check holds every chain of the final databases
to that limit in ``make signoff`` and must fail on a limit of 1 um. On S5's
databases it fails the top at 690 um (into ``u_flash_router/row_2[18]``)
and passes the partition at 443 um.

Moving the 41 registers to the middle of their loads after global
placement was tried. The global route then left 54 gcells over capacity in
the middle channel and at the west end of the notch strip, against 4
without the move, and the router took the non-default rule off 37 clock
nets, so the move was set aside. The registers stay where the placer puts
them, and the repairs buffer their nets.
