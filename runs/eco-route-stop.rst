Where the ECO's detailed routing stops
======================================

Every closing ECO so far has stopped its first detailed routing session on
``[ERROR DRT-1231] Pin tail.fetch\[2\].bank_data\[27\]$_DFFE_PP_/SI does not
have access point``, and the Makefile's second session, with the wires of
that pin's net ``net14780`` taken off, converged to 0 violations. This record
reads the databases of run route-taps16-onepass (the build of release 1.0,
commit f19c939), and those of a later ``make eco`` with the flow of release
1.1, whose first session stopped on the same pin after the same 859 and 395
violations. Nothing here changed the flow, and the cause of the stop is not
shown.

What was read
-------------

- The ECO's routing logs ``6_eco_route_1.log`` and ``6_eco_route_2.log``.
  The first session ran the router's iteration 0 (859 violations, 8 min 57 s)
  and its first optimization iteration (395 violations, 8 min 21 s), and
  stopped at the start of the second optimization iteration on the pin
  above. The second session took the wires off ``net14780`` and ended at
  0 violations after 21 min 28 s.
- The instances around the stopping pin. ``scripts/probes/eco_instances.tcl``
  dumped every non-filler instance with its master, origin and orientation
  from the base variant's ``6_final.odb`` (before the ECO) and from the ECO's
  ``5_eco_grt.odb`` (after placement and global routing, the database the
  router reads). In the window from x = 40 to 58 um and y = 105 to 112 um
  around the flop, at 48.4 um, 108.3 um, both lists are the same: no cell
  was added, resized or moved there. Over the whole block the ECO changed
  207 instances; the nearest, the scan-mode delay cell
  ``eco_scan_hold_17271`` (HB1xp67), sits 7.5 um away, 27 rows north. The
  pin's net is two pins, the flop's SI and ``hold14781/Y``, a BUFx2 of the
  flow's own hold repair that the ECO kept.
- Pin access on the ECO database, as a probe computes it.
  ``scripts/probes/eco_pin_access.tcl`` read ``5_eco_grt.odb`` with every
  kept wire, ran ``pin_access`` with its default options after
  ``set_routing_layers -signal M2-M7`` at 8 threads, and counted the pins
  without a preferred access point by master: 1,380, all of them pins of
  the fakeram7_128x64 macros. The stopping pin had one.
- The wiring that the ECO took off, in the later ``make eco``.
  ``scripts/probes/eco_removed_wires.py`` compared the base variant's
  ``6_final.odb`` with the ECO's ``5_eco_grt.odb`` net by net. 240 nets of
  the base database lost their wires there, and the rest of the 434 are
  nets that the ECO made. One of the 240 ran next to the stopping pin::

      _005625_ (unwired): former wiring 0.30 um from the pin on M2
        pins before the ECO: _095770_/A, tail.fetch\[2\].bank_data\[160\]$_DFFE_PP_/SI, tail.fetch\[2\].bank_data\[27\]$_DFFE_PP_/QN
        pins after the ECO:  _095770_/A, eco_scan_hold_17271/A, tail.fetch\[2\].bank_data\[27\]$_DFFE_PP_/QN

  It is the QN net of the stopping flop itself. The ECO put the scan-mode
  delay cell ``eco_scan_hold_17271`` in front of the next flop's SI, so the
  net is routed again from the flop's QN to that cell 7.5 um away. The next
  nearest, ``_005155_``, ran 5.9 um away on M4.

What was not read
-----------------

- The new wiring. The probe above locates the wires that the ECO took off,
  not those that the router lays again. Where ``_005625_`` runs after the
  first session, and whether it takes the tracks that reach the SI pin, was
  not read. The databases of run route-taps16-onepass were compared by
  instance only.
- Pin access as the router computes it. The probe's session is not the
  router's: it did not run with the settings that ``flow/eco_route.tcl``
  gives ``detailed_route`` after the flow's own session setup, and it saw
  the pin before any routing iteration. That the pin has an access point
  when the router starts is shown only for the probe's settings.
- The router's state between its iterations. Nothing shows when or why the
  access point is lost.

Cause
-----

The cause is not shown. The earlier reading of this record, that no ECO
cell or wire lies next to the pin and that the cause is the router's, rested
on instances alone and does not hold: the stopping flop's own QN net lost
its wiring 0.30 um from the SI pin and is routed again to a new delay cell.
The one action known to end the stop is taking the kept wire of the SI
pin's net off, which points at the kept wiring beside that rerouted net as
much as at the router. Taking the wires off the other nets of a flop whose
net the ECO rewires would test that, and was not tried. Until the cause is
shown the second session stays, and it remains a listed cost of every ECO:
about 22 minutes, with up to four sessions allowed and the ECO failing on
any routing violation left.

The delay cells
---------------

The ECO's scan-mode chains use HB1xp67 to HB4xp67 in RVT, the kit's hold
buffers. The kit's don't-use pattern ``*xp*_ASAP7*`` takes every
fractional-drive cell out of the flow's own repairs for its weak drive; a
chain cell drives one pin beside it, which is what it is chosen for. In
run route-taps16-onepass the 187 chain cells were all routed with 0
violations, sign-off's worst slew was 0.312 ns at FF with none over the
limit, and none of them lies next to the stopping pin, though
``eco_scan_hold_17271`` loads the stopping flop's QN net (see above).
flow/config.mk gives this reason where the cells are named.
