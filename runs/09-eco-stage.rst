Run 09: an ECO stage with routing on the routed database
========================================================

Run 06 left one slew pin 0.04 ps over the limit, and its hold was +3.1 ps at FF on internal paths into scan
inputs, short of the +5 ps that the parent's flat timing needs. Both need cells after routing, so flow/eco.tcl
was written as a stage between route and vt and tried on run 06's route.odb (commit db09fd3) in a build folder
outside the repository, with 8 threads.

The stage reads the SPEF that a separate session extracts (extraction drops the router's patches from the
database it reads), repairs slew over 304 ps and hold under +7 ps, legalizes only the new and changed cells with
every other cell locked, destroys the wires of the nets whose pins changed or moved, and routes again.

Repair on run 06
----------------

On run 06's routed database the stage found 20 load pins over 304 ps, 12 of them on the 37-load net of
``place3709`` (worst 323.2 ps), and a worst hold of -9.45 ps in flow mode on ``u_update.dec_target[0][3]``::

   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
   [INFO RSZ-0046] Found 15 endpoints with hold violations.
       final |       0 |      19 |            0 |    +0.0% |   7.013 |   0.000 | u_tage.tagged_table[0]...
   eco: 22 cells new, resized or moved, 41 nets to route

The 22 cells moved 31.4 um in all during legalization, at most 11.3 um.

Routing
-------

Attempt 1 is the draft of the previous ECO (run 06's record), which unrouted 8 nets. The others ran from the edit
above.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Guides given to the router
     - First pass
     - Markers
     - Outcome
   * - 1
     - every net's (519,497)
     - 18 min
     - 931
     - stopped in the second pass
   * - 2
     - every net's, as stored in the database, and the touched nets' new ones (519,590)
     - stopped at 20%
     - none yet
     - stopped to try attempt 3
   * - 3
     - the 41 touched nets' only (401), every other net's cleared
     - 21 min, after 3.4 min of pin access
     - 931, then 865 at 90% of the second pass
     - stopped, not converging
   * - 4
     - as attempt 3, with the flow-mode fanout limit of 32 also applied (417 buffers, 752 nets)
     - stopped at 60%
     - 5,076 at 60%
     - stopped to free memory for run 10's detailed routing

The guides for every net in attempts 1 and 2 did not come from a global route of the whole block. The global route of
run 06's grt stage stored 519,498 guides in the database, and ``global_route -start_incremental`` and
``-end_incremental`` in a new session added only the touched nets' 92. The router routes every net that has
guides, and its first pass walks the whole block whatever the change.

The same count of 931 markers appeared in attempts 1 and 3 (in attempt 3 mostly metal spacing, 320 on M1 and 534
on M2), so they come from reading the routed database in a new session, not from the edit. The total wire length
after attempt 3's first pass (433,989 um) shows that the router kept the wires of the nets without guides, and
sign-off's routing check found no marker in those wires (run 06). Without guides the router cannot move the nets around them, which is why attempt 3 did not
converge. The stage therefore keeps every net's guides and caps the route at six passes. Attempt 4 also showed
that the flow-mode fanout limit must not meet a database routed without it.

Not checked
-----------

No attempt ran to the end, so the ECO's routing time and final marker count on run 06 are not known, and whether
the 931 markers clear with every net's guides was not seen here. Run 10 runs the stage as part of the flow and
records both.
