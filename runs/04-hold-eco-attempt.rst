Run 04: hold ECO on the routed database (stopped)
=================================================

Run 03 missed hold by 5.8 ps at FF and 2.9 ps at SS on four scan inputs of update-buffer flops, each reached from a
scan input port with a zero minimum input delay through only the port buffer. The attempt read build/flow/final.odb,
inserted one BUFx2 ahead of each failing scan-input pin, legalized with every other cell locked (four cells moved,
0.4 um in all), removed the wires of the eight touched nets and rerouted incrementally.

The detailed router did not treat the change as incremental. Track assignment covered every net of the block, and
the first pass went from no marker to three quarters of a million::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 20% with 0 violations.
       Completing 30% with 768432 violations.
       Completing 40% with 768432 violations.

It was stopped after 12 minutes of that pass and 23 GB of memory, so no ECO database, GDS or sign-off result exists.
The probable cause is that a database read afresh carries no global-route guides for the incremental global route
to start from, so the whole block was handed to the router. The next attempt routes only the touched nets (guides
from a global route of those nets alone), or gives the scan input ports a hold margin in the repair before routing,
which removes the need for an ECO here.

A second finding: the flow's own timing report on final.odb (flow/timing.tcl with extracted parasitics) shows hold
misses of about 25 ps on many scan-input and macro pins that the sign-off timing passes, while setup agrees in sign.
The two set up the clocks and port references differently after the tree, and the flow report must be brought in
line with the sign-off session before it can judge a hold ECO. Neither was mended in this run.
