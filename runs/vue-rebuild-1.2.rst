Rebuild of the top with the early port clock (release 1.2 candidate)
====================================================================

Two ``make signoff`` runs rebuilt both levels in the working build tree (not
a clean checkout) with the new clock steps of the top (``vue-port-clock``,
``vue-port-clock-trials``), the scan walk in chain order (``vue-repeat``)
and the whole-design flat check (``flat-whole-design``). The bank's flow
inputs changed through the scan walk, so the bank was rebuilt from its tree
stage. It came out byte-identical to release 1.1's routed bank
(``6_final.odb`` md5 b1b9c21f), with the same views, and signed off again.

.. image:: vue-rebuild-1.2-vue.png

Rebuild 1, commit 51b35b9 (17:38 to 18:53, 75 min)
---------------------------------------------------

The port capture leaves aimed 20 ps early at SS. Sign-off of the bank
passed. The top failed hold by 0.16 ps and flat timing failed core skew:

.. code-block:: text

   fail hold/func/FF: -0.000159 ns (at least 0), upd3_data[0] to u_ingress3.u_port.skid_data[0]$_DFF_P_/D; 3 of 11099 endpoints miss
   SS: PASS flat_design: whole design, setup +8.08 ps at SS
   SS: FAIL flat_skew: core skew 116.19 ps at SS (limit 100 ps)
   FF: PASS flat_design: whole design, hold +1.10 ps at FF
   Core skew over 30225 registers of both levels: 116.19 ps, from u_ingress0.dropped$_SDFF_PP0_/CLK (407.88) to u_bank4/u_ports.drain_address[5]$_DFF_P_/CLK (524.07)

Two causes. The ECO stage's session holds both corners, so
``at_mean_arrival`` picked another reference register there than the
sign-off did, and lane 3's skid inputs, met in the ECO, missed at sign-off.
Core skew had two ends. The earliest top registers (407.88 to 410.5 ps at
SS) were the register block, the counters and the control at the south
edge, which share leaves ``clkbuf_leaf_94`` and ``clkbuf_leaf_98_clk_regs``
with lane 1's port registers and so moved 20 ps early with them. The latest
were the banks of rows 1 and 2, which the ECO's row balance left 14 and
15 ps after their links (23, 14, 15 and 8 ps for rows 0 to 3).

Fixes, commit 2264502: the early offset is 10 ps; the ECO keeps the flow's
10 ps of input-port hold margin; after its row balance the ECO takes any row
more than 4 ps after its links a step faster, one trunk cell a round.

Rebuild 2, commit 2264502 (19:00 to 20:08, 68 min)
---------------------------------------------------

.. code-block:: text

   [INFO FLW-0962] 4 port gates: 6 repeaters on long wires, 2 delay buffers bypassed.
   [INFO FLW-0961] Skew trim: 25 late port leaves given 6 branches of their own.
   [INFO FLW-0959] Skew trim: 5 late leaves moved to an earlier branch, 432 buffers toward 455 ps. Register arrivals at SS 433 to 543 ps (110 ps spread, before 198), mean 453 ps; 22 leaves over 20 ps late.
   [INFO FLW-0975] Bank rows after the lower target: row 0 1 ps (0 stages), row 1 3 ps (3 stages), row 2 4 ps (4 stages), row 3 2 ps (0 stages).
   [INFO FLW-0978] Hold margin of 10 ps on the input ports in the ECO.
   [INFO FLW-0962] ECO round 1: 0 cells from the design repair or clock repeaters, 87 for hold, 0 resized; wires of 87 nets removed.
   SIGNOFF PASS vue_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vue: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SS: PASS flat_design: whole design, setup +7.33 ps at SS, u_control.done_seen[6]$_SDFF_PP0_/D <- u_core_reset.bank_aligned_reset$_DFF_P_/QN (top)
   SS: PASS flat_ports: bank port paths of 8 instances, worst setup +238.71 ps, worst hold +82.04 ps at SS
   SS: PASS flat_skew: core skew 90.21 ps at SS (limit 100 ps)
   FF: PASS flat_design: whole design, hold +1.10 ps at FF, u_bank2/u_sram3.u_macro/wd_in[29] <- u_bank2/u_ports.init_value[29]$_DFF_P_/QN (u_bank2)
   FF: PASS flat_ports: bank port paths of 8 instances, worst setup +547.77 ps, worst hold +18.96 ps at FF
   FF: PASS flat_skew: core skew 67.87 ps at FF (limit 100 ps)

The flow's picture of the top's worst path after the ECO:

.. image:: vue-rebuild-1.2-vue-worst-path.png

Every project check passed (scan chains and shift simulation, SLVT share,
SRAM power, routing layers, floorplan, four-state, latency and cache
decision with their fault runs). The worst hold path of the whole flat
design is now inside a bank, and the top's input ports all hold above it.

The update ports' capture clock, routed, after the ECO
------------------------------------------------------

``make top-port-clock TOP_BRANCH_STAGE=6_final TOP_BRANCH_VARIANT=eco``.
The flat run's mean at FF is 301.08 ps (reference
``u_bank4/u_queue.g_entry[23].entry[17]``), 6.17 ps after the top's own
(294.91 ps). Latest register of each group, ps:

==================================  ===========  ===========  ====================
Group                               After top    After top    After the flat mean
                                    mean, SS     mean, FF     at FF
==================================  ===========  ===========  ====================
lane 0 ``skid_data``                -3.61        -5.87        -12.04
lane 1 ``skid_data``                -5.72        -7.74        -13.91
lane 2 ``skid_data``                +10.49       +5.62        -0.55
lane 3 ``skid_data``                -4.11        -6.11        -12.28
lane 0 ``out_data``                 +7.20        +1.58        -4.59
lane 1 ``out_data``                 +6.50        -0.03        -6.20
lane 2 ``out_data``                 +21.14       +15.15       +8.98
lane 3 ``out_data``                 +20.37       +14.34       +8.17
valid and ready flags, all lanes    +1.38        +3.53        -2.64
``u_drain_output``                  -7.40        -2.30        -8.47
==================================  ===========  ===========  ====================

Release 1.1 on the same basis: lane 0's skid registers +27.03 ps and its
port registers +36.84 ps after the flat mean at FF (``vue-port-clock``).
The figure that release 1.1's record quoted, 72.69 ps, is the hold path's
late capture arrival less its reference's early arrival, both derated, and
was not measured again here.

Lane 0's skid branch now runs ``max_length9678``, ``gate_wire_0`` and
``gate_wire_1`` to ``clkbuf_leaf_8_clk``, on nets of 40.5, 42.7 and 43.1 um
of M5 routed, where ``net9664`` had 126.4 um.

Before and after
----------------

Release 1.1's figures come from its release run (``signoff-release-1.1``),
the capture clock from ``vue-port-clock``.

=========================================  ==============================  ==============================
Item                                       Release 1.1                     Rebuild 2
=========================================  ==============================  ==============================
Flat whole design, worst setup at SS       +5.17 ps                        +7.33 ps
Flat whole design, worst hold at FF        -2.09 ps (update-port inputs)   +1.10 ps (inside a bank)
Port capture clock vs flat mean, FF        skid +27.03, port +36.84 ps     skid -0.55, port +8.98 ps
Top input-port hold margin in the flow     30 ps                           10 ps
Top hold cells, tree stage                 1,297 (323/131/843)             828 (327/81/420)
Top hold cells, routed (census)            1,462 (356/163/943)             1,048 (345/172/531)
Top ECO hold cells                         15                              87
Routed cells, top and eight banks          187,911                         187,644
Cell area, bank / top                      2,904.8 / 4,336.4 um2           2,904.8 / 4,312.9 um2
Setup at SS, bank / top                    +8.08 / +5.17 ps                +8.08 / +7.33 ps
Hold at FF, bank / top                     +1.10 / +3.10 ps                +1.10 / +2.81 ps
Power at TT, bank / design                 17.94 / 158.4 mW                17.94 / 158.3 mW
Core skew, flat, SS / FF                   81.95 / 64.52 ps                90.21 / 67.87 ps
Port skew, top                             34.1 ps                         32.7 ps
Static IR drop, top (VDD, VSS)             1.29%, 1.15%                    1.29%, 1.15%
SLVT share                                 11.7%                           11.7%
``make signoff``                           80 min, clean checkout          68 min, working tree
=========================================  ==============================  ==============================

The census counts the cells that repair_timing named ``hold<N>``, by the
class of the path each serves (scan hop across leaves, register to register,
other, which holds the input ports). The register-to-register class grew by
9 cells, from paths that the early port stage launches into the hash stage.
The ECO's hold cells grew from 15 to 87, most of them on input ports that its
new 10 ps margin reached. The top's hold cells in all, 1,135 with the ECO's,
meet release 1.1's target of at most 1,215.

Not run here: ``make handoff``, ``signoff run --release``, and a run from a
clean checkout, which follows as the release run of 1.2. The TT corner and
shift mode were not measured by ``make top-port-clock``.
