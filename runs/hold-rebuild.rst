Both levels rebuilt with the flow of release 1.1
================================================

Both levels were rebuilt from synthesis with the hold-repair changes of
``hold-census`` (commits ed2691d to bd2acf5), the bank first, then the top
on the new bank's views. These were working runs, not the release run: the
bank ran on 12 threads, the tops on 7 to 14 side by side, and the bank's
folders were renamed into place once it was built.

.. image:: hold-rebuild-vue_bank.png
   :alt: Routed bank of release 1.1's flow

Bank
----

============================  ====================  ====================
Item                          Release 1.0           This build
============================  ====================  ====================
Hold cells, tree stage        2,936 (``BUFx2``)     407 (``HB1`` 85,
                                                    ``HB2`` 44, ``HB3`` 35,
                                                    ``HB4`` 230, ``BUFx2``
                                                    13)
Hold cells after the global   129                   15
route
Hold cells, routed            3,065                 422
Threshold-voltage swaps in    \-                    94 (worst hold -8.54 to
the final step                                      +1.10 ps in the flow)
Scan hops across leaves       2,409 of 3,136        522
Scan hop length (HPWL)        12.2 mm               17.4 mm
Cells (taps and fill aside)   22,640                20,003
Cell area                     3,091.0 um2           2,904.8 um2
Wire length                   130,253 um            134,830 um
Setup at SS                   +8.98 ps              +8.08 ps
Hold at FF                    +0.47 ps              +1.10 ps
Power (workload, TT)          17.98 mW              17.94 mW
IR drop                       0.39% / 0.40%         0.41% (worst)
Port skew                     28.5 ps               33.6 ps
============================  ====================  ====================

Hold cells of the tree stage by class (census, ``make bank-hold-census``):

================================  =====  =====
Class                             1.0    1.1
================================  =====  =====
Scan hop, across leaves           1,777     27
Register to register                 13      1
Bank input port                     801    243
SRAM pin                            208     82
Other (register to output port)     137     54
================================  =====  =====

``signoff run signoff/vue_bank.toml`` on this bank: 28 checks passed and
``record`` failed, since the cell area (2,904.8 against 3,091.1 um2) and the
wire length (134,830 against 130,253 um) moved past the 2% that the check
allows from ``runs/signoff.csv``, which holds release 1.0's figures until a
run of record writes them (``SIGNOFF FAIL vue_bank: 28 passed; failed:
record``). Setup, hold, electrical, IR drop, clocks, gate-level simulation,
equivalence, routing, DRC and LVS all passed. The scan shift simulation of
the routed netlist passed on all seven chains (449 flops each).

Two faults of this flow were found and mended on the way, each by a full
sign-off run:

* The first build's final step extracted the bank in the session that then
  wrote the final database; ``extract_parasitics`` rewrote the wires, and
  sign-off found 8,424 min-area and 1,696 corner-spacing misses (``routing``)
  and 9,921 DRC markers. The extraction now runs in a session of its own.
* Renaming the build folder left the KLayout technology file of the bank's
  variant pointing at the old folder, and the GDS was written without its
  vias (467,679 shapes of the database missing from it, ``lvs`` and
  ``drc``). The technology file was written again and the GDS merged again;
  a build in place does not meet this.

Top
---

The top's tree stage on the new bank: 715 endpoints to repair, 795 delay
cells at first (``HB1`` 262, ``HB2`` 189, ``HB3`` 171, ``HB4`` 173), scan hops
across leaves 2,983 -> 1,213 with 52.6 mm of hop wire against 55.9 mm.

=========  =============================  ==========  ===============  ==================
Build      Repair after the global route  Endpoints   ECO: hold at FF  After the ECO
                                          (global     before its
                                          route)      swaps
=========  =============================  ==========  ===============  ==================
A          margin 0                       104         376 misses,      257 misses,
                                                      -24.81 ps        -19.43 ps
                                                                       (692 swaps)
B          margin 5                       360         327 misses,      214 misses,
                                                      -23.35 ps        -13.93 ps
                                                                       (600 swaps)
=========  =============================  ==========  ===============  ==================

On A, at FF with the committed SDC, 256 of the misses were the update
ports' skid registers and 83 their output registers. On the worst,
``upd0_data[22]`` to ``u_ingress0.u_port.skid_data[22]/D`` (-27.26 ps), the
port's reference register saw the edge at 270.2 ps and the skid register at
341.0 ps: its branch passes ``clkbuf_leaf_8_clk``, 98.0 ps once routed, and
the skid gate. The delay cell that the tree stage had sized for 5 ps
(``hold11849``, ``HB1xp67``, 12.6 ps) was far short. In release 1.0 the same
paths carried a 35 ps ``HB4`` from the tree stage and 15 ps more from the
repair after the global route. Neither build was signed off.

Build C keeps the tree stage and the repair after the global route at zero
inside the top and gives the input ports 30 ps in the flow
(``TOP_PORT_HOLD_MARGIN``, 14 threads, 33 min from the tree stage to the
ECO's end):

* tree stage 894 endpoints to repair, 1,176 delay cells (``HB4`` 527,
  ``HB3`` 174, ``HB2`` 251, ``HB1`` 224) and a second pass for 70 more;
  309 endpoints after the global route; 1,769 hold cells in the routed top
  against 3,646 (28,178 cells against 30,027);
* the ECO found 25 hold misses (worst -7.19 ps) and mended all of them by
  63 swaps: no slew, capacitance or hold miss in the flow's view;
* flat timing of this top with the bank above: every bank port path met at
  SS and FF (worst input hold +62.14 ps and output hold +28.03 ps at FF,
  input setup +238.96 ps at SS), design worst setup +3.20 ps at SS and hold
  +1.10 ps at FF, core skew 88.20 ps at SS and 71.48 ps at FF; the SLVT
  share 11.6% of 188,202 cells; the scan chain, floorplan, pin, layer and
  SRAM power checks and the scan shift simulation of both routed netlists
  passed.

Sign-off of build C failed (``SIGNOFF FAIL vue: 23 passed; failed:
gatesim, equiv, rtl, power, ir, clocks, record``). Equivalence found two
registers (``u_counters.u_rmw.events_seen[0]``,
``u_ingress0.u_hash.out_data[19]``) and two bank inputs
(``u_bank0/cfg_init[1]``, ``u_bank1/cfg_init[27]``) whose next state differs
from the RTL, and every gate-level test failed; flat timing showed
``u_link0/drn_data[51]`` driving ``u_bank0``'s ``init_value[1]``. The cause
was the scan walk: where a chain's last flop drove its ``scan_out`` through
a buffer that also fed logic (a link register's buffer that feeds a bank
pin), the walk moved that buffer onto the chain's new last flop, and the
logic behind it with it. The bank has no such buffer, and its equivalence
and gate-level runs passed. The walk now moves only the part of the way to
``scan_out`` whose buffers drive nothing else, and it checks that every load
but the scan inputs and ``scan_out`` keeps its driver, stopping the flow
(``FLW-946``) where one does not. The clock-pin slew check also failed on one
pin (102 ps at TT on ``u_link5/bank_req_value[17]``, limit 60 ps).

.. image:: hold-rebuild-vue-c.png
   :alt: Routed top of build C

Hold cells of the routed top of build C by class (census,
``make top-hold-census TOP_CENSUS_STAGE=6_final``):

================================  =====  =====
Class                             1.0    C
================================  =====  =====
Scan hop, one clock leaf             74      1
Scan hop, across leaves           2,338    370
Register to register                515    464
Other (top input port to register)  719    934
Total                             3,646  1,769
================================  =====  =====

The input ports now take the most: 934 cells for the 30 ps that their skid
registers' late routed clock asks. The count of a third of 1.0's (1,215)
is not met by build C.

Build D runs the corrected walk, from the bank's tree stage on (the walk is
one of the bank's tree-stage inputs, so the bank was rebuilt with it and
gave the same chains: 522 hops across leaves, 17,432 um). That bank was
routed on 14 threads, as ``make signoff`` routes it, where the bank above
was routed on 12, and the route came out otherwise: the final step made
107 swaps (worst hold -10.07 to +0.45 ps in the flow), and sign-off missed
setup at SS by 1.46 ps on one endpoint, ``u_rmw.forward_w`` to
``u_rmw.s3_data[10]/D`` (``SIGNOFF FAIL vue_bank: 28 passed; failed:
slack``). The bank's final step mended hold only. It now runs the top ECO's
setup swaps as well (``vt_setup_swaps``, moved to ``flow/lib/vt_hold.tcl``):
on this bank one swap (``place2736``, ``BUFx2`` LVT to SLVT) took the endpoint
to +6.81 ps at SS with the committed SDC. The step's own figure for the worst setup
(``FLW-927``, from ``sta::worst_slack_cmd max``) read -969.80 ps before and
after, which no path bears out: ``report_checks`` on the same final database
and SDC in the flow's session reads +2.83 ps (``scan_en`` to an SE pin). That
figure is unexplained and is not used; the swaps choose their endpoints by
``find_timing_paths``.

``signoff run signoff/vue_bank.toml -j 4 --record`` on that bank:
``SIGNOFF PASS vue_bank: 28 passed`` (setup +6.81 ps at SS, hold +0.455 ps,
workload power 17.94 mW, IR drop 0.41%, port skew 35.0 ps, 20,003 cells,
cell area 2,904.8 um2, wire 134,806 um); ``runs/signoff.csv`` took its
figures. The top of build D (tree stage:
957 endpoints, 1,217 delay cells and a second pass for 46; scan hops across
leaves 3,014 -> 1,194) then ran to its ECO (14 threads): 419 endpoints
after the global route, 33 hold misses before the ECO's swaps (worst
-7.33 ps at FF) and none after its 94 swaps, register spread 48.3 ps at SS
and 52.5 ps at FF after its clock swaps.

``signoff run signoff/vue.toml -j 14 -D top=d30eco`` on build D with the
bank above: 29 checks passed and ``record`` failed on the cell area alone
(4,397.2 against 1.0's recorded 4,543.0 um2): setup +3.33 ps at SS, hold
+1.07 ps at FF, workload power 158.30 mW (158.50 in 1.0), IR drop 1.29%,
port skew 30.5 ps, clock slew 42.8 ps at TT, 28,612 cells, wire 453,347 um.
Equivalence, gate-level simulation, DRC and LVS passed. The same run with
``--record`` printed ``SIGNOFF PASS vue: 29 passed``, and ``runs/signoff.csv``
took its figures.

Flat timing of build D with the bank: every bank port path met at SS and FF
(worst input hold +53.45 ps and output hold +30.16 ps at FF, input setup
+247.70 ps at SS), core skew 94.14 ps at SS and 76.77 ps at FF. Its own
figure of the design's worst setup read -3.58 ps at SS, on ``upd1_valid`` to
``u_ingress1.u_port.out_data[47]/D``, a top port path that flat timing counts
from the mean arrival over both levels' 30,225 registers (500.0 ps there)
while the top's sign-off counts it from the top's own mean and passes it;
the path carries a hold buffer of 84.6 ps behind a slow net. The SLVT
share was 11.5% of 188,636 cells; scan chains, floorplan, pins, layers, SRAM
power and the scan shift simulation of both routed netlists passed.

.. image:: hold-rebuild-vue-d.png
   :alt: Routed top of build D with its eight banks

Hold cells of the routed top of build D by class (census):

================================  =====  =====
Class                             1.0    D
================================  =====  =====
Scan hop, one clock leaf             74      0
Scan hop, across leaves           2,338    432
Register to register                515    464
Other (top input port to register)  719  1,267
Total                             3,646  2,163
================================  =====  =====

Twice in this
work a top flow started again from synthesis at its finish stage: ORFS
compares the dates of the bank's views with its own results, and the bank's
final step and views had been written again while the top ran. The stage
hashes of ``make`` see content, ORFS sees dates; a top build must not run
while the bank's views are rewritten. The walk's check
(``FLW-946``) has stopped the flow once, on a load that it should have
allowed (the bank's ``scan_out[0]`` buffer); it has not yet been seen to
stop on a walk that changes logic.
