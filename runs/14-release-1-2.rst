Run 14: release 1.2, spare cells on release 1.1
===============================================

Release 1.2 adds 45 groups of spare gates to release 1.1's routed block, with their tie cells, and routes only the
tie nets. It also adds the bench test of review row S-3. This run developed the spare stages on run 13's build,
rebuilt releases 1.0 and 1.1 from a clean checkout, and signed off release 1.2's configuration,
signoff/bpu_spare.toml.

Spare placement and tie routing
-------------------------------

The spare stages were developed on a copy of run 13's build, whose release 1.1 database is the one the clean
checkout rebuilds. Release 1.1's route stage is kept as it is, so it routes the tie nets with every other wire held,
and it releases a held net, that is routes it again, when the router leaves a marker against it. A release breaks
release 1.2's aim, which is that only the tie nets change, so the placement had to give the router nothing to
release. The trials below each ran eco/spare/insert.tcl and then eco/route.tcl (4 threads).

.. list-table:: Spare placement trials on run 13's build
   :header-rows: 1
   :widths: 40 14 46

   * - Placement
     - Largest spread
     - Route stage
   * - legalizer at the group centres
     - 20.1 um
     - not run, groups in the FTQ channels scattered
   * - legalizer, centres where twice the group's area is free
     - 2.7 um
     - 172 markers after the first pass, 41 after three, all M2 shorts between tie nets and held nets at spare
       pins; held nets released
   * - own site choice, no held M2 wire over a pin's tracks (one clear track per pin)
     - 2.4 um
     - 110, then 12 after three passes; held nets released
   * - ties first, two clear M2 tracks per pin
     - 3.1 um
     - 76, then 7: seven held nets released, a clock net among them
   * - every M2 track over a wired pin clear, search to 14 um
     - 13.9 um
     - 112, then 0; the checker found same-net end-of-line spacing where two pins of one cell were on one tie
   * - as above, inputs alternating between the two ties
     - 13.9 um
     - 113, then 1: one held net released
   * - as above, centres moved to the least wired place within 4 um (6 um in a second trial)
     - 9.9 um
     - 105 (104), then 0; the checker found end-of-line spacing on a short M2 jog where a held M3 wire ran over the
       pin
   * - as above, no held M3 wire within 0.1 um over a narrow wired pin, two clear M3 tracks over a wide one,
       search to 20 um
     - 9.9 um
     - 95, then 0; no release and no checker marker (release 1.2)

Stricter rules failed to place a group at all: a whole cell clear of held M2 wires, clear M2 tracks four or eight
sites beyond a pin, and every M3 track over a wide pin clear. The first two trials also stopped when the route
stage deleted far cells from its scratch copy, because the spares were already ``dont_touch``. The mark is now set
in release 1.2's final stage (eco/spare/final.tcl).

The stage report of the last trial::

   Cells against release 1.0: 630 added, 0 removed, 0 resized, 0 swapped to another flavour in place, 0 moved
   Nets routed: 90
   Routing: 442.9 s in 1 attempts, 602.2 s for the stage, 4 router threads
   Router markers on routed nets: 0 over all attempts, 0 in the last
   Checker markers on routed nets: 0 in 45 windows (63 other markers there, on held nets only)
   Held nets whose wires changed: 0
   Routed nets with pins left open: 0

The route stage names its reference database release 1.0, as it was written for release 1.1. Here the reference is
release 1.1's final database. The 63 other checker markers lie on held nets, in release 1.1's wiring, and sign-off's
``drc`` passes the layout.

@CLEAN@
