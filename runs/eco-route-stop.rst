Where the ECO's detailed routing stops
======================================

Every closing ECO so far has stopped its first detailed routing session on
``[ERROR DRT-1231] Pin tail.fetch\[2\].bank_data\[27\]$_DFFE_PP_/SI does not
have access point``, and the Makefile's second session, with the wires of
that pin's net ``net14780`` taken off, converged to 0 violations. This record
reads the databases of run route-taps16-onepass (the build of release 1.0,
commit f19c939) to find the cause. Nothing here changed the flow.

What was read
-------------

- The ECO's routing logs ``6_eco_route_1.log`` and ``6_eco_route_2.log``.
  The first session ran the router's iteration 0 (859 violations, 8 min 57 s)
  and its first optimization iteration (395 violations, 8 min 21 s), and
  stopped at the start of the second optimization iteration on the pin
  above. The second session took the wires off ``net14780`` and ended at
  0 violations after 21 min 28 s.
- The stopping pin's neighbourhood. ``scripts/probes/eco_instances.tcl`` dumped every
  non-filler instance with its master, origin and orientation from the base
  variant's ``6_final.odb`` (before the ECO) and from the ECO's
  ``5_eco_grt.odb`` (after placement and global routing, the database the
  router reads). In the window from x = 40 to 58 um and y = 105 to 112 um
  around the flop, at 48.4 um, 108.3 um, both lists are the same: no cell
  was added, resized or moved there. Over the whole block the ECO changed
  207 instances; the nearest, the scan-mode delay cell
  ``eco_scan_hold_17271`` (HB1xp67), sits 7.5 um away, 27 rows north. The
  pin's net is two pins, the flop's SI and ``hold14781/Y``, a BUFx2 of the
  flow's own hold repair that the ECO kept.
- Pin access on the ECO database. ``scripts/probes/eco_pin_access.tcl`` read
  ``5_eco_grt.odb`` with every kept wire, ran ``pin_access`` on M2 to M7 at
  8 threads and counted the pins without a preferred access point by
  master: 1,380, all of them pins of the fakeram7_128x64 macros. The
  stopping pin had one.

Cause
-----

The pin has an access point when the router starts, no ECO cell or wire
lies next to it, and the stop comes two iterations in, when the router has
ripped up wires around its earlier violations. The access point is lost
inside the router's optimization iterations on a net whose wire it did not
route itself in this session. This is the router's behaviour, not a missing
access at the ECO's cause, so taking wires off nets next to new cells would
not reach this pin. The second session stays: it adds about 22 minutes to
every ECO, the Makefile allows four, and the ECO fails on any routing
violation left.

The delay cells
---------------

The ECO's scan-mode chains use HB1xp67 to HB4xp67 in RVT, the kit's hold
buffers. The kit's don't-use pattern ``*xp*_ASAP7*`` takes every
fractional-drive cell out of the flow's own repairs for its weak drive; a
chain cell drives one pin beside it, which is what it is chosen for. In
run route-taps16-onepass the 187 chain cells were all routed with 0
violations, sign-off's worst slew was 0.312 ns at FF with none over the
limit, and none of them lies next to the stopping pin. flow/config.mk gives
this reason where the cells are named.
