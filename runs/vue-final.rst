Top routed to GDS, first sign-off
=================================

The top was rebuilt from synthesis with ``make top-final`` (``NUM_CORES=10``)
at commit a9565e8, on the RTL of commit add9b78 and on the views of the
routed bank (bank flow of commit add9b78). It reached a clean detailed route
and GDS, and had its first full sign-off. That sign-off found a fault of our
own skew trim, which had put 121 registers behind the wrong clock gate. The
fix is in commit f2813b8. A rebuild from the clock tree with it (flow variant
``trim2``) moved ten late leaves, all within their own gates, and passed the
trim's new check::

   [INFO FLW-0959] Skew trim: 10 late leaves moved to an earlier branch, 441 buffers toward 485 ps. Register arrivals at SS 469 to 516 ps (47 ps spread, before 215), mean 487 ps; 4 leaves over 20 ps late.

Its global route had no overflow. It was stopped there, since the bank's
flow changed after it (``vue_bank-rev2``) and moved the bank's pins, so the
top must be placed again on the new bank in any case.

.. image:: vue-final.png

Placement
---------

The first attempt moved the global route's layer reserves (more on M2 and M3,
less on M7) into ``FASTROUTE_TCL``. That script is read at the floorplan, and
the placer uses its capacities for routability, so the cells were inflated by
half and global placement diverged::

   [INFO GPL-1012] Total routability artificial inflation: 1735.12 (+49.45%)
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

The floorplan now keeps the older reserves for the placer, and the global
route sets its own in ``PRE_GLOBAL_ROUTE_TCL`` (``flow/vue/global_route.tcl``).
A fence for the drain port registers under the drain pins (60 x 7 um) kept
the placer from converging at all and was dropped. The drain pins are held
within 20 um of the spine's middle instead. With the fences the placer
oscillates for about 2,000 iterations before it converges, which takes
25 minutes.

Clock tree
----------

After the tree builder, the clock gate taps and the skew trim
(``gate_balance.tcl``, ``skew_trim.tcl``) evened out the register tree::

   [INFO FLW-0957] Moved 1 of 38 clock gates up the tree. Gated registers late by 0 ps on average, 12 ps at most (before: 1, 25).
   [INFO FLW-0958] Register clock arrivals at SS: 410 to 626 ps, mean 466 ps.
   [INFO FLW-0959] Skew trim: 10 late leaves moved to an earlier branch, 431 buffers toward 485 ps. Register arrivals at SS 467 to 516 ps (48 ps spread, before 215), mean 487 ps; 3 leaves over 20 ps late.
   [INFO FLW-0956] Bank row 0: 0 delay stages, pins 15 ps from the target.
   [INFO FLW-0956] Bank row 1: 4 delay stages, pins -12 ps from the target.
   [INFO FLW-0956] Bank row 2: 3 delay stages, pins 8 ps from the target.
   [INFO FLW-0956] Bank row 3: 0 delay stages, pins 14 ps from the target.

The bank trunk still needs six stages at the register tree's root, so the
tree is about 640 ps deep at SS. Hold repair added 2,893 cells at the tree
stage and 199 after global route.

Global route
------------

No overflow. The route's own reserves moved some of the spine's vertical
runs from M3 to M7:

======  ==============  ==================
Layer   Usage, before   Usage, this run
======  ==============  ==================
M2      n/a             17.6%
M3      35.1%           36.1% (of less)
M5      28.8%           34.2%
M7      4.1%            6.9%
======  ==============  ==================

Timed with the functional constraints, the test inputs held as sign-off holds
them, the global route met hold (+7.2 ps) and missed setup by 31 ps, on the
update port registers, against -116 ps on the drain path in the run before.
The drain path no longer leads. The update path's launch counts from the
reference register's late clock (710 ps) and its capture from an early one
(628 ps), so the 5% derate on two 650 ps trees takes about 65 ps of the
cycle.

Detailed route
--------------

=====  ==========  ===========
Pass   Time        Violations
=====  ==========  ===========
0      30 min      8,581
1      41 min      714
2      13 min      254
3      6 min       6
4      3 min       2
5      3 min       2
6      3 min       0
=====  ==========  ===========

The route took 1 h 44 min on 10 threads, against 17 to 30 minutes a pass and
9,312 violations after the first pass in the run before. Each pass ends on a
few slow workers.

Sign-off
--------

``signoff run signoff/vue.toml`` on this database (1 h 6 min with ``-j 10``,
figures recorded in ``runs/signoff.csv``) ended::

   SIGNOFF FAIL vue (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure, power, ir, slack, clocks, electrical; open: levels

============  =======  ===========================================================
Check         Result   Figure or cause
============  =======  ===========================================================
routing       pass     no router marker, no open or short
drc           pass     242 of 1,206 windows; 143,128 markers in 17 rules that stock blocks also break
lvs           pass     metal and vias traced to the pins of cells and banks
crossings     pass     8 of 8, the listed bridge, reset-state and reset crossings
equiv, rtl    fail     121 of 5,167 registers' next states differ (see below)
gatesim       fail     every test of the final netlist, for the same cause
power, ir     error    the workload fails on the final netlist, so there is no activity
structure     fail     ``apb_paddr[1:0]`` unread (the interface ignores them); now listed
electrical    fail     slew over 320 ps at 183 pins at SS (worst 456 ps), long data nets between placement buffers
slack         fail     setup -55 ps (crossbar heads, 91 endpoints); hold -41 ps at FF on link to bank inputs (194 endpoints); removal in shift mode -134 ps on ``rst_n``
clocks        fail     clock slew 161 ps at TT against 60 ps on 7 pins, on the moved leaves
levels        open     the bank's own sign-off is OPEN
============  =======  ===========================================================

Bench, coverage, mutants, design, size, placement, grid, macros, corners,
parasitics, sdc, constrained, exceptions and goals pass. With the unread
inputs listed, ``--only structure`` passes.

The equivalence check and the gate-level simulation found the same fault.
The skew trim moves a late leaf onto the input net of the nearest early leaf.
Two of the donors sat behind clock gates of the drain buffer, so every
register of ``u_link6``, part of the drain port and one drain address bit
were then clocked through those gates. Reading each register's clock gate on
the placed and on the routed database gives exactly the 121 registers. The
trim now takes only donors behind the same gate as the leaf, and stops with
FLW-0960 when any register's gate has changed.

Scan shift
----------

``make check-scan-top`` passes on this netlist with the routed banks (13
chains of the top and 56 of the banks). In shift mode every clock gate is
open, so the fault above does not show there.

Open
----

* Rebuild from the clock tree with the fixed trim, route, and sign off again.
* Slew on long nets between placement buffers, which the routed wires made
  slower than the placement estimate: a repair on the routed database.
* ``scan_en`` reaches some of its 5,167 flops through a chain of 42 buffers.
  It meets its limits, but a tree of its own would be shorter.
* Hold on the link to bank inputs at FF, setup on the crossbar heads and the
  update ports, and the shift-mode removal on ``rst_n``.
* Top IR drop is not measured until the final netlist passes the workload.
