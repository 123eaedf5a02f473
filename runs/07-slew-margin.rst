Run 07: slew margin before routing (not kept)
=============================================

To give run 06's one slew pin a buffer without an ECO, repair in the tree and global-route stages was asked to keep
slew 10% inside the limits (``repair_design -slew_margin 10``), and the block was rebuilt with ``make signoff``
from a fresh clone of commit 064d8b8 (a branch off run 06's flow with that change alone) and an empty build folder.
Repair then found one slew miss in the tree stage and two at global route, and detailed routing ended with no
marker after 102 minutes.

Sign-off moved the miss rather than removing it::

   FAIL  electrical   16 of 22 items passed, 402 s
           fail slew/func/SS: 6 pins over; worst _48745_/B 0.3273 ns (at most 0.32), _59858_/B2 0.3269 ns (at most 0.32)
           fail pending/slew/func/FF: nothing fails under the pending row bpu:electrical:slew/func/FF: remove the row
   PASS  slack        54 of 54 items passed, 405 s

The FF pin of run 06 passes, but six pins now exceed the limit at SS by up to 7.3 ps. The worst is a load of
``u_nba.p1_pc[1]``, whose SDFHx1 output drives six gates over a long routed net, which the global-route estimate
had put inside the margin. The vt stage cannot help there, since it leaves flops alone. Run 07 is worse than run
06, so the change was not merged, and run 06 stays the reference. The rest of the verdict matched run 06: 27
checks pass (setup +12.3 ps, hold +3.7 ps, VDD drop 2.67%, DRC, LVS and routing clean), ending in SIGNOFF FAIL on
electrical alone. The own checks were not read. The next step is a slew repair on the routed database that buffers flop outputs too, which
needs an ECO whose routing stays local (see run 06).
