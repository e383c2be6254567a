Release sign-off: make signoff and make handoff from a clean checkout
=====================================================================

A fresh clone of commit 1e4b6b8, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--record`` on this 15-core, 48 GB machine, and
then ``make handoff``. Pictures: ``signoff-release-vue.png`` (the top after
the ECO stage, flow variant ``eco``) and ``signoff-release-vue_bank.png``
(the bank, flow variant ``base``).

Time
----

=====================================  ===============  ========
Step                                   Clock (UTC)      Minutes
=====================================  ===============  ========
Bank flow to GDS and its views         14:12 to 14:47   35
Bank sign-off (beside the top's flow)  14:47 to 15:15   28
Top flow to GDS                        14:47 to 16:06   79
Top ECO stage (swaps only)             16:06 to 16:13   7
Top sign-off (``-j 14``)               16:13 to 16:48   35
Flat timing, scan shift, targets,
RTL checks (side by side)              16:48 to 16:56   8
``make signoff`` in all                14:12 to 16:56   163
``make handoff``                       17:08 to 17:11   2
=====================================  ===============  ========

The top's stages: global placement 3 min 11 s, tree 6 min 5 s, global route
15 min 43 s, detailed route 40 min 12 s, final report 5 min 22 s.

The rebuild gave the same top as trial H (``vue-clock-sinks``): the ECO
stage read the same register spread (102.9 ps at SS before its clock swaps,
78.6 after) and the same setup miss before its swaps (-8.52 ps on two drain
endpoints), and made the same swaps (21 clock cells, 4 bank-row trunk
cells, 4 setup cells, 20 hold cells) as on ``pv9eco5`` (``vue-eco-clock``).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS vue_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vue: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make signoff`` exited 0. The project's own checks in the same run:

.. code-block:: text

   PASS four_state
   PASS slvt_share: 10.4%, 21914 SLVT of 211147 cells over the top and 8 banks, 32% allowed
   PASS latency
   PASS sram_power: 4 SRAMs, lowest 3.509 mW (u_sram2.u_macro), 3.5 mW wanted
   PASS cache_decision
   PASS scan_chains: vue_bank, 3143 of 3143 scan flops on 7 chains, longest 449, 500 allowed
   PASS scan_chains: vue, 5163 of 5163 scan flops on 13 chains, longest 424, 500 allowed
   PASS routing_layers: 22786 routed nets, nothing above M6
   PASS m6_reservation: 1844 of 2329 M6 tracks free of bank shapes, 79.2%, a third wanted, no bank shape in the 3 bands
   PASS routing_layers: 30647 routed nets, signals up to M7, special supply shapes above it: 1349 on M9, 3989 on M8
   PASS channel_width: 4.320 to 6.480 um between rows, at most 12
   PASS scan_shift   (bank and top routed netlists)
   SS: PASS flat_timing
   SS: PASS flat_skew: 92.31 ps at SS (limit 100 ps)
   FF: PASS flat_timing
   FF: PASS flat_skew: 87.26 ps at FF (limit 100 ps)

Each fault run of the RTL checks (four-state, latency, cache decision) was
caught. No check printed FAIL for the design.

Sign-off figures
----------------

=================================  ==========================  ==========================
Item                               ``vue_bank``                ``vue``
=================================  ==========================  ==========================
Setup, func, SS                    +8.98 ps                    +3.28 ps
Hold, func, FF                     +0.47 ps                    +0.008 ps
Port skew, clk (limit 44.45 ps)    28.5 ps at FF               38.3 ps at FF
Clock slew at TT (limit 60 ps)     55.9 ps                     46.5 ps
Slew and capacitance               0 pins over                 0 pins over
Static IR drop VDD, VSS            0.39%, 0.40% (share 0.5%)   1.29%, 1.15% (share 2.5%)
Power at TT, workload              17.98 mW                    158.5 mW (banks counted)
Cell area                          3,091 um2                   4,543 um2 (banks aside)
Die area                           11,139 um2                  119,220 um2
=================================  ==========================  ==========================

The worst top paths: setup ``u_drain.low_bank[0]`` to
``u_drain.out_data[45]``; hold ``u_crossbar.send_index[65]`` to
``u_link1/drn_data[24]/SI``. The bank's: setup ``u_rmw.forward_s3`` to
``u_rmw.s3_data[11]``; hold ``u_ports.init_value[10]`` to
``u_sram3.u_macro/wd_in[10]``.

Flat timing
-----------

Both netlists and their sign-off extractions in one OpenSTA session a
corner, functional mode, bank constraint set at revision 2. Worst slack of
the bank port paths of each instance, in ps:

.. code-block:: text

   SS       side row place   in setup  in hold  out setup  out hold
   u_bank0  west 0   end       288.56   186.26     302.26    118.33
   u_bank1  east 0   end       257.46   194.55     350.00    103.47
   u_bank2  west 1   centre    332.16   185.80     366.51    104.67
   u_bank3  east 1   centre    312.93   183.90     355.39    106.58
   u_bank4  west 2   centre    309.53   188.27     354.97    102.34
   u_bank5  east 2   centre    329.95   176.64     309.73    102.62
   u_bank6  west 3   end       309.62   220.19     326.00    133.16
   u_bank7  east 3   end       294.44   227.99     381.16     85.66

   FF       side row place   in setup  in hold  out setup  out hold
   u_bank0  west 0   end       583.67    53.70     554.02     77.08
   u_bank1  east 0   end       580.25    59.90     569.45     23.56
   u_bank2  west 1   centre    562.84   101.12     631.55     17.23
   u_bank3  east 1   centre    575.70    83.52     619.32     19.89
   u_bank4  west 2   centre    549.12   100.80     616.04      9.80
   u_bank5  east 2   centre    567.44    93.16     598.01     11.00
   u_bank6  west 3   end       582.73    95.11     583.96     56.14
   u_bank7  east 3   end       573.58    97.11     608.24     26.99

Design worst setup +1.74 ps at SS and hold +0.01 ps at FF. Core skew over
30,225 registers of both levels: 92.31 ps at SS (416.84 to 509.15 ps) and
87.26 ps at FF.

Before and after, against the flat run of the first routed design
(``flat-routed``):

===============================  =========================  ==========================
Item                             ``flat-routed``            This run
===============================  =========================  ==========================
Bank input hold, worst           -39.7 ps at SS (u_bank5),  +176.64 ps at SS (u_bank5),
                                 -54.6 ps at FF (u_bank7)   +53.70 ps at FF (u_bank0)
Bank output hold, worst          +26.3 ps at FF (u_bank3)   +9.80 ps at FF (u_bank4)
Bank port setup, worst           +303 ps at SS              +257.46 ps at SS (u_bank1)
Core skew                        93.9 ps at SS, 94.3 at FF  92.31 ps at SS, 87.26 at FF
===============================  =========================  ==========================

Hand-off
--------

``make handoff`` exited 0 and wrote 29 files to ``build/handoff`` with
``MANIFEST.tsv``: for each level the GDS, the database, the netlist, SPEF at
SS and FF, the LEF abstract, Liberty at SS and FF, and the SDC of both modes;
the bank constraint set at revision 2 and revision 1 (from commit 0447aae)
with the revision record; and the flat run's reports at both corners. The
manifest's commit reads ``1e4b6b8...-dirty``: the sign-off run's
``--record`` had rewritten ``runs/signoff.csv`` in that checkout; no source
file differed from the commit.

Release runs
------------

On the same checkout and databases, ``signoff run signoff/NAME.toml
--release`` on each level, side by side (``-j 3`` and ``-j 9``), 17:08 to
18:02 UTC, printed:

.. code-block:: text

   SIGNOFF PASS vue_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vue: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.0 is commit 1e4b6b8.
