Top through global route, detailed route not finished
=====================================================

The top was rebuilt from synthesis with ``make top-final`` (``NUM_CORES=6``)
on the bank's views from its clock-tree stage (``views_cts``, insertion delay
231 ps at SS), at the RTL of commit add9b78 and the constraints of commit
af4db7e. It reached a clean global route. The detailed route was started on
14 threads, and was stopped in its second pass for the session's time, so
there is no routed database, GDS or sign-off run of the top yet.

.. image:: vue-route.png

At global route the top holds 27,763 cells (6,801 taps aside): 5,167 flops,
38 clock gates, 7,783 buffers, 3,676 inverters and 11,080 other cells, with
11.7% SLVT, at 78.7% of the core with the banks.

Scan and clock tree
-------------------

Thirteen chains were stitched, twelve on ``clk`` of 423 or 424 flops and one
of 84 on ``pclk``. The bank trunk met its targets within 14 ps::

   [INFO FLW-0954] Bank rows before delay stages, early (+) or late (-) in ps: -164 -75 -80 -152.
   [INFO FLW-0955] 6 delay stages at the register tree's root.
   [INFO FLW-0956] Bank row 0: 0 delay stages, pins 2 ps from the target.
   [INFO FLW-0956] Bank row 1: 3 delay stages, pins -6 ps from the target.
   [INFO FLW-0956] Bank row 2: 3 delay stages, pins -11 ps from the target.
   [INFO FLW-0956] Bank row 3: 0 delay stages, pins 14 ps from the target.

Hold repair with the delay cells added 3,165 cells for 2,859 endpoints. The
flow's timing leaves ``scan_en`` and ``scan_mode`` free, so the scan paths
from the south pins to the far banks' ``scan_in`` are timed at the functional
period there (worst -266 ps at ``u_bank6/scan_in[3]``). Sign-off times them
in shift mode only, where ``scan_mode`` opens the AND gate in front of them.

Global route
------------

The first global route, with the platform's 25% reserve on every layer,
ended its 30 congestion passes with 565 overflowing cells, all between
y = 100 and 200 um, around the first row's pin edges and the spine north of
the south strip:

==============  ========  ==========  ========
Direction       x (um)    y (um)      Overflow
==============  ========  ==========  ========
Horizontal      100-110   100-150     456
Vertical        80-100    150-200     522
Vertical        70-80     150-200     132
Other                                 275
==============  ========  ==========  ========

That stretch carries the four ingress lanes north, row 0's drain words north
and its requests and configuration south, the scan chains and the register
bus. With the reserve on M5 and M7 cut to 10% (``flow/vue/fastroute.tcl``)
the second global route had no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             1078238        378712           35.12%             0 /  0 /  0
   M5              892451        257252           28.83%             0 /  0 /  0
   M7             1287987         52621            4.09%             0 /  0 /  0
   Total          5641599        853334           15.13%             0 /  0 /  0

Timing at global route, with the functional constraints and the test inputs
held at 0 as sign-off holds them, misses by 116 ps at SS on the drain output
register, from ``drn_ready`` through its fan-out of 64 data bits and the read
pointer. The same path missed by 26 ps at placement. The drain output's
registers sit behind clock gates, and the input's budget of 445 ps counts
from the registers' mean clock arrival, which the six root stages moved.

Detailed route
--------------

The first pass left 9,312 violations, most of them end-of-line keep-outs on
M2 (2,607) and shorts on M2, M3 and M5 (649, 359 and 387). The second pass
stood at 2,707 at 80% after 27 minutes, when the run was stopped.

Open
----

* No routed database, GDS or sign-off of the top.
* The drain output path (-116 ps) needs either registering ``drn_ready`` once
  more before its fan-out or a clock for the drain output that is not early.
* Each detailed routing pass of the top takes 17 to 30 minutes on 14 threads.
  M2 crowding at the link fences and the spine is the first thing to relieve.
