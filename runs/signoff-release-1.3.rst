Release run of 1.3: the counters ECO signed off
================================================

Release 1.3 is release 1.2's routed top with the counters ECO
(``eco/counters``), beside release 1.2's bank. It was built on a new
15-core, 48 GB machine from an empty build folder, in the checkout of
commits 15cd31d to 5e0cfe6, whose stage inputs are those of the release
commit (the commits after 5e0cfe6 change records and documents only). Every
stage's input hashes matched when ``make signoff SIGNOFF_FLAGS=--record``
ran, so it kept every database and ran the sign-off and the project checks.
``make handoff`` and ``signoff run signoff/NAME.toml --release`` on each of
the three configurations followed, with each release run in a folder of its
own. The two release runs of the tops ran side by side, and the ECO's beside
``make handoff``.

.. image:: signoff-release-1.3-vue.png
   :alt: Routed top of release 1.3, the ECO's cells marked

Steps
-----

==============================================  ===============  ========
Step                                            Clock (UTC)      Minutes
==============================================  ===============  ========
``make top-eco eco-counters-synth``, bank too   20:51 to 22:24   93
Global route again, then the rest of the route  22:28 to 23:31   63
``make eco-counters`` (trial 9)                 23:31 to 00:07   36 + 10
``make signoff SIGNOFF_FLAGS=--record``         00:07 to 01:35   88
``make handoff``                                01:35 to 01:39   4
``--release``, ``vue_bank`` (-j 3)              00:28 to 00:51   23
``--release``, ``vue`` (-j 6)                   01:03 to 01:55   52
``--release``, ``vue_counters`` (-j 8)          01:35 to 02:14   39
==============================================  ===============  ========

The first build of the top gave a start that differs from release 1.2's
(``eco-counters-trials``, section The start rebuilt on a new machine): the
top's global route is not repeatable to the byte on a loaded machine. A
second global route from the same tree stage gave release 1.2's
``5_1_grt.odb``, and the detailed route, the flow's finish and the timing
ECO then gave release 1.2's databases by MD5, ``6_final`` of the ECO
ddb573763278fb70cf434c91332ed92e among them. ``make signoff`` compares that
MD5 before the ECO stage and passed it. The ECO stage took 46 minutes by its
own clock, 36 of them before the finish and its reports.

``make signoff``, as printed:

.. code-block:: text

   SIGNOFF PASS vue_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vue: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS vue_counters: 30 passed; not applicable: antenna, rebuilt, faults, record

Flat timing of the whole design with the ECO's top (``build/flat-counters``):

.. code-block:: text

   SS: PASS flat_design: whole design, setup +6.19 ps at SS, u_control.done_seen[6]$_SDFF_PP0_/D <- u_core_reset.bank_aligned_reset$_DFF_P_/QN (top)
   SS: PASS flat_ports: bank port paths of 8 instances, worst setup +238.71 ps, worst hold +82.04 ps at SS
   SS: PASS flat_skew: core skew 90.07 ps at SS (limit 100 ps)
   FF: PASS flat_design: whole design, hold +1.10 ps at FF, u_bank2/u_sram3.u_macro/wd_in[29] <- u_bank2/u_ports.init_value[29]$_DFF_P_/QN (u_bank2)
   FF: PASS flat_ports: bank port paths of 8 instances, worst setup +547.77 ps, worst hold +18.96 ps at FF
   FF: PASS flat_skew: core skew 67.83 ps at FF (limit 100 ps)
   PASS slvt_share: 11.6%, 21880 SLVT of 188203 cells over the top and 8 banks, 32% allowed

Every project check passed on both tops: flat timing at SS and FF, the
scan shift simulations (bank 7 chains of 449, top 13 of at most 424), the
target checks (SRAM power 3.509 mW at the lowest, routing layers, M6 bands
with 77.2% of the tracks free, bank placement and orientation, channels
4.320 to 6.480 um, spine 30.024 um, pins) and the RTL checks with their
fault runs, on release 1.2's RTL and on the patched copy. ``make handoff``
wrote 29 files with ``MANIFEST.tsv`` from the ECO's top, and again on
the committed records (commit 64e3579 in the manifest, 4 minutes); both
clock-to-output checks passed (``vue_bank`` 0.60, ``vue`` 0.66 of the slow
figure, limit 0.80).

``signoff run signoff/NAME.toml --release``, as printed:

.. code-block:: text

   SIGNOFF PASS vue_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vue: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vue_counters: 31 passed; not applicable: antenna, rebuilt, faults

The ECO
-------

The ECO's sign-off (``signoff/vue_counters.toml``) judges the ECO's top
with the patched RTL as its design. Its items on the change:

.. code-block:: text

   frozen    ports, pins, pin_order, outline, clock_tree, placement: 0 changes
   goals     cells_added 559 (at most 954); cells_moved 0 (at most 0); cells_removed 0 (at most 0);
             power_mw 158.32 (at most 159.89); bench_updates_per_cycle 3.254 (at least 3)
   equiv     5167 of 5167 registers' next states proved equal to the synthesised netlist
   rtl       5168 of 5168 registers' next states proved equal to the RTL
   gatesim   12 runs on the patched synthesis and on the ECO's netlist, from seed1, seed2, seed3, ones

The stage's own figures (``6_counters_summary.rpt``):

.. code-block:: text

   Logic: 497 cells (384 OA21 and AO21 at value registers, 42 AND2 at pipeline registers,
     71 for the decode, the write data and each counter's strobe and saturation)
   Repair: 62 buffers for slew, capacitance and fanout, 0 for setup, 0 for hold
   Route again, round 2: 1 markers and 0 open nets before, 2 nets routed,
     0 markers and 0 open nets after, 9 min
   Cells added: 559 (497 logic, 62 buffers and delay cells); start cells resized: 0
   Nets routed again: 873, of which 26 unchanged start nets in the way of new wires

Worst paths of the ECO's top, from its sign-off report:

.. code-block:: text

   setup/func/SS   +6.19 ps  u_core_reset.bank_aligned_reset$_DFF_P_/QN to u_control.done_seen[6]$_SDFF_PP0_/D
   hold/func/FF    +2.83 ps  u_ingress3.u_port.skid_data[43]$_DFF_P_/QN to u_ingress3.u_port.out_data[54]$_DFFE_PP_/SI
   setup/shift/SS  +37.67 ps u_apb_slave.address[3]$_DFFE_PP_/QN to u_counters.u_rmw.events_seen[2]$_SDFF_PP0_/D
   port_skew/FF    32.6 ps (limit 44.45) at u_link1/drn_data[17]$_DFF_P_/CLK
   clock slew/TT   46.2 ps (limit 60) at u_link4/bank_req_value[21]$_DFFE_PP_/CLK

The worst setup path is release 1.2's, 1.14 ps closer, because the ECO's
reset gate loads a leaf of the reset tree that this path shares. In shift
mode the bridge's write data reach the ``RMW`` counter's pipeline
registers through the ECO's decode and six repeaters, 37.67 ps inside the
889 ps bound.

Before and after
----------------

=====================================  ==========================  ==========================
Item                                   Release 1.2                 Release 1.3
=====================================  ==========================  ==========================
Flat whole design, worst setup at SS   +7.33 ps                    +6.19 ps
Flat whole design, worst hold at FF    +1.10 ps (inside a bank)    +1.10 ps (inside a bank)
Flat bank ports, setup SS / hold FF    +238.71 / +18.96 ps         +238.71 / +18.96 ps
Setup at SS, top                       +7.33 ps                    +6.19 ps
Hold at FF, top                        +2.81 ps                    +2.83 ps
Routed cells, top                      27,620                      28,179
Routed cells, top and eight banks      187,644                     188,203
Cell area, top                         4,312.9 um2                 4,363.4 um2
Wire length, top                       450,815 um                  454,671 um
Workload power at TT, design           158.30 mW                   158.32 mW
Core skew, flat, SS / FF               90.21 / 67.87 ps            90.07 / 67.83 ps
Port skew, top (FF)                    32.7 ps                     32.6 ps
Static IR drop, top (VDD / VSS)        1.29% / 1.15%               1.29% / 1.15%
SLVT share                             11.7%                       11.6%
Verdicts, make signoff                 PASS 28 / PASS 29           PASS 28 / PASS 29 / PASS 30
Verdicts, --release                    PASS 29 / PASS 30           PASS 29 / PASS 30 / PASS 31
=====================================  ==========================  ==========================

The bank and its figures are release 1.2's, byte for byte.

Not run
-------

``make signoff`` did not rebuild the databases itself in this run: they
were built by ``make top-eco``, ``make eco-counters`` and a second global
route run by hand (above), and ``make signoff`` found every stage's inputs
unchanged. A ``make signoff`` from a fresh clone, which would rebuild and
may need the global route again, was not run. The goal of no start net
routed again outside the change is not met (26 nets).
