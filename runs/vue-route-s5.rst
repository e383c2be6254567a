Top route on the trial D tree: global route congestion
======================================================

``make top-final NUM_CORES=12`` took the top of ``vue-cts-ports`` (trial D,
flow of commit 0fc25c5) from the tree stage to the global route. Neither
attempt reached the detailed route.

=========================================  ===============================================
Attempt                                    Result
=========================================  ===============================================
1: reserves M2 0.50, M3 0.40, M4 0.25,     21 min 41 s, 30 congestion iterations, 59
M5 0.15, M6 0.25, M7 0.05                  overflows left (M6 42, M7 10, M3 3, M4 2, M5 2);
                                           repair after the route: 324 buffers on 198
                                           nets (211 slew misses at the 40% margin, 7 min);
                                           its incremental route then ran 35 min on one
                                           thread without an end and was stopped
2: as 1, M6 0.10                           18 min 8 s, 48 overflows left (M6 35); the same
                                           incremental route ran 20 min and was stopped
3: as 2, without the repairs after the     18 min 38 s, 48 overflows; the flow's own
route (SKIP_INCREMENTAL_REPAIR=1,          incremental route after power recovery stopped
variant norep)                             with GRT-0116, since it takes no
                                           ``-allow_congestion``
=========================================  ===============================================

The previous top (``vue-rebuild``), with the same reserves, ended its global
route with no overflow, and its incremental routes were quick. So whatever
overflow the global route leaves stops the top's flow: the repairs' incremental
routes either do not end or fail.

Where
-----

All overflows lie on the spine-facing edges of banks 0 and 1, 0 to 3 um inside
their outlines, between y = 144 and 163 um (the upper part of row 0), on
gcells with a capacity of 0 to 3. The nets in them are long north-south
runs of the spine (``net10331`` from y = 29 to 181 um, repair buffers of the
crossbar heads' outputs) and the bank's drain data pins
(``bank_drn_data[117]``).

The placement of this session differs from the previous one mostly in the
north: the drain buffer's entries moved from a mean y of 523 to 607 um toward
the fenced port register; the crossbar (mean y 167 to 168 um), the update
lanes' port registers and the link registers stayed where they were. The tree
stage added 928 clock nets (1,153 on the previous top) and 256 branch buffers
for the skid registers' data pins.

A global route alone of the same placement with the tree buffers 150 um
apart (the tree stage run again in a separate variant, reserves of attempt
2) left 55 overflows in the same place (M6 37, M7 11, M5 4): the tree's
buffer spacing is not the cause; the placement is.

Next
----

The top's flow needs a global route without overflow before its repairs.
The overflow sits where the bank's pins meet the spine's north-south runs,
so the next steps are a placement blockage (soft) over the spine strip beside
the pin columns of rows 0 and 1, or a lower reserve on M4 at the bank edges
only (set_global_routing_region_adjustment), judged at the global route
(about 20 minutes), before a full route is started.

Trial F to the detailed route
-----------------------------

The placement of trial F (``vue-cts-ports``, the fences of commit d397064)
was taken through the route stage as flow variant pv5, on 14 threads:

==================  ==========================================================
Stage               Result
==================  ==========================================================
Global route        no overflow; 14 min for the whole stage, 7 min 20 s of it
                    in the timing repair after the route (12 setup and 887
                    hold endpoints found); its incremental routes 12 s each;
                    rows 5, 3, 4 and 2 ps after their links, left as they were
Detailed route      7,805, 741, 327, 3, 1, 1, 0 violations in 7 passes,
                    1 h 12 min
==================  ==========================================================

The ECO stage in swaps-only mode (flow variant pv5eco), in its own
two-corner view on the flow's extraction: no trunk cell needed a swap; 18
cells went one threshold-voltage step slower for hold, which left 3 hold
endpoints at FF (worst -2.26 ps, ``u_crossbar.send_value[186]`` SI); 2 pins
over the slew limit remain (worst 348.5 ps at ``_21744_/B``; 6 pins and
427 ps on ``vue-rebuild``); setup at SS reads -15.9 ps on update lane 3's port
register (35 endpoints) in this view, which sits about 20 ps under sign-off's
on port paths (``vue-cts-ports``).

``signoff run signoff/vue.toml -D top=pv5eco --only timing --out
build/signoff-pv5 -j 8`` (a partial run: DRC, LVS, IR, equivalence and the
benches left out):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   7 of 13 items passed
   FAIL  slack        30 of 33 items passed
   PASS  corners      11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  clocks       14 of 16 items passed
   PASS  sdc          21 of 21 items passed
   SIGNOFF FAIL vue (not signed off): 5 passed; failed: slack, clocks; open: electrical; not run: ...

The ``clocks`` failure is new on this top: clock slew at TT of 158.45 ps
against 60 ps on 12 of 5,167 register clock pins (worst
``u_crossbar.credit_available[3]``), in both modes; its cause was not yet
read when this record was written.

====================  ==========================================  ==========================================
Item                  ``vue-eco-swaps`` (top of ``vue-rebuild``)  Trial F, routed, ECO swaps
====================  ==========================================  ==========================================
Setup, func SS        -40.4 ps, 91 endpoints, -1.575 ns           -13.5 ps, 30 endpoints, -0.105 ns
                      (drn_ready)                                 (upd3_valid into lane 3's port register)
Hold, FF              +0.065 ps                                   -2.3 ps, 3 endpoints
                                                                  (u_link3/drn_data[12] to a crossbar SI)
Slew                  6 pins, 427 ps                              2 pins, 348.5 ps at SS
====================  ==========================================  ==========================================

The drain port path now meets; the update port registers' setup is the
worst path, as the tree stage's hold/setup squeeze on them had shown.
