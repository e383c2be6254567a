Top ECO: clock, setup and hold by threshold-voltage swaps
=========================================================

Trial H's routed top (flow variant ``pv9``, flow commit 27241c8; picture ``vue-eco-clock.png``) missed
sign-off's timing by a few picoseconds in four places (``vue-clock-sinks``):
setup -8.52 ps on two drain endpoints, hold -9.65 ps at FF on seven scan
inputs of ``u_link1``'s drain registers, port skew 44.47 ps at TT and
45.87 ps at FF on ``u_link1/drn_data[17]`` (limit 44.45 ps), and, in the
flat run made now, core skew 102.89 ps at SS against 100 ps. Each was read
on the routed database and mended in the ECO stage by threshold-voltage
swaps alone, so that no wire moves. Every trial below starts again from
``pv9``'s routed database with ``TOP_ECO_SWAPS_ONLY=1``.

Causes
------

``u_link1``'s drain clock gate is a sink of the ungated tree, which the tree
builder clusters sparsely. Its clock comes from ``clkbuf_leaf_6_clk``
through two of the builder's own long-wire buffers, 118 um and then 75 um
of M5. On the extracted layout the first wire alone takes 45.9 ps at SS,
with 140 ps of slew at ``u_link1/wire9678/A``, where the placement's
estimate gave the whole stage 56.6 ps. The gated registers come 43 to 46 ps
after the mean, so their port skew misses and the scan hops into them from
``u_ingress1``'s skid registers miss hold (capture late, and the two cells
of the data path already RVT).

.. code-block:: text

   140.21   45.88  354.69 ^ u_link1/wire9678/A (BUFx6f_ASAP7_75t_SL)
    44.55   33.23  387.92 ^ u_link1/wire9678/Y (BUFx6f_ASAP7_75t_SL)
    69.24   18.36  406.28 ^ u_link1/u_drain_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)

The core skew at SS is the top's own register spread: 416.84 ps
(``u_drain_output.g_entry[0]``) to 519.73 ps (``u_link7/req_credit``); the
banks' registers stay within 463 to 511 ps. The two latest registers are the
two that the far-sink step gave a repeater. The skew trim read the long wire
to each repeater as short and put a delay buffer in front of it
(``skew_trim_545`` before ``vue_sink_repeater_1``, 50 ps with its wire), so
they came 53 and 73 ps after the mean.

The drain setup path (``u_drain.low_bank[0]`` to ``out_data[59]``) runs
through three RVT gates that the hold repair had left slow.

Fixes in the ECO stage
----------------------

``flow/vue/eco.tcl`` gains three swap steps ahead of the hold swaps, and
both swap loops now aim 3 ps past zero:

* Late clock branches: a clock cell whose registers all come after the mean
  at SS and FF, and some of them more than 35 ps after it, goes a step
  faster. On ``pv9`` that is 21 cells, ``u_link1``'s gate and its nine
  buffers, ``clkbuf_leaf_6_clk``, and the cells from each repeater up to
  the leaf above it. The register spread in the flow's view went from 102.9
  to 78.6 ps at SS and from 73.8 to 65.9 ps at FF.
* Setup: on each missing endpoint's worst path, a cell goes a step faster
  where the hold slack through it stays at 10 ps or more (3 to 4 cells, RVT
  to LVT).
* Hold, launch side: where a hold miss has no data-path cell left to swap,
  the launching register's clock cells go a step slower, from the register
  up, while every register below the cell comes before the mean and keeps
  40 ps of setup and 10 ps of hold. On ``pv9`` that is one cell,
  ``clkbuf_3_1__f_u_ingress1.u_port.skid_clk``, whose ten skid registers sat
  7 to 10 ps before the mean.

Sign-off of timing
------------------

``signoff run signoff/vue.toml -D top=VARIANT --only timing -j 8`` (partial,
signoff 1.6d), and ``make flat-timing`` with the signed-off bank and
revision 2:

==========================  ==============  ==============  ==============  ==============  ==============
Item                        pv9eco          pv9eco2         pv9eco3         pv9eco4         pv9eco5
==========================  ==============  ==============  ==============  ==============  ==============
ECO steps                   rows, hold      + gate subtree  + late          + launch        + 3 ps aim
                                            faster, setup   branches rule   clock slower
Setup at SS                 -8.52 ps (2)    met             met             +1.69 ps        +3.28 ps
Hold at FF, both modes      -9.65 ps (7)    -4.02 ps (4)    -1.31 ps (1)    +0.008 ps       +0.008 ps
Port skew, worst corner     45.87 ps (FF)   met             met             met             met, 38.34 ps
Flat core skew SS / FF      102.89 / 87.26  not run         not run         92.31 / 87.26   92.31 / 87.26
Flat bank port paths        met             not run         not run         met             met
==========================  ==============  ==============  ==============  ==============  ==============

``pv9eco5`` is the ECO stage of commit 21ce573. Its worst hold endpoint,
``u_crossbar.send_index[65]`` to ``u_link1/drn_data[24]/SI`` at +0.008 ps,
stays short of the 3 ps aim: the swaps on its data path ran out, and the
launch-side step found no clock cell that met its conditions. The
flat run's worst setup at SS is +1.74 ps and its worst hold at FF +0.01 ps.

.. code-block:: text

   figures: period_ns=0.889 setup_slack_ns=0.003275 hold_slack_ns=8e-06 timed_endpoints=22552
   pass port_skew/func/FF/clk 0.038337 ns (at most 0.04445), u_link1/drn_data[17]$_DFF_P_/CLK at 0.3406, mean 0.3022
   Core skew over 30225 registers of both levels: 92.31 ps, from u_drain_output.g_entry[0].data[29]$_DFF_P_/CLK
   (416.84) to u_bank0/u_ports.drain_address[5]$_DFF_P_/CLK (509.15)

The items that fail besides these in each of the runs are the two pending
rows of the top of record (variant ``eco``), which nothing here fails.

Not checked here: the layout checks, equivalence, gate-level simulation,
power and IR drop of these variants. They change only cell masters, and
the full sign-off of trial G, one flow commit earlier, passed those checks. The
whole ``make signoff`` from a clean checkout is the run that judges them.
