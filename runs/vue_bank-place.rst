Bank placement at queue depth 40
================================

The bank partition was taken through synthesis, floorplan and placement again
after the package set ``QUEUE_DEPTH`` to 40 and ``BANK_SCAN_CHAINS`` to 7. The
run was ``make ci-bank bank-views bank-synth-report bank-place-report`` with
``NUM_CORES=4`` and took 21 minutes. It also wrote the first abstract views of
the bank for the top level and ran the early sign-off on the placed database.

The outline is no longer typed into the configuration. The floorplan step
works it out from the synthesized netlist (``flow/vue_bank/outline.tcl``), so
the larger queue moved the die from 73.44 x 146.88 um to 74.736 x 149.04 um by
itself. The floorplan log gives the derivation::

   [INFO FLW-0930] Cells 2474 um2, scan swap of 3143 flops 229 um2, taps 57 um2, SRAMs 2809 um2.
   [INFO FLW-0931] Die 74.736 by 149.040 um, core 10723 um2 at 51.9% utilization.
   [INFO FLW-0902] Replaced 3143 flops by scan flops.
   [INFO TAP-0005] Inserted 385 tapcells.

The tap estimate is a little low (2,127 taps of 0.029 um2 were placed, 62 um2),
and the floorplan came out at 52.0%.

Results
-------

Timing is at placement with ideal clocks and estimated wires, setup at the
slow corner and hold at the fast one. The worst hold path ends on an SRAM input,
and the SRAM has only a typical view, so the hold figures are estimates.

============================== ================== ==================
Figure                         Depth 32           Depth 40
============================== ================== ==================
Synthesized cells              18,408             19,466
Flops                          2,797              3,143
Clock gates                    48                 56
Other logic cells              11,631             12,099
Inverters                      2,311              2,468
Buffers after synthesis        1,616              1,695
Placed cells (taps, SRAMs out) 17,789             18,735
Taps                           1,939              2,127
Die                            73.44 x 146.88 um  74.736 x 149.04 um
Core                           10,378 um2         10,723 um2
Utilization at floorplan       51.8%              52.0%
Utilization after placement    51.5%              51.7%
SLVT share of placed cells     11.3%              12.1%
Setup WNS                      +34.8 ps           -13.6 ps
Setup TNS                      0                  -35.3 ps
Worst hold (estimate)          +6.2 ps            +4.7 ps
============================== ================== ==================

With 3,143 flops on seven chains, a chain holds 449 flops against the 450 that
we plan, so eight more flops would need an eighth chain.

Setup at placement
------------------

Three endpoints miss setup by up to 13.6 ps. All start at the queue's output
register ``u_queue.lookup_value[0]`` and end on value bits of cache entry 7::

   u_queue.lookup_value[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_cache.g_entry[7].value[15]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  -13.55
        5   16.1  209.1  137.7  137.7 ^ u_queue.lookup_value[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)

The scan flop drives 16 fF with a 209 ps edge. The flow repairs setup only after
the clock tree is built (``flow/vue_bank/cts.tcl``), so this is the slack before
any setup repair. A ``repair_timing -setup`` pass on a scratch copy of the
placed database, outside the flow, resized one cell and left +28.9 ps, so we
expect the clock tree step to clear it. That step has not been run at depth 40.

Open supply pins
----------------

A count of supply pins in the depth 32 database, made while the placed-database
check (``make bank-check-placed``) was written, found 1,992 on no net. They
belonged to the 996 buffers that repair adds during placement, which ORFS joins
to the supplies only in its final report. ``flow/vue_bank/place.tcl`` now runs ``global_connect`` after detailed
placement, and the depth 40 database has none.

Checks
------

``check_bank_floorplan`` passes every item on the new database and fails its
faulty copy on each planted fault, the new off-grid outline included. The
placed-database check passes::

   PASS sdc objects: func.sdc read with no warning
   PASS constrained: check_setup finds no unconstrained endpoint, unclocked register or loop
   PASS macros: 4 macros inside the core, on grid, over no cell or other macro
   PASS cell placement: check_placement finds no violation
   PASS supply pins: every supply pin on VDD or VSS
   PASS grid VDD: all shapes on VDD are connected
   PASS grid VSS: all shapes on VSS are connected

Its faulty copy (``tests/cases/bank_placed_faults.tcl`` with
``tests/cases/bank_unmatched.sdc``) fails all but ``grid VSS``, which shares its
code with ``grid VDD``. The early sign-off ends in SIGNOFF PARTIAL with every
judged item passing::

   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed

Abstract views
--------------

``make bank-views`` writes ``vue_bank.lef``, ``vue_bank_slow.lib`` and
``vue_bank_fast.lib`` under ``build/vue_bank/views``. The LEF that
``generate_abstract`` writes covers M1 to M6 from edge to edge, M6 included,
because the M6 straps occupy that layer. Our copy cuts the M6 cover at the three
reserved bands (16.560 to 33.136, 66.224 to 82.800 and 115.888 to 132.464 um),
and leaves M7 and above open. Each corner's Liberty is written in a session of
its own, from the functional SDC without the clock port's driver. The slow
view gives 116 ps from ``clk`` to ``drn_valid`` at the smallest load and the
fast view 58 ps.

Not checked
-----------

The clock tree, routing and the full sign-off were not run at depth 40, and the
views come from the placed bank with an ideal clock, so they carry no clock
latency. Both LEFs leave a 1.057 um strip along the north and south edges open
on every layer, since no shape of the placed bank lies there. The constraint
check reads only the functional SDC. In shift mode OpenSTA passes no edge
through a clock gate whose SE is held at 1, so the 2,408 registers behind the
gates read as unclocked there, and that mode is judged by the early sign-off
alone.
