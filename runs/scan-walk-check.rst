Scan walk source check and the bank final step's slack figures
=============================================================

Two faults in the flow of release 1.1 were found before its release run,
on the databases of the working builds (``hold-rebuild``). Neither changes
a database: one is a check inside the scan walk, the other a figure that
the bank's final step prints.

Source check of the scan walk
-----------------------------

The walk (``flow/lib/scan_leaves.tcl``) restitches each chain after the
clock tree, and it stops with ``FLW-946`` when a load other than a scan
input has changed its driver. It was added after top build C failed
equivalence because the walk had moved a buffer that served scan_out and
logic to the new last flop. The check compared the instance that drives
each load's net. A moved buffer keeps its name, so the check could not see
the fault that it was written for.

We built that fault as a test case (``tests/cases/scan_walk_shared_tail.tcl``).
It takes the placed bank, makes the first buffer on chain 0's way to
``scan_out[0]`` drive one functional load of the last flop as well, and runs
the walk, once with the flow's tail rule and once with build C's rule (the
new last flop takes the first load on the way). With the check as it was:

::

   Chain 0: u_queue.g_entry\[9\].entry\[12\]$_DFF_P_ drives scan_out[0] and _23287_/B through output174.
   [INFO FLW-0943] Scan chains regrouped by clock leaf: 3143 flops, hops across leaves 2058 -> 143, hop length 12168 -> 18531 um, 3 hop buffers removed.
   walk: passed

The check now records, for every functional load reached from a flop's QN
through buffers, that flop as its source, and after the walk it traces each
load back through buffers to the instance behind them. The loads from the
one that the new last flop takes to scan_out are left out, since they move
with it. With build C's rule:

::

   [ERROR FLW-0946] Scan chain 0: _23287_/B was driven from u_queue.g_entry\[9\].entry\[12\]$_DFF_P_ and is now driven from u_queue.g_entry\[8\].entry\[38\]$_DFF_P_.
   walk: stopped: FLW-0946

With the flow's rule the same case passes, and the plain walk passes on the
placed bank (3,143 flops) and the placed top of build D (5,163 flops, 174
hop buffers removed). ``make bank-scan-walk-faults`` runs both cases in
3.5 s, and CI runs it with the bank's other checks. The walk at the tree
stage, where it runs in the flow, is exercised by the release run.

Worst slack in the bank's final step
------------------------------------

The final step printed ``Setup swaps: 1 cells a step faster; worst setup
-969.80 -> -969.80 ps`` on the bank of build D, while sign-off read +6.81
ps. The figure came from ``sta::worst_slack_cmd max`` after the hold swaps.
Read in a separate session on that bank's ``6_1_fill.odb`` with its
extraction:

=====================================  ================
Point                                  Worst setup (SS)
=====================================  ================
Before the hold swaps                  +9.99 ps
After 107 hold swaps, as kept          -969.80 ps
Same, worst path (find_timing_paths)   -1.46 ps
Same, after ``sta::delays_invalid``    -1.46 ps
=====================================  ================

The total negative slack read -1,010,947.50 ps at the same point. OpenSTA
keeps the worst slack incrementally, and after ``replace_cell`` that figure
is stale until timing is updated in full. The swaps themselves choose by
paths and pin slacks, which agree with the full update. The step now reads
its four figures after ``sta::delays_invalid``.

The same reading shows a weakness of the hold swaps that stays in 1.1: a
launching flop swapped a step slower for hold gets a longer setup time at
its own D pin, which the swap does not check (``u_rmw.s3_data[10]``, LVT to
RVT: a library setup time of 36.35 ps, where its LVT neighbour
``s3_data[11]`` has 23.91 ps, and -1.46 ps at SS). The setup swaps that
follow in the same step mended it (one swap, +6.81 ps at sign-off).
