Release run of 1.1: make signoff from a clean checkout
======================================================

Release 1.1 is commit 4f09336. A fresh clone of it, with an empty build
folder, ran ``make signoff SIGNOFF_FLAGS=--record`` on this 15-core, 48 GB
machine (bank flow on 14 threads, the top's flow and ECO on 14), then
``make handoff``, then ``signoff run signoff/NAME.toml --release`` on each
level. Two earlier runs of the same procedure, at commits 34e3364 and
92ff9e1, failed at the top and are recorded below with the trials that
fixed them.

.. image:: signoff-release-1.1-vue.png
   :alt: Routed top of the 1.1 release run, after the ECO stage

.. image:: signoff-release-1.1-vue_bank.png
   :alt: Routed bank of the 1.1 release run

Release run (commit 4f09336)
----------------------------

=====================================  ===============  ========
Step                                   Clock (UTC)      Minutes
=====================================  ===============  ========
``make signoff`` in all                12:55 to 14:16   80
``make handoff``                       14:32            0.6
``--release``, ``vue_bank`` (-j 4)     14:33 to 14:44   11
``--release``, ``vue`` (-j 10)         14:33 to 14:52   19
=====================================  ===============  ========

The bank's databases and views came out byte for byte as in the first run
(``6_final.odb`` and the three Liberty views have the same SHA-256), and so
did the top's placement. The top's tree-stage log matched the first run's
line for line except for paths; its routed top differed a little (155 hold
misses at FF before the ECO's swaps against 163, worst -26.41 ps against
-27.11 ps).

``make signoff``, as printed:

.. code-block:: text

   SIGNOFF PASS vue_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vue: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SS: PASS flat_skew: 81.95 ps at SS (limit 100 ps)
   FF: PASS flat_skew: 64.52 ps at FF (limit 100 ps)
   PASS slvt_share: 11.7%, 21892 SLVT of 187911 cells over the top and 8 banks, 32% allowed

Every project check in the run passed: flat timing at SS and FF, both scan
shift simulations, the target checks (SRAM power 3.509 mW at the lowest,
scan chains 7 x 449 in the bank and 13 of at most 424 at the top, routing
layers, M6 bands, bank placement and orientation, channels 4.320 to
6.480 um, pins) and the RTL checks with their fault runs. ``make handoff``
wrote 29 files with ``MANIFEST.tsv``; both clock-to-output checks passed
(``vue_bank`` 0.60, ``vue`` 0.67 of the slow figure, limit 0.80).

``signoff run signoff/NAME.toml --release`` on the same checkout and
databases, as printed:

.. code-block:: text

   SIGNOFF PASS vue_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vue: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's ECO stage (``6_eco_summary.rpt``):

.. code-block:: text

   Hold at FF, endpoints            7, worst -9.69 ps at u_ingress1.u_hash.skid_data[15]$_DFF_P_/D none over
   Hold at FF before the threshold-voltage swaps: 155 -26.41 {u_ingress1.u_hash.skid_data[15]$_DFF_P_/D} 334.06; 187 cells swapped
   Register clock pins over 58 ps of slew at SS, moved (register, slew, behind): {{u_link5/bank_req_value\[17\]$_DFFE_PP_} 101.7 vue_sink_repeater_8}
   Cells added: 0 clock repeaters, 15 for hold
   Routed nets whose wires were removed: 17
   Detailed route: 0 violations (each round), 6 min; rounds: 1

Worst paths, from the sign-off reports:

.. code-block:: text

   vue_bank setup/func/SS  +8.08 ps  u_rmw.forward_s3$_DFF_P_/QN to u_rmw.s3_data[11]$_DFF_P_/D
   vue_bank hold/func/FF   +1.10 ps  u_ports.init_value[29]$_DFF_P_/QN to u_sram3.u_macro/wd_in[29]
   vue setup/func/SS       +5.17 ps  u_core_reset.bank_aligned_reset$_DFF_P_/QN to u_control.done_seen[6]$_SDFF_PP0_/D
   vue hold/func/FF        +3.10 ps  u_drain_output.g_entry[3].data[13]$_DFF_P_/QN to u_drain_output.g_entry[0].data[13]$_DFF_P_/SI
   vue slew/func/TT        46.1 ps (limit 60) at u_link4/bank_req_value[21]$_DFFE_PP_/CLK

.. image:: signoff-release-1.1-vue-worst-path.png
   :alt: The top's worst setup path, from the flow's final report

Flat timing of the top with its eight banks (``build/flat``): every bank
port path met at SS and FF (worst setup +243.81 ps at SS on ``u_bank4``'s
inputs, worst hold +27.88 ps at FF on ``u_bank1``'s outputs); design worst
setup +5.17 ps at SS. The design's worst hold at FF reads **-2.09 ps**, on
five update-port input paths into skid registers, which the top's own
sign-off meets (+3.48 ps on the same endpoint):

.. code-block:: text

   u_ingress0.u_port.skid_data[44]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  357.26  355.17   -2.09 (VIOLATED)
   u_ingress0.u_port.skid_data[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  357.50  355.93   -1.57 (VIOLATED)
   u_ingress3.u_port.skid_data[46]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  353.03  351.99   -1.04 (VIOLATED)
   u_ingress0.u_port.skid_data[48]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  353.86  352.91   -0.95 (VIOLATED)
   u_ingress0.u_port.skid_data[38]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  354.02  353.34   -0.68 (VIOLATED)

   271.99  271.99   clock network delay (propagated)     (the input delay's reference register)
    13.56  285.55 v upd0_data[44] (in)
    41.74  355.12 v hold11607/Y (HB4xp67_ASAP7_75t_R)
   344.68  344.68   clock network delay (propagated)     (capture, the skid register's gated clock)

The capture clock is the skid register's gated clock, 344.68 ps at FF in
both the flat session and the top's own. The input delay refers to the
register that the constraint set's ``at_mean_arrival`` finds at the mean
clock arrival of the session, and each session finds its own: the top's
sign-off took ``u_drain_output.write_pointer[3]`` (``effective.sdc``), the
flat session, whose registers include the banks', took one at 271.99 ps,
and a session of the project's own on the sign-off's netlist and FF
extraction (``read_db``, ``read_spef``, the functional SDC, propagated
clocks) took ``u_drain.out_data[21]`` at 274.59 ps and read +0.52 ps on the
same endpoint. So these paths hold by what the choice of reference moves,
a few ps. They are top input ports, not bank port paths, so the flat check
does not judge them; 1.0's flat run read +0.01 ps on its design worst hold.
This stands open.

Hold-repair cells by class
--------------------------

Bank (``make bank-hold-census`` on the release run's bank, the same
database as the first run's) and top (``make top-hold-census`` on the
release run's tree stage and on its routed top after the ECO):

=====================================  ===================  ===================
Class                                  Release 1.0          Release 1.1
                                       (tree / routed)      (tree / routed)
=====================================  ===================  ===================
Bank: scan hop, one clock leaf         0 / 0                0 / 0
Bank: scan hop, across leaves          1,777 / 1,895        27 / 36
Bank: register to register             13 / 12              1 / 1
Bank: bank input port                  801 / 801            243 / 243
Bank: SRAM pin                         208 / 206            82 / 84
Bank: other                            137 / 151            54 / 58
**Bank, all**                          **2,936 / 3,065**    **407 / 422**
Top: scan hop, one clock leaf          0 / 74               0 / 0
Top: scan hop, across leaves           1,904 / 2,338        323 / 356
Top: register to register              140 / 515            131 / 163
Top: other (top input port)            484 / 719            843 / 943
**Top, all**                           **2,528 / 3,646**    **1,297 / 1,462**
=====================================  ===================  ===================

The top's tree stage read 991 chains and 1,297 cells (527 HB4, 252 HB2,
224 HB1, 173 HB3, 121 BUFx2), the same in this run and the first; the routed
top after the ECO 1,066 chains and 1,462 cells. The median worst pin of each
class went from -8.12 ps (scan hops), -9.44 ps (register to register) and
-7.56 ps (input ports) before repair to +13.98, +9.82 and +37.65 ps after
it at the tree stage. The input-port class is the only one that grew: the
top's input ports keep 30 ps of hold margin in the flow (``hold-rebuild``),
since the update ports' skid registers take a gated clock that comes about
70 ps late once routed (73 ps after the input delay's reference register at
FF in this run's flat timing). The top's count misses its target of at most 1,215 (a third of
3,646) by 247 cells and stands in ``signoff/pending``.

Before and after
----------------

=====================================  =====================  =====================
Item                                   Release 1.0            Release 1.1
=====================================  =====================  =====================
Bank hold cells, tree / routed         2,936 / 3,065          407 / 422
Top hold cells, tree / routed          2,528 / 3,646          1,297 / 1,462
Cells, top and eight banks             211,147                187,911
Bank setup / hold                      +8.98 / +0.47 ps       +8.08 / +1.10 ps
Top setup / hold                       +3.28 / +0.008 ps      +5.17 / +3.10 ps
Bank cell area, wire                   3,091.0 um2, 130,253   2,904.8 um2, 134,830
Top cell area, wire                    4,543.0 um2            4,336.4 um2, 450,297
Power at TT, bank / design             17.98 / 158.5 mW       17.94 / 158.4 mW
IR drop, bank (VDD / VSS)              0.39% / 0.40%          0.40% / 0.41%
IR drop, top (VDD / VSS)               1.29% / 1.15%          1.29% / 1.15%
Core skew (flat, SS / FF)              92.31 / 87.26 ps       81.95 / 64.52 ps
``make signoff``                       163 min                80 min
Verdicts, make signoff                 PASS / PASS            PASS / PASS
Verdicts, --release                    PASS 29 / PASS 30      PASS 29 / PASS 30
=====================================  =====================  =====================

The 1.0 column is ``signoff-release`` (commit 1e4b6b8) and ``hold-census``;
the 1.1 column is this run. The top's wire length of 1.0 was not recorded in
its run record.

Earlier attempts
----------------

First attempt (commit 34e3364)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Second attempt (commit 92ff9e1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Trial eco3 (commit 4f09336)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two faults of round 1 were found in the trial's own records:

* ``find_timing_paths`` takes ``-slack_max`` in the library's time unit
  (ps), and the stage gave it the floor in seconds (``1e-12``), so the floor
  stood at zero: the endpoint at +0.02 ps took no cell and read -0.01 ps at
  sign-off. The floor is now 3 ps, given in ps; the sign-off of ``eco2`` had
  9 endpoints under 3 ps at FF.
* The moved register's clock pin joins the repeater's net after extraction,
  so the stage timed the repeater without the pin's wire and load. A probe
  on the release run's routed top read the SI hold of
  ``u_link5/bank_req_value[17]`` at +15.03 ps before the move and +0.37 ps
  after it (before the swaps); in ``eco2`` it stood above the floor after the
  swaps and read -1.52 ps at sign-off, its clock 47.6 ps behind
  ``vue_sink_repeater_8`` at FF. The estimator's own per-net estimate
  (``est::estimate_parasitic_net``) stopped the probe with signal 11 in
  ``computeAverageCutResistance``, so a moved register's data inputs are now
  held to 10 ps (floor and target) instead.

The stage ran again on the release run's routed top (``make top-eco
TOP_ECO_VARIANT=eco3``, 14 threads, 9 minutes):

.. code-block:: text

   Hold at FF, endpoints            5, worst -6.85 ps at u_ingress1.u_hash.skid_data[15]$_DFF_P_/D none over
   Register clock pins over 58 ps of slew at SS, moved (register, slew, behind): {{u_link5/bank_req_value\[17\]$_DFFE_PP_} 102.2 vue_sink_repeater_8}
     {u_ingress1.u_hash.skid_data[15]$_DFF_P_/D} -6.85 HB2xp67_ASAP7_75t_R 13.05 556.71
     {u_link5/bank_req_value[17]$_DFFE_PP_/SI} 2.08 HB1xp67_ASAP7_75t_R 14.23 9597.33
     (12 more, from -6.23 to +2.65 ps before)
   Cells added: 0 clock repeaters, 14 for hold
   Routed nets whose wires were removed: 16
   Detailed route: 0 violations (each round), 7 min; rounds: 1

Sign-off on that database (``signoff run signoff/vue.toml -D top=eco3 --only
slack,clocks``, 2.4 minutes):

.. code-block:: text

   PASS  slack        33 of 33 items passed, 42 s
   PASS  clocks       16 of 16 items passed, 143 s
   figures: period_ns=0.889 setup_slack_ns=0.005503 hold_slack_ns=0.002807

