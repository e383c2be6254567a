Release run of 1.1: make signoff from a clean checkout
======================================================

A fresh clone of commit 34e3364, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--record`` on this 15-core, 48 GB machine
(bank on 14 threads, the top's flow and ECO on 14). The bank came out
as the first bank of the 1.1 flow in ``hold-rebuild`` (94 swaps in its final
step, setup +8.08 ps, hold +1.10 ps, wire 134,830 um), not as the bank of
build D, so the top was built around other views than build D's and came
out otherwise.

.. image:: signoff-release-1.1-vue_bank.png
   :alt: Routed bank of the 1.1 release run

First run (commit 34e3364)
--------------------------

=====================================  ===============  ========
Step                                   Clock (UTC)      Minutes
=====================================  ===============  ========
``make signoff`` in all                06:43 to 07:56   72
=====================================  ===============  ========

Bank flow and views took 16 minutes, the top's flow and ECO 46 minutes beside
the bank's sign-off, and the top's sign-off 11 minutes (1.0's run took 163
minutes in all).

.. code-block:: text

   SIGNOFF PASS vue_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL vue (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record
     fail hold/func/FF: -0.006852 ns (at least 0), u_ingress1.u_port.out_data[47]$_DFFE_PP_/QN to u_ingress1.u_hash.skid_data[15]$_DFF_P_/D; 5 of 11099 endpoints miss, by 0.01989 ns in all
     fail slew/func/TT: 96.234 ps (at most 60), u_link5/bank_req_value[17]$_DFFE_PP_/CLK; 1 of 5167 pins over

Every project check in the same run passed: flat timing at SS and FF (core
skew 81.98 ps at SS, 64.45 ps at FF), both scan shift simulations, the
target checks (SLVT 11.7%, 21,902 of 187,896 cells over the top and eight
banks), and the RTL checks with their fault runs.

Cause of the top's misses
-------------------------

The five hold misses are scan and skid registers of update ports 0 and 1.
Their gated clock leaves the tree at ``max_length9678`` and runs 152 um
(126 um of it on M5) to ``clkbuf_leaf_8_clk``, 101.7 ps at FF for that
stage, so these registers are clocked 67 ps after the registers that feed
them (launch 272.6 ps, capture 339.4 ps). Their data paths were one
inverter or one hold cell, already at RVT, so the ECO's swaps ran out:

.. code-block:: text

   Before the swaps: 163 -27.11 {u_ingress1.u_hash.skid_data[15]$_DFF_P_/D} 334.08 (hold at FF)
   179 cells swapped to a slower threshold voltage for hold
   hold: 5 -6.85 {u_ingress1.u_hash.skid_data[15]$_DFF_P_/D} 344.23

The clock slew miss is a register at the far end of the leaf net
``clknet_leaf_34_clk_regs``, 39 um from its driver and so under the far-sink
step's 40 um limit, on 50 um of M3 and 12 um of M2. The global route lays
leaf clock nets on the signal layers. The ECO's own reading on the same
database, one corner a session, gave 96.23 ps at TT as sign-off did, and
95.45 ps at SS; the next register pin reads 45.1 ps at TT.

Fix: cells in the ECO stage
---------------------------

The ECO stage (``flow/vue/eco_cells.tcl``) now mends what the swaps leave.
A register clock pin with more than 58 ps of slew at SS moves behind the
nearest clock repeater on its net. Each hold endpoint under 1 ps at FF gets
one HB delay cell, the smallest that reaches 5 ps by estimate with 10 ps
of setup left. Only the new cells are placed, and only their nets are
routed again, by an incremental global route and a detailed route. What is
left after the extraction gets another round, three at most. Trials on this
top's routed database (variant ``eco2``) showed three faults of such a
route, each fixed in the stage:

* A detailed route in a fresh session read 458 spacing markers on M1 and
  M2 on the unchanged top, on the pins of the 89 clock nets with the tree's
  double-spacing rule. With the rules taken off it read none in 3 minutes.
  The stage takes them off for the route and puts them back after it.
* Round 1 (5 hold cells, 1 clock pin moved behind ``vue_sink_repeater_8``,
  7 nets routed again, 14 markers after the first pass and none after the
  second) left two misses, which sign-off confirmed (``--only slack,clocks``
  on ``eco2``: hold -1.52 ps at ``u_link5/bank_req_value[17]/SI``, whose
  clock had moved, and -0.01 ps at ``u_ingress1.u_port.skid_data[39]/SI``,
  which read +0.02 ps before; clock slew passed). Hence the rounds, and the
  1 ps floor for the endpoints that take a cell.
* In round 2 the detailed route ripped up 18 nearby nets to clear its
  markers and, since routed nets keep no guides, left them without wires.
  Such nets are now touched so that the incremental global route gives them
  guides, and routed again. The extraction between rounds runs in a session
  of its own, since ``extract_parasitics`` rewrites the wires it reads.

Second run (commit 92ff9e1)
---------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran again in the same checkout at
commit 92ff9e1, from 10:37 UTC. Every stage whose inputs were unchanged was
kept by its content hashes (bank synthesis to views, top synthesis to final),
so only the ECO stage, the sign-off runs and the checks were redone. The
bank's sign-off printed ``SIGNOFF PASS vue_bank: 28 passed`` again. The ECO
stage stopped in round 2:

.. code-block:: text

   [INFO FLW-0962] ECO round 1: 0 cells from the design repair or clock repeaters, 5 for hold, 0 resized; wires of 7 nets removed.
   [INFO FLW-0967] ECO round 1: 2 hold endpoints under 1 ps at FF or clock pins over the slew limit left.
   [INFO FLW-0962] ECO round 2: 0 cells from the design repair or clock repeaters, 2 for hold, 0 resized; wires of 2 nets removed.
   [ERROR FLW-0964] ECO round 2: 18 unrouted nets: {_00229_ (7 pins, guides 0)} ... {net7160 (65 pins, guides 0)} ...

Touching the 18 nets (a pin disconnected and connected again inside an
incremental global route) did not give them guides, and the second detailed
route left them as they were. With no routed ECO top, the top's sign-off in
that run judged an empty variant and failed, and the run was stopped at
12:07 UTC. The stage now runs one round of cells by default
(``TOP_ECO_CELL_ROUNDS=1``), which routed to the end on this top in the
trial and leaves one hold miss of -1.52 ps (the clock pin moved behind a
repeater) and one of -0.01 ps, with the clock slew met, by the stage's
extraction and by sign-off's ``--only slack,clocks`` run on ``eco2``.
That stage has not been run inside ``make signoff``.

Not run
-------

``make handoff`` and ``signoff run --release`` were not run for 1.1, since
the top is not signed off. The top's hold-cell census of the release run was
started and stopped with the run.

Before and after
----------------

=====================================  =====================  =====================
Item                                   Release 1.0            1.1 release run
=====================================  =====================  =====================
Bank hold cells, tree stage            2,936                  407
Bank hold cells, routed                3,065                  422
Top hold cells, routed                 3,646                  not counted
Cells, top and eight banks             211,147                187,896
Bank setup / hold                      +8.98 / +0.47 ps       +8.08 / +1.10 ps
Top setup / hold                       +3.28 / +0.008 ps      +5.67 / -6.85 ps
Bank cell area, wire                   3,091.0 um2, 130,253   2,904.8 um2, 134,830
Top cell area, wire                    4,543.0 um2            4,335.5 um2, 450,290
Power, bank / design                   17.98 / 158.5 mW       17.945 / 158.42 mW
Core skew (flat, SS / FF)              92.31 / 87.26 ps       81.98 / 64.45 ps
``make signoff``                       163 min                72 min
Verdicts                               PASS / PASS            PASS / FAIL
=====================================  =====================  =====================

The bank's class counts (tree stage, routed): scan hops across leaves 1,777
to 27 and 1,895 to 36; register to register 13 to 1 and 12 to 1; bank input
ports 801 to 243 both; SRAM pins 208 to 82 and 206 to 84; other 137 to 54
and 151 to 58 (``make bank-hold-census`` on the release run's bank).
