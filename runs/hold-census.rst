Hold-repair census of release 1.0, and the tree-stage trials
============================================================

Release 1.0 spends about 14% of the bank's cells and a tenth of the top's
on hold repair. This record counts those cells by the path they serve,
shows what made the repair, and records each tree-stage trial that decided
the flow of release 1.1.

How the cells were counted
--------------------------

Release 1.0 was rebuilt from its own flow (commit 1e4b6b8's flow files on
this checkout, bank with ``NUM_CORES=14``, top with 12): the bank's tree
stage inserted 2,936 hold buffers again, and the routed top reproduced the
release's ECO (21 clock cells, 4 setup and 20 hold swaps) and its hold
slack (+0.01 ps at FF, sign-off +0.008 ps).

``make bank-hold-census`` and ``make top-hold-census``
(``flow/lib/hold_census.tcl``, ``scripts/hold_census.py``) find every cell
that ``repair_timing`` names ``hold<N>``, join them into chains (a run of
hold cells from a driver that is not one), and time each pin that a chain
drives by the worst hold path through it, in four sessions on the same
database:

* *flow*: both corners in one session, ``scan_en`` free, as the flow's own
  repair sees it (the top adds its shift-path file);
* *before*: the same, with the hold cells removed by ``remove_buffers``,
  which gives the database as it stood before hold repair;
* *FF*: the fast corner alone with the committed functional SDC, and once
  more with ``scan_en`` free so that scan hops are timed too (the shift
  mode's SDC clocks no register behind a clock gate in OpenSTA; hold
  uncertainty, derates and the scan ports' earliest arrivals are the same);
* on a routed database, *FF* with the flow's final extraction.

The class of a chain is that of its worst pin's path before repair: a scan
hop (``QN`` to the next flop's ``SI``) on one clock leaf or across two
leaves (by the net on the two flops' ``CLK`` pins), register to register,
bank input port (from a bank input; at the top, into a bank pin), SRAM pin
(from or to an SRAM), and other. On the routed bank of 1.0 the FF session
gave a worst hold of +0.47 ps and on the routed top +0.01 ps, the figures
that sign-off printed for the release.

The first census read the SDC before the parasitics. ``at_mean_arrival``
then chose its reference register by arrivals without wires, and port
paths read up to 9 ps apart between the flow's session and the FF session.
The census now estimates (or reads) the parasitics before the SDC and again
after it, as the flow does; with that, the two sessions agree on port paths
to 0.1 ps, and every figure below comes from the corrected census.

The margin stack in 1.0
-----------------------

At both levels the repair of the tree stage (and of the global route)
worked to ``HOLD_SLACK_MARGIN`` = 10 ps on top of the SDC's 8 ps of hold
uncertainty and the 5% early and late derates on cells and nets. The top
raised the margin to 15 ps for its repair after the global route, and its
ECO swaps aimed 3 ps past zero. ``repair_timing`` took the bank's delay
from ``BUFx2`` (the platform bars the ``HB`` delay cells with its other xp
cells) and the top's from ``HB4xp67``, which the top's flow freed: the one
cell that gives most delay per area, 35 ps at FF.

A scan hop across two leaves of the top (tree stage, before repair, flow's
session, FF)::

   launch  clkbuf_leaf_77_clk_regs            265.03
           u_ingress3.u_hash.out_data[18]/CLK 268.21
           .../QN (SDFHx1_ASAP7_75t_L)        297.68   (29.47)
           place9001/Y (BUFx5)                316.81
           u_ingress3.u_hash.out_data[17]/SI  319.58   arrival
   capture clkbuf_4_3__f_clk_regs             252.31
           clkbuf_leaf_75_clk_regs            330.84   (78.53, 48.9 fF)
           u_ingress3.u_hash.out_data[17]/CLK 333.14
           clock uncertainty                   +8.00
           clock reconvergence pessimism      -20.55
           library hold time                   +6.68   required 327.26
           slack                               -7.68

The two leaves part at the tree's first level, and the capturing leaf
arrives 65 ps after the launching one. On one leaf, clock to QN (29.5 ps
at FF) covers the SI hold time and the uncertainty by itself.

Release 1.0, bank (tree stage and routed)
-----------------------------------------

Tree stage: 2,198 chains, 2,936 ``BUFx2``; the repair after the global
route added 129 more (3,065 in the routed bank). Of the endpoints that the
census reached, 1,956 stood under 10 ps before repair and 608 under zero.

================================  ======  =====  ===========  =========  ==========
Class                             Chains  Cells  Cells/chain  Before     Routed FF
                                                              (median)   (median)
================================  ======  =====  ===========  =========  ==========
Scan hop, one clock leaf               0      0  \-           \-         \-
Scan hop, across leaves            1,672  1,777  1.06         +3.35 ps   +18.69 ps
Register to register                  10     13  1.30         -2.68 ps   +22.66 ps
Bank input port                      203    801  3.95         -77.01 ps  +21.02 ps
SRAM pin                             186    208  1.12         -9.33 ps   +16.45 ps
Other (register to output port)      127    137  1.08         -11.68 ps  +17.76 ps
================================  ======  =====  ===========  =========  ==========

(Routed figures are the routed census's, whose classes count 3,065 cells.)
No scan hop on one leaf took a cell even at the 10 ps margin. The median
scan hop met zero before repair and missed only the margin.

Samples, worst hold path through the pin (ps):

======================================  ===========================  =======  ======  =========
Pin                                     Start                        Before   After   Routed FF
======================================  ===========================  =======  ======  =========
``u_queue.g_entry[23].entry[37]/SI``    ``g_entry[8].entry[34]/QN``  +3.36    +16.80  +15.35
``u_ports.update_index[7]/D``           ``req_index[7]``             -77.01   +26.32  +29.33
``u_sram1.u_macro/wd_in[36]``           ``u_ports.init_value[4]``    -42.09   +12.28  +15.31
======================================  ===========================  =======  ======  =========

The input port's path: ``req_index[7]`` arrives 60 ps before the mean
clock edge (revision 2), and the port register sits on a leaf about 24 ps
after the reference register, so about 85 ps of delay is needed; at
14 ps a ``BUFx2`` that took four cells. The SRAM's pin has a 50 ps hold time
in its typical view (with the 10% derate), and its clock leaf carries a
66 ps buffer.

From the tree stage to the routed bank the same pins moved by a median of
+0.1 ps, with 5% of them losing 3.9 ps or more, 1% 7.2 ps or more, and the
worst 10.5 ps (an SRAM pin).

Release 1.0, top (tree stage and routed)
----------------------------------------

Tree stage: 2,428 chains, 2,528 ``HB4xp67``; the repair after the global
route (15 ps margin, 901 endpoints) added about 1,118 ``BUFx2``, and the
routed top holds **3,646** hold cells (the figure of 1.0 against which 1.1
is judged). Of the endpoints reached, 2,399 stood under 10 ps before repair
and 1,385 under zero.

================================  ======  =====  =========  ==========
Class (tree stage)                Chains  Cells  Before     After, FF
                                                 (median)   (median)
================================  ======  =====  =========  ==========
Scan hop, one clock leaf               0      0  \-         \-
Scan hop, across leaves            1,856  1,904  -6.27 ps   +44.22 ps
Register to register                 140    140  +3.02 ps   +39.95 ps
Bank input port                        0      0  \-         \-
Other (top input port to register)   432    484  -11.10 ps  +33.80 ps
================================  ======  =====  =========  ==========

================================  ======  =====
Class (routed, after the ECO)     Chains  Cells
================================  ======  =====
Scan hop, one clock leaf              74     74
Scan hop, across leaves            2,203  2,338
Register to register                 439    515
Other (top input port to register)   615    719
================================  ======  =====

The 74 one-leaf hops are those whose leaves the repair after the global
route and the ECO's clock swaps changed. From the tree stage to the routed
top the repaired pins moved by a median of -0.3 ps, 5% of them by -15.8 ps
or more, 1% by -23.2 ps, the worst by -50.2 ps.

Findings
--------

* The margin. Internal paths see one clock in the flow and in flat timing,
  and the uncertainty already stands for the clock's spread. At zero the
  bank's tree stage has 608 endpoints to repair instead of 1,956, the top's
  1,385 instead of 2,399. Port paths of the bank keep 10 ps in the flow
  (``BANK_PORT_HOLD_MARGIN``), since flat timing reads them against the
  top's link registers: the output hold in flat timing stood at +9.80 ps in
  release 1.0.
* Scan hops. Every hop that took a cell joined two leaves, at both levels.
  The chains are stitched before the tree, along one coordinate of a band,
  so that 2,409 of the bank's 3,136 hops and 2,937 of the top's 5,150
  changed leaves.
* Delay per cell. A hop that misses by a few ps got a 35 ps ``HB4`` or one
  or two ``BUFx2``; an input port that misses by 80 ps got four ``BUFx2``.
* The top's reference register. The tree stage of the 1.0 top chose
  ``u_ingress2.u_port.skid_data[29]``, 0.1 ps from the mean at SS and at FF
  (``FLW-0944``, trial *mref* below), and the corrected census finds the
  flow's session and sign-off's FF session within 0.1 ps on every port
  chain. The offset of 24 and 12 ps recorded in ``vue-cts-ports`` belonged
  to an earlier tree: refuted for this one, so the flow keeps one reference.
* Ordering the bank's chains by clock arrival (``bank-scan-order``) was not
  tried again.

Tree-stage trials, bank
-----------------------

Each trial ran the flow's tree stage on a copy of the placed bank of 1.0
(``make bank-hold-trial TRIAL=... TRIAL_SETTINGS=...``), then the census.
Endpoints are those that ``repair_timing`` reported before its hold repair
(``RSZ-0046``); the worst hold is the census's over the whole bank, in the
flow's session and at FF alone.

=========  ==============================  =========  =====  =====================  =============
Trial      Settings                        Endpoints  Cells  Hops / reg / in port   Worst hold
                                                             / SRAM / other         flow, FF (ps)
=========  ==============================  =========  =====  =====================  =============
1.0        margin 10, BUFx2                    2,027  2,936  1777/13/801/208/137    +7.73, +7.73
m0         margin 0, BUFx2                       632  1,289  365/1/715/125/83       -2.39, -2.39
hb         margin 10, HB4                      2,027  2,103  1672/13/241/122/55     -0.62, -0.72
m0hb       margin 0 (ports 10), HB4              636    744  362/1/241/85/55        -10.93 in the
                                                                                    repair's view
m0hbs      as m0hb, second pass with BUFx2,      636    746  362/1/243/85/55        0.00, 0.00
           HB cells sized to their paths
leaf       m0hbs, chains grouped by leaf         282    394  (hops 2,409 -> 522)    (hop wire
           in chain order                                                           12.2 -> 24.5 mm)
leafnn     grouped by leaf, nearest first        305    417  40/1/243/87/46         +0.15, +0.15
                                                                                    (19.9 mm)
win32      nearest same-leaf flop among          356    472  93/1/243/82/53         +0.01 (16.4 mm)
           the next 32, else the next
win128     the same among the next 128           319    433  52/1/243/82/55         +0.01 (16.7 mm)
win1000    the same among all left               294    407  27/1/243/82/54         +0.10, +0.10
                                                                                    (17.4 mm)
=========  ==============================  =========  =====  =====================  =============

In *m0hb* the repair left ``scan_in[0]`` short (``RSZ-0066`` Unable to
repair all hold violations): one ``HB4`` already stood between the port
and its input buffer. The second pass with ``BUFx2`` finishes it. Sizing
then took 530 of the 728 ``HB4`` down (448 to ``HB1``, 46 to ``HB2``,
36 to ``HB3``).

Tree-stage trials, top
----------------------

The same on the placed top of 1.0 (``make top-hold-trial``), each with
hold repaired to zero and the delay cells sized (5 ps floor not yet set).

=========  ==================================  =========  =====  ============  ===========
Trial      Scan order                          Endpoints  Cells  Hops across   Hop wire
                                                                 leaves
=========  ==================================  =========  =====  ============  ===========
1.0        as stitched (margin 10, HB4)            2,418  2,528  2,937         55.9 mm
mref       as stitched                             1,393  1,416  2,937         55.9 mm
mrefleaf   grouped by leaf, nearest first            611    636  1,187         194.1 mm
win32      nearest same-leaf among next 32           892    914  1,731         55.4 mm
win96      the same among the next 96                 819    842  1,573         55.3 mm
win256     the same among the next 256               769    792  1,353         54.3 mm
win1000    the same among all left                   726    750  1,187         51.3 mm
=========  ==================================  =========  =====  ============  ===========

(*mref* also moved every port delay by its reference register's offset from
the corner's mean, which was 0.1 ps; that change was dropped.) In
*win1000* the 750 cells are 372 on scan hops, 59 register to register and
319 from the update ports to their skid registers.

The flow
--------

Both levels now repair hold to zero (the bank keeps 10 ps on its ports, and
the top, after the builds of ``hold-rebuild``, 30 ps on its input ports),
take the ``HB`` delay cells with a second pass of ``BUFx2`` and size each
delay cell to its path (``flow/lib/hold_cells.tcl``), and walk each scan
chain again once the tree is built, taking the nearest flop left on the
same leaf before leaving it (``flow/lib/scan_leaves.tcl``, as in
*win1000*). The routed wires still move hold by a few ps: on the bank
built with margin 0 and no further step (trial r11, scan order as
stitched), 40 endpoints read -6.40 to -1.26 ps at FF, 28 of them without a
hold cell. The bank's final step therefore mends hold by
threshold-voltage swaps on its own extraction before the final database is
written (``flow/vue_bank/final.tcl``, with ``flow/lib/vt_hold.tcl`` taken
from the top's ECO): on that bank 298 swaps took the worst hold from -6.40
to +0.83 ps in the flow's session and to +2.00 ps at FF with the committed
SDC. On the first full build with this step, an HB1 left on an SRAM pin's
path read -0.51 ps at FF, which no swap could mend, so the bank's delay
cells are now sized down only as far as 5 ps of hold, as the top's are
(``HOLD_SIZING_FLOOR``). That build also showed that ``extract_parasitics``
rewrites the wires of the session it runs in: sign-off found 8,424 min-area
and 1,696 corner-spacing misses on the routed bank, and 5 wires of the
database missing from the GDS. The step now extracts in a session of its
own on a copy of the database and reads the result back.
