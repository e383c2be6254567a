Release run of 1.2: make signoff from a clean checkout
======================================================

Release 1.2 is commit 004bf4d, whose flow, constraints and RTL are those of
the candidate 2264502 (the commits after it change documents only). A fresh
clone of it, with an empty build folder, ran ``make signoff
SIGNOFF_FLAGS=--record`` on this 15-core, 48 GB machine (bank flow on 14
threads, the top's flow and ECO on 14), then ``make handoff``, then
``signoff run signoff/NAME.toml --release`` on each level. A second build
of the top from the release run's placed database followed, to compare
the two builds stage by stage.

.. image:: signoff-release-1.2-vue.png
   :alt: Routed top of the 1.2 release run, after the ECO stage

.. image:: signoff-release-1.2-vue_bank.png
   :alt: Routed bank of the 1.2 release run

Release run (commit 004bf4d)
----------------------------

=====================================  ===============  ========
Step                                   Clock (UTC)      Minutes
=====================================  ===============  ========
``make signoff`` in all                21:15 to 23:26   130
``make handoff``                       23:26 to 23:27   1
``--release``, ``vue_bank`` (-j 4)     23:27 to 23:46   19
``--release``, ``vue`` (-j 10)         23:27 to 23:59   32
=====================================  ===============  ========

Inside ``make signoff``, the bank's flow from synthesis to views took 27
minutes, the top's flow 58 (detailed route 29.4 of them), the ECO stage 13,
and the top's sign-off and the project checks the rest. The same steps took
80 minutes in release 1.1's run; the top's detailed route alone took about
20 minutes then. This run was on another machine of the same kind, and its
stages were not timed on the earlier one, so the cause of the slower route
was not found. The run stays well inside the five hours allowed.

``make signoff``, as printed:

.. code-block:: text

   SIGNOFF PASS vue_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vue: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SS: PASS flat_design: whole design, setup +7.33 ps at SS, u_control.done_seen[6]$_SDFF_PP0_/D <- u_core_reset.bank_aligned_reset$_DFF_P_/QN (top)
   SS: PASS flat_ports: bank port paths of 8 instances, worst setup +238.71 ps, worst hold +82.04 ps at SS
   SS: PASS flat_skew: core skew 90.21 ps at SS (limit 100 ps)
   FF: PASS flat_design: whole design, hold +1.10 ps at FF, u_bank2/u_sram3.u_macro/wd_in[29] <- u_bank2/u_ports.init_value[29]$_DFF_P_/QN (u_bank2)
   FF: PASS flat_ports: bank port paths of 8 instances, worst setup +547.77 ps, worst hold +18.96 ps at FF
   FF: PASS flat_skew: core skew 67.87 ps at FF (limit 100 ps)
   PASS slvt_share: 11.7%, 21880 SLVT of 187644 cells over the top and 8 banks, 32% allowed

Every project check in the run passed: flat timing at SS and FF, both scan
shift simulations (bank 7 chains of 449, top 13 of at most 424), the target
checks (SRAM power 3.509 mW at the lowest, routing layers, M6 bands with
77.2% of the tracks free, bank placement and orientation, channels 4.320 to
6.480 um, spine 30.024 um, pins) and the RTL checks with their fault runs.
``make handoff`` wrote 29 files with ``MANIFEST.tsv``; both clock-to-output
checks passed (``vue_bank`` 0.60, ``vue`` 0.66 of the slow figure, limit
0.80).

``signoff run signoff/NAME.toml --release`` on the same checkout and
databases, as printed:

.. code-block:: text

   SIGNOFF PASS vue_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vue: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The bank came out byte for byte as release 1.1's routed bank (``6_final.odb``
md5 b1b9c21f), built here from synthesis on another machine. Every figure
of the run equals the candidate's rebuild in the working tree
(``vue-rebuild-1.2``): slack, cell area, wire length (450,815 um), power,
skew, hold cells and the capture-clock table below. The databases of that
rebuild are not on this machine, so they were not compared by content.

Worst paths, from the sign-off reports:

.. code-block:: text

   vue_bank setup/func/SS  +8.08 ps  u_rmw.forward_s3$_DFF_P_/QN to u_rmw.s3_data[11]$_DFF_P_/D
   vue_bank hold/func/FF   +1.10 ps  u_ports.init_value[29]$_DFF_P_/QN to u_sram3.u_macro/wd_in[29]
   vue setup/func/SS       +7.33 ps  u_core_reset.bank_aligned_reset$_DFF_P_/QN to u_control.done_seen[6]$_SDFF_PP0_/D
   vue hold/func/FF        +2.81 ps  u_crossbar.g_head[3].u_head.entry_target[11]$_DFFE_PP_/QN to u_crossbar.g_head[3].u_head.entry_data[64]$_DFFE_PP_/SI
   vue port_skew/func/FF   32.7 ps (limit 44.45) at u_link1/drn_data[17]$_DFF_P_/CLK
   vue slew/func/TT        46.2 ps (limit 60) at u_link4/bank_req_value[21]$_DFFE_PP_/CLK

.. image:: signoff-release-1.2-vue-worst-path.png
   :alt: The top's worst setup path, from the flow's final report after the ECO

The top's ECO stage (``6_eco_summary.rpt``):

.. code-block:: text

   Hold at FF, endpoints            43, worst -8.72 ps at u_ingress2.u_port.out_data[41]$_DFFE_PP_/D none over
   Register spread at SS and FF: 98.3 64.9 ps before the clock swaps, 90.3 58.6 after; 41 clock cells swapped faster
   Setup at SS before the swaps: 4 -27.23 {u_drain.out_data[25]$_DFF_P_/D} 1289.52; 5 cells swapped faster
   Hold at FF before the threshold-voltage swaps: 59 -11.15 {u_drain_output.drn_data[22]$_DFFE_PP_/SI} 310.77; 294 cells swapped
   Cells added: 0 clock repeaters, 87 for hold
   Detailed route: 0 violations (each round), 10 min; rounds: 1

Of the 87 ECO hold cells, 56 serve port registers (``out_data``), 55 of
them on lanes 2 and 3, the latest groups in the table below. Eleven serve
skid and valid registers, 13 the APB slave's inputs, 2 the drain output's
``drn_ready`` registers and 5 scan inputs. The stage keeps 10 ps of hold
margin on the input ports, as the flow does (``vue-rebuild-1.2``).

The update ports' capture clock
-------------------------------

``make top-port-clock TOP_BRANCH_STAGE=6_final TOP_BRANCH_VARIANT=eco`` on
the release run's routed top, one corner a session. The flat run's mean at
FF is 301.08 ps (reference ``u_bank4/u_queue.g_entry[23].entry[17]``), 6.17
ps after the top's own (294.91 ps, reference
``u_crossbar.g_bank[3].u_arbiter.last[1]``). Latest register of each
group, ps, as the midpoint of early and late:

==================================  ===========  ===========  ====================  ====================
Group                               After top    After top    After the flat mean   Release 1.1, after
                                    mean, SS     mean, FF     at FF                 the flat mean at FF
==================================  ===========  ===========  ====================  ====================
lane 0 ``skid_data``                -3.61        -5.87        -12.04                +27.03
lane 1 ``skid_data``                -5.72        -7.74        -13.91
lane 2 ``skid_data``                +10.49       +5.62        -0.55
lane 3 ``skid_data``                -4.11        -6.11        -12.28
lane 0 ``out_data``                 +7.20        +1.58        -4.59                 +36.84
lane 1 ``out_data``                 +6.50        -0.03        -6.20
lane 2 ``out_data``                 +21.14       +15.15       +8.98
lane 3 ``out_data``                 +20.37       +14.34       +8.17
valid and ready flags, all lanes    +1.38        +3.53        -2.64
``u_drain_output``                  -7.40        -2.30        -8.47
==================================  ===========  ===========  ====================  ====================

The same script, with the lines on input hold that it prints from the
landing commit of this record on, reads the worst hold of each group of
input ports in the top's own view:

.. code-block:: text

   [INFO FLW-0990] extracted at fast: mean clock arrival 294.91 ps, reference u_crossbar.g_bank[3].u_arbiter.last[1]$_SDFFE_PP1P_/CLK
   input hold upd*_data*     12.05 ps at u_ingress2.u_port.out_data[10]$_DFFE_PP_/D
   input hold upd*_valid     12.57 ps at u_ingress3.u_port.out_valid$_SDFFE_PP0P_/D
   input hold drn_ready      14.12 ps at u_drain_output.next_valid$_SDFF_PP0_/D
   input hold apb_*          13.04 ps at u_apb_slave.write_data[17]$_DFFE_PP_/D

Release 1.1's column is its lane 0 (``vue-port-clock``); that record
measured the lane whose skid gate led the flat run's hold misses. In 1.1
the skid registers' gated clock came through ``net9664``, 126.4 um of M5
up the spine to ``clkbuf_leaf_8_clk``. In 1.2 lane 0's skid branch runs
``max_length9678``, ``gate_wire_0`` and ``gate_wire_1`` to
``clkbuf_leaf_8_clk`` on 40.5, 42.7 and 43.1 um of M5, and the skid gates
stand 54 to 79 ps before the top's mean at FF. Lane 2's gate took a
repeater with no delay buffer to bypass, so its skid registers stand at the
flat mean rather than before it.

Hold cells by class
-------------------

``make top-hold-census`` on the release run's tree stage and on its routed
top after the ECO (cells that repair_timing named ``hold<N>``; the ECO's own
cells are counted apart):

=====================================  ===================  ===================
Class                                  Release 1.1          Release 1.2
                                       (tree / routed)      (tree / routed)
=====================================  ===================  ===================
Top: scan hop, across leaves           323 / 356            327 / 345
Top: register to register              131 / 163            81 / 172
Top: other (top input ports)           843 / 943            420 / 531
**Top, flow**                          **1,297 / 1,462**    **828 / 1,048**
Top: ECO stage                         15                   87
**Top, all**                           **1,477**            **1,135**
=====================================  ===================  ===================

The input-port class falls by 412 cells, since the flow now keeps 10 ps of
hold margin on the input ports instead of 30 ps, and the capture registers
stand at the mean or before it. The top's count in all, 1,135, meets
release 1.1's target of at most 1,215. The bank's cells are unchanged
(407 / 422), since the bank is byte-identical to release 1.1's.

Two builds of the top
---------------------

A second clone of the same commit took the release run's bank and the top's
results through placement (``1_*`` to ``3_*`` with their input hashes), and
``make top-final top-eco NUM_CORES=14`` rebuilt the top from the tree stage
in its own folder, from 00:00 UTC. The stage hashes kept every bank stage
and the top's synthesis, floorplan and placement.

The second build ran from 23:59 to 00:56 UTC (57 minutes), beside the
release run's hold census on one thread. Each saved database of the two
builds, by MD5:

================================  ==============  ==============
Database                          Release run     Second build
================================  ==============  ==============
``4_1_cts``, ``4_cts``            6710ff265efc    6710ff265efc
``5_1_grt``                       403c23c8453a    403c23c8453a
``5_2_route``                     30ecead02a8c    30ecead02a8c
``5_route``, ``6_1_fill``         e5f5d93f0368    e5f5d93f0368
``6_final`` (flow)                f5daf6bcb957    f5daf6bcb957
``6_final`` (ECO stage)           ddb573763278    ddb573763278
``6_final.v``, ``6_final.def``    equal           equal
================================  ==============  ==============

The two builds repeat to the byte through the detailed route and the ECO
stage. The ECO's ``6_final.spef`` differs only in its ``*DATE`` line, and
its ``6_final.gds`` only in the dates of the library and structure records
(232 records; the rest hashes the same with the dates left out). The
detailed router's counts matched pass by pass in the two logs, and the ECO
summaries matched but for their run times (13 and 11 minutes). The scan
walk's fix of commit 7fcc038 (``vue-repeat``) was the last cause found; the
global route's pin-access indexes, which varied in one pair of runs on 4
threads there, came out the same here on 14 threads. The bank has now been
built three times from the same inputs (release 1.1, the candidate, and this
run from synthesis on another machine) with the same ``6_final.odb``.

Before and after
----------------

=====================================  ==========================  ==========================
Item                                   Release 1.1                 Release 1.2
=====================================  ==========================  ==========================
Flat whole design, worst setup at SS   +5.17 ps                    +7.33 ps
Flat whole design, worst hold at FF    -2.09 ps (update ports)     +1.10 ps (inside a bank)
Flat bank ports, setup SS / hold FF    +243.81 / +27.88 ps         +238.71 / +18.96 ps
Port capture clock vs flat mean, FF    skid +27.03, port +36.84    skid -0.55, port +8.98 ps
Top input-port hold margin, flow       30 ps                       10 ps
Top hold cells, routed + ECO           1,462 + 15                  1,048 + 87
Routed cells, top and eight banks      187,911                     187,644
Cell area, bank / top                  2,904.8 / 4,336.4 um2       2,904.8 / 4,312.9 um2
Wire length, top                       450,297 um                  450,815 um
Setup at SS, bank / top                +8.08 / +5.17 ps            +8.08 / +7.33 ps
Hold at FF, bank / top                 +1.10 / +3.10 ps            +1.10 / +2.81 ps
Workload power at TT, bank / design    17.94 / 158.4 mW            17.94 / 158.3 mW
Core skew, flat, SS / FF               81.95 / 64.52 ps            90.21 / 67.87 ps
Port skew, top / bank (FF)             34.1 / 33.6 ps              32.7 / 33.6 ps
Static IR drop, top (VDD / VSS)        1.29% / 1.15%               1.29% / 1.15%
Static IR drop, bank (VDD / VSS)       0.40% / 0.41%               0.40% / 0.41%
SLVT share                             11.7%                       11.7%
``make signoff``, clean checkout       80 min                      130 min
Verdicts, make signoff                 PASS 28 / PASS 29           PASS 28 / PASS 29
Verdicts, --release                    PASS 29 / PASS 30           PASS 29 / PASS 30
=====================================  ==========================  ==========================

The 1.1 column is ``signoff-release-1.1``, with the capture clock from
``vue-port-clock``. Core skew grew by 8 ps at SS, inside its limit: the port
capture leaves aim 10 ps early and the leaves they share with the register
block, the counters and the control move with them (``vue-rebuild-1.2``).

Not run
-------

The TT corner and shift mode were not measured by ``make top-port-clock``.
The release run's databases were not compared with the candidate's rebuild
in the working tree, whose build is not on this machine.
