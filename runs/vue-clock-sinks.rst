Top: far clock sinks, long wires and the update-port setup (trial G)
===================================================================

The partial sign-off of trial F's routed top (flow variant ``pv5`` with the
ECO stage's swaps, ``vue-route-s5``) failed three items besides those already
listed: clock slew at TT, setup on the update ports and hold on three scan
paths. This record reads their causes on that database and gives trial G,
the flow of this record's commit run again from the tree stage on trial F's
placement (variant ``pv6``).

Clock slew at TT
----------------

Sign-off read 158.45 ps at ``u_crossbar.credit_available[3]$_SDFF_PP1_/CLK``
(limit 60 ps), 12 of 5,167 clock pins over. An own STA at TT on the flow's
extraction of the same database (``openroad``, TT Liberty, ``6_final.spef``)
gave 19 pins over, every one a sink far from the buffer that drives it:

================================================  =========  ==================
Clock pin                                         TT slew    Distance to driver
================================================  =========  ==================
``u_link7/u_drain_gate.u_icg/CLK``                172.6 ps   156 um
``u_crossbar.credit_available[3]/CLK``            158.4 ps   142 um
``u_link4/bank_req_valid/CLK``                    158.0 ps   151 um
``u_reg_core.read_data[15,16,20]/CLK``            142 ps     122 um
``u_link0/drn_valid/CLK``                         92.5 ps    104 um
``u_link0/bank_cfg_init[22]/CLK``                 84.7 ps    72 um
``u_crossbar.g_head[0].u_head`` (5 registers)     82 ps      74 to 76 um
``u_link0..2/u_drain_gate.u_icg/CLK``             71 to 81   75 to 82 um
``u_ingress2,3`` skid gates (3 gates)             64 to 67   52 to 64 um
================================================  =========  ==================

The tree builder's sink clusters put them there, not our own steps: the
clock gate step moved no gate on this top (``FLW-0957 Moved 0 of 38 clock
gates``), and the registers did not move after placement. For
``credit_available[3]`` the chain is ``skew_trim_29`` at (95.9, 54.5) um,
then the tree builder's wire repeater ``wire9677`` (BUFx16f), whose net
carries two ``u_link1`` registers at y = 74 to 77 um and this register at
y = 180 um.

Fix (``flow/vue/clock_sinks.tcl``, tree stage, before the skew trim): each
sink more than 40 um from its driver, or with more than 60 ps of clock slew
at SS by the placement's estimate, moves to the nearest leaf net (one that
drives no buffer) within 40 um, behind the same clock gate, whose driver's
output comes at most 5 ps after the sink's arrival and at most 20 ps before
it, or down to 30 ps before the registers' mean for a late sink. A sink with
no such net gets a BUFx12f repeater beside it. Versions rejected at the tree
stage:

* nets inside the tree allowed: a register on ``wire9674``'s net made the
  skew trim delay everything below it, and ``u_link5``'s request registers
  came 80 ps after the mean;
* the repeater halfway to the driver: still 63 um of wire to the sink;
* 40 um alone: ``u_link5/bank_req_valid``, 38 um from the heavily loaded
  repeater ``max_length9676``, still read 72.6 ps at TT by the estimate;
* 30 um alone: 86 sinks moved and 25 repeated, 16 leaves over 20 ps late,
  the ingress port registers' leaves one trim later, and hold repair put a
  90 ps delay cell (HB4xp67) on ``upd3_data[5]``'s path to its port
  register: worst setup -13.3 ps at the tree stage (TNS -141 ps). Its global
  route stage, with the 20 ps setup margin below, still repaired setup to
  +20.2 ps in the flow's view; it was stopped there for the version above.

Update-port setup
-----------------

``upd3_valid`` to ``u_ingress3.u_port.out_data[62]$_DFFE_PP_/D``, -13.5 ps at
SS (30 endpoints). The path runs through the skid's load enable,
``place7121`` (BUFx6f) driving 64 loads spread over 39 um of the spine with
40 fF; its far loads see 164 ps of slew, and the OA211 after it takes
112 ps. The flow's setup repair after the global route read this path at
+3.5 ps and so did not touch it; the routed and extracted database reads
-15.3 ps in the flow's own view. The repair after the global route now keeps
20 ps in hand (``SETUP_SLACK_MARGIN``).

Slew on long nets
-----------------

``_21744_/B`` 348.5 ps and ``_21756_/B`` 332.9 ps at SS: two-pin nets of 145
and 140 um from ``place6942`` and ``place6941`` at y = 300 to 305 um to their
loads at y = 440 to 450 um, routed wholly on M3. The estimate after the
global route, with 40% of the limit in hand, had kept them. The tree stage
now splits every signal net longer than 100 um (``repair_design
-max_wire_length 100``, on the placement's estimate). The same repair after
the global route was tried first and stopped: after 40 minutes it had passed
13,000 of 28,000 nets (830 repaired).

Trial G at the tree stage
-------------------------

Flow's own view (two corners, estimated parasitics, SDC of the flow), and
the clock pins over 60 ps at TT by an own STA on the estimate (TT Liberty,
``set_wire_rc -clock -layer M5``):

==========================  ============  ============
Item                        Trial F       Trial G
==========================  ============  ============
Far sinks moved, repeated   (none)        50, 12
Long nets split             (none)        1,386 nets, 1,387 buffers
Register arrivals at SS     432 to 492    435 to 526
Leaves over 20 ps late      2             4
Worst setup                 +1.9 ps       +2.21 ps
Worst hold                  +5.7 ps       +7.04 ps
TT clock pins over 60 ps    13            0
==========================  ============  ============

The sinks still late at the tree stage are on repeaters
(``u_link4/bank_req_value[1]`` 527.6 ps, ``u_link7/req_credit`` 530.4 ps,
against a mean of 452 ps); both were as late before, at the end of their
long wires.

Trial G routed
--------------

Flow variant ``pv7`` (the flow of commit 86937bd) from the tree stage of
trial F's placement, on 12 threads, then the ECO stage in swaps-only mode
(variant ``pv7eco``).

======================================  ==========================================
Stage                                   Result
======================================  ==========================================
Tree stage                              7 min 13 s
Global route stage                      14 min 46 s, no overflow; 259 buffers for
                                        slew; setup repair on 62 endpoints to
                                        +20.06 ps (the 20 ps margin); 43 hold buffers
Detailed route                          59 min 59 s, 8,056, 758, 311, 9, 3, 3, 0
                                        violations in 7 passes
Finish and report                       about 7 min
ECO stage (swaps only)                  1 bank trunk cell; 26 cells one step
                                        slower for hold (15 endpoints at -17.44 ps
                                        before, at FF, in the stage's view)
======================================  ==========================================

.. image:: vue-clock-sinks.png

Sign-off of ``pv7eco`` (``signoff run signoff/vue.toml -D top=pv7eco --out build/signoff-pv7full -j 5``):

=========================  =============================  ===================================
Item                       Trial F (pv5eco, timing only)  Trial G (pv7eco)
=========================  =============================  ===================================
Setup at SS                -13.5 ps, 30 endpoints         -27.0 ps, 16 endpoints (-156.6 ps in
                           (upd3_valid)                   all), u_drain.low_bank[0] to
                                                          u_drain.out_data[53]
Hold at FF, both modes     -2.3 ps, 3 endpoints           -5.37 ps, 5 endpoints (-13.2 ps in
                                                          all), skid_data[42] to
                                                          u_link1/drn_data[61]/SI
Slew at SS and TT          2 pins, 348.5 ps               none over
Clock slew at TT           12 pins, 158.45 ps             none over
Port skew                  22.6 ps (SS), 32.1 ps (FF)     56.3 ps at SS, 3 of 615 port
                                                          registers over 44.45 ps
                                                          (u_link1/drn_data[17])
=========================  =============================  ===================================

Both clock items and slew are closed. Three new misses:

* ``u_link1``'s drain registers sit behind the link's drain clock gate,
  which now has a repeater of its own: the gate came 20 ps later, and the
  registers 56 ps after the mean (38.7 ps on trial F at the tree stage). That
  is the port skew miss, and, with the capture later, the hold misses into
  their scan inputs. A clock gate that finds no nearer net should stay.
* The drain path from ``low_bank[0]`` read +20 ps after the global route
  and -27.0 ps routed; on trial F the same path read +12.6 ps routed. Most of
  the difference is ``place9216``'s 20-load net (130.5 ps against 84.1 ps),
  and one of the long-net buffers (``wire9798``) on the path.
* The ingress port registers stand 22 to 32 ps after the mean, as on trial F.

The flow's own final report read the same worst setup (-27.02 ps) as
sign-off.

The whole sign-off (``-j 5``, beside the next trial's route, 93 minutes, the
DRC deck 5,580 s of it) ends::

    SIGNOFF FAIL vue (not signed off): 26 passed; failed: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults
    fail cell_area_um2: 4541.5, recorded as 4185.5 (within 83.7)
    fail pending/slew/*: nothing fails under the pending row vue:electrical:slew/*: remove the row

``electrical`` fails only on the pending row, which belongs to the top of
record (flow variant ``eco``) and stays while that top is the configured
one; every slew and capacitance item passes. ``record`` compares the cell
area with the recorded top: 8.5% more, mostly the 1,387 long-net buffers.
DRC passes (258 rules on 242 windows), LVS, equivalence, gate-level
simulation, mutants (93.3% and 95.0%), IR drop 1.29% VDD and 1.15% VSS
(limit 2.5%), power 158.5 mW at TT on the workload run.

Trial H
-------

The flow of the next commit: a clock gate that finds no nearer leaf keeps
its driver (only registers get repeaters), and the setup repair after the
global route keeps 40 ps in hand. Flow variant ``pv9``, on 10 threads beside
trial G's sign-off.

==========================  ============  ============
Item                        Trial G       Trial H
==========================  ============  ============
Far sinks moved, repeated   50, 12        50, 2
Register arrivals at SS     435 to 526    432 to 526
Leaves over 20 ps late      4             3
Worst setup, tree stage     +2.21 ps      +5.65 ps
Worst hold, tree stage      +7.04 ps      +2.24 ps
u_link1/drn_data[17] clock  +56 ps        +37.7 ps
after the mean (estimate)   (routed)      (tree stage)
Setup after the global      +20.06 ps     +41.2 ps
route's repair              (62 ends)     (137 ends)
==========================  ============  ============

The setup repair after the global route took 507 s (365 s on trial G).
Stage times on 10 threads, beside trial G's sign-off: tree stage 6 min 5 s,
global route stage 17 min 10 s (no overflow), detailed route 1 h 6 min
(8,001, 784, 429, 11, 0 violations in 5 passes), finish 5 min 37 s. The ECO
stage swapped 4 bank trunk cells and 26 cells for hold (17 endpoints at
-21.85 ps before, in its view).

Sign-off of its timing alone (``signoff run signoff/vue.toml -D top=pv9eco
--only timing --out build/signoff-pv9 -j 8``, partial)::

    SIGNOFF FAIL vue (not signed off): 5 passed; failed: slack, clocks, electrical; not run: lock, design, ...

=========================  ===================================  =====================================
Item                       Trial G (pv7eco)                     Trial H (pv9eco, timing only)
=========================  ===================================  =====================================
Setup at SS                -27.0 ps, 16 endpoints (-156.6)      -8.52 ps, 2 endpoints (-13.9 in all),
                                                                u_drain.low_bank[0] to out_data[59]
Hold at FF, both modes     -5.37 ps, 5 endpoints (-13.2)        -9.65 ps, 7 endpoints (-34.9 in all),
                                                                u_ingress1.u_port.skid_data[26] to
                                                                u_link1/drn_data[48]/SI
Slew, clock slew at TT     none over                            none over (worst clock pin 46.5 ps)
Port skew                  56.3 ps at SS, 3 registers           43.1 ps at SS (pass); 44.47 ps at TT
                                                                and 45.87 ps at FF on
                                                                u_link1/drn_data[17] (limit 44.45)
=========================  ===================================  =====================================

``electrical`` fails only on the pending row of the top of record, as on
trial G. What remains sits on ``u_link1``'s drain registers, behind the
link's gated drain clock, which come 43 to 46 ps after the registers' mean:
their port skew, and the hold of the scan hops into them from the ingress
skid registers. Trial F had them 38.7 ps after the mean at the tree stage,
where the gate's pin, 75 um from its driver, was left as it is now. The
next step is the gate itself: a driver for u_link1's drain gate earlier by
about 15 ps (an earlier leaf of the ungated tree near it, or the clock gate
step allowed to move it up its branch by part of a stage), judged at the
tree stage with the gated registers' offset from the mean at all corners.
