Top rebuilt on the signed-off bank, clock on the west edge
==========================================================

``make top-final NUM_CORES=10`` rebuilt the top from synthesis on the
routed bank's views (commit c7863b9, ``vue_bank-signoff``) with the flow of
commit aeddb0c: the clock port on the west edge between rows 1 and 2, the
bank trunk balanced toward the middle of the revision 2 window at SS and FF,
the skew trim with its clock gate guard, hold repair kept off the input
ports' nets, global placement without its routability mode, and repairs
that keep 20% of the slew and capacitance limits in hand.

.. image:: vue-rebuild.png
   :alt: Rebuilt top with its eight banks

Flow
----

==================  ==========================================================
Stage               Result
==================  ==========================================================
Synthesis           1 min 7 s
Global placement    7 min 40 s (14 min 8 s in ``vue-final``)
Clock tree          7 min 5 s; register arrivals 382 to 550 ps before the
                    trim, 421 to 474 ps after it (582 trim buffers, 10 late
                    leaves moved, no register behind another gate); 1 root
                    stage (6 before); rows 36/16, 16/-10, 19/-5 and 28/12 ps
                    after their links at SS/FF; 2,476 hold buffers
Global route        no overflow (M2 14.5%, M3 35.2%, M5 30.6%, M7 5.4%);
                    1 h 0 min, 51 min of it in the timing repair after the
                    route (395 more hold buffers)
Detailed route      8,820, 776, 410, 16, 0 violations in 5 passes,
                    1 h 12 min on 10 threads (1 h 44 min and 7 passes before)
Whole flow          2 h 43 min from synthesis to GDS
==================  ==========================================================

The bank's views gave a mean register arrival of 193 ps at SS and 126 ps at
FF, against the 220 and 137 ps of the earlier bank's.

Result
------

27,242 cells (taps and fill aside: 5,167 flops, 38 clock gates, 7,256
buffers), 11.8% of them SLVT, 78.7% of the core with the banks.

The flow's own view of the routed top, with its final extraction (``top-eco``
reads it before it repairs anything):

==========================  ===============================  ====================
Item                        This run                         ``vue-final``
==========================  ===============================  ====================
Max slew at SS              6 pins over, worst 427 ps        183 pins, 456 ps
Max capacitance at SS       none over                        none over
Hold at FF                  12 endpoints, worst -11.5 ps     194 endpoints, -41 ps
                            (crossbar send registers)        (link to bank inputs)
Register tree at SS         420 to 494 ps (flat)             603 to 689 ps (flat)
==========================  ===============================  ====================

Flat timing on this top and the signed-off bank (``flat-rebuild``) met setup
and hold on every bank port path at both corners. It found the design's
worst setup on ``drn_ready`` into the drain port register (-89.0 ps at SS)
and core skew over the limit (139.3 ps at SS, 100.4 ps at FF), since row 0's
banks came out about 40 ps later than the other rows on the routed trunk.

After the global route, setup missed on the drain port register (64
endpoints, -67.6 ps) and the update port registers (97 endpoints, -17.8 ps)
on the route's estimate. The trial of ``vue-port-paths-trial`` did not cure
them, and placing the port logic against its pins is the next step.

Sign-off
--------

``signoff run signoff/vue.toml -D top=base -j 8 --record`` judged this
routed top (before its ECO stage) against the pending list of the first
top:

==========================  ===============================  =========================
Check                       This run                         ``vue-final``
==========================  ===============================  =========================
equiv, gatesim              pass                             fail (skew trim fault)
power, ir                   pass; IR 1.29% VDD, 1.15% VSS    no activity
                            against 2.5%
slack, setup SS             -40.4 ps, ``drn_ready`` into     -55 ps, crossbar heads,
                            the drain port register, 91      91 endpoints
                            endpoints, -1.575 ns in all
slack, hold FF              -11.5 ps, 12 crossbar            -41 ps, 194 link to bank
                            endpoints (func and shift)       endpoints
slack, removal in shift     pass                             -134 ps on ``rst_n``
electrical                  6 pins over the slew limit       183 pins
clocks                      pass                             161 ps slew on 7 pins
rtl                         pass                             fail (skew trim fault)
drc                         pass (3,584 s)                   pass
mutants, levels             pass                             levels open (bank open)
crossings, lvs, routing,    pass                             pass
bench, coverage
==========================  ===============================  =========================

The failing items that the pending list named only as rows to remove
(equivalence, RTL, gate-level simulation, power, IR, shift removal, clock
slew)
have left ``signoff/pending``.

The run took about 60 minutes on 8 threads, DRC the longest part, and ended::

   SIGNOFF FAIL vue (not signed off): 20 passed; failed: gatesim, equiv, rtl, power, ir, slack, clocks, levels; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every failed group but slack failed only on its pending row, which is now
removed. The recorded figures (``runs/signoff.csv``) include 158.03 mW of
power for the engine with its eight banks, 21,131 synthesized cells and a
cell area of 4,185.5 um2 for the top itself.
