Repeatability of the top's flow
===============================

The top ``vue`` of release 1.1 was built twice from the same placed
database, in the first attempt of the release run (commit 34e3364) and in
the release run itself (commit 4f09336), both on 14 threads. The top's
stage input hashes (``top-*.sha256``) are equal in the two builds through
the final stage, and ``3_place.odb`` is byte-identical. Every later database
differs in bytes, and the routed tops had 163 and 155 hold misses at FF
before the ECO's swaps (``signoff-release-1.1``). This record finds where
the two builds part and why.

Where the builds part
---------------------

We read each database of both builds in OpenROAD and wrote its DEF, its
Verilog, a list of every cell and net with its master, place, orientation
and database id, and the guides of every net. Paths and dates were left
out.

==============  ======  ===========================  ================  ==========================
Database        Bytes   Cells, places, connectivity  Database ids      Order and wires
==============  ======  ===========================  ================  ==========================
``3_place``     same    same                         same              same
``4_1_cts``     differ  same as sets                 167 cells, nets   pins of ``net11747``
``5_1_grt``     differ  same as sets                 167 cells, nets   guides of ``net11747``
``5_2_route``   differ  same cells                   167 cells, nets   wires of 12,401 of 28,503 nets
``5_route``     differ  same cells                   167 cells, nets   as ``5_2_route``
``6_final``     differ  same cells                   167 cells, nets   as ``5_2_route``
==============  ======  ===========================  ================  ==========================

The tree stage (``4_1_cts``) is the first whose content differs. Its cells,
masters, places and nets are the same as sets, and its log matches line for
line apart from paths and times. What differs is which database id each of
the 256 ``port_split`` buffers and their output nets took, and the order of
the two loads on one net, the output of hold cell ``hold11761``:

::

   first attempt:  - net11747 ( port_split_26 A ) ( _23106_ B ) ( hold11761 Y ) + USE SIGNAL ;
   release run:    - net11747 ( _23106_ B ) ( port_split_26 A ) ( hold11761 Y ) + USE SIGNAL ;

The global route kept the guides of every net the same as sets and laid
those of ``net11747`` in its pin order, which moved three lines of
``route.guide`` (line 213,739). The detailed router then counted one more
guide region on each of M1 to M3, and its passes went apart from there:

::

   [INFO DRT-0036] M1 guide region query size = 71341.     (first attempt)
   [INFO DRT-0036] M1 guide region query size = 71342.     (release run)

Cause
-----

The scan walk (``flow/lib/scan_leaves.tcl``) regroups the chains after the
tree is built and removes the buffers that served only a hop, 171 of them
on this top:

::

   [INFO FLW-0943] Scan chains regrouped by clock leaf: 5163 flops, hops across leaves 2983 -> 1213, hop length 55880 -> 52556 um, 171 hop buffers removed.
   [INFO FLW-0977] 256 register loads of input buffers given a branch of their own.

It put the buffers in order with ``lsort -unique`` on their Tcl handles.
A handle carries the object's address (``_189346de60550000_p_odb__dbInst``),
so the sort follows the memory layout of the session. The kernel randomizes
the heap's place on each run, and the checkout's path and the thread count
shift the layout as well. Sorted in three sessions on the same database,
the 171 buffers came in three orders (the sixth to eighth names were
``place7968 place8089 place8054``, ``place7979 place7968 place8089`` and
``place8089 place8054 place9320``), and in one order twice with the
randomization off.

The walk destroys the buffers in that order, and odb hands the freed ids to
the next cells and nets made, which are the ``port_split`` buffers of
``port_nets.tcl`` (171 of the 256 reuse a freed id). The buffers keep their
names and places, and only their ids move. The ids then decide an order in
the hold repair, which connected the loads of a new delay cell by ascending
pin id, while a net lists its pins newest first:

==================  ======================  ======================
Pin                 First attempt (id)      Release run (id)
==================  ======================  ======================
``port_split_26``   cell 28903, A 140897    cell 1353, A 6231
``_23106_/B``       35322                   35322
Listed first        ``port_split_26/A``     ``_23106_/B``
==================  ======================  ======================

Experiments
-----------

We ran the tree stage alone (ORFS ``do-4_1_cts``) on the release run's
placed top in two checkouts of commit eef00a0, whose tree-stage inputs hash
as the release run's and whose paths differ in length (``a`` and
``bbbbbb``), on 4 threads unless noted. Address randomization
was turned off with ``setarch -R`` where the table says so. The checksum is
the one ORFS prints in its log. Every run's log matched the release run's
line for line apart from paths and times.

=================  ========  =======  =============  =============  ========================
Run                Checkout  Threads  Randomization  Scan walk      ``4_1_cts`` (sha1)
=================  ========  =======  =============  =============  ========================
``repeat-cts-a1``  a         4        on             as released    ae5262897b8a4127bdae
``repeat-cts-a2``  a         4        on             as released    ae5262897b8a4127bdae
``repeat-cts-b1``  bbbbbb    4        on             as released    f9cf5a79dfedc6c76bbc
``repeat-cts-b4``  bbbbbb    4        on             as released    bde868a34824dee10ae7
``repeat-cts-b2``  bbbbbb    1        on             as released    50a3172cd6df608a948a
``repeat-cts-a3``  a         4        off            as released    41f889f7494bade93d18
``repeat-cts-a4``  a         4        off            as released    41f889f7494bade93d18
``repeat-cts-b3``  bbbbbb    4        off            as released    153a2589027b5a82314f
``fixed-cts-a1``   a         4        on             chain order    672056d428ac9243d4f6
``fixed-cts-a2``   a         1        on             chain order    672056d428ac9243d4f6
``fixed-cts-b1``   bbbbbb    4        on             chain order    672056d428ac9243d4f6
``fixed-cts-b2``   bbbbbb    4        off            chain order    672056d428ac9243d4f6
=================  ========  =======  =============  =============  ========================

As released, the stage gave six databases in eight runs. With the
randomization on, two runs in checkout ``a`` repeated and two in
``bbbbbb`` did not. With it off, two runs in ``a`` repeated and the two
checkouts still differed, so the path alone moves the result. Equal thread
counts do not make the top repeat. Each of these databases put 155 to 166
of the ``port_split`` buffers on other ids than the release run's. Their DEF
matched the first attempt's as written, ``net11747`` included, so the order
of that net's pins is a matter of chance on each build. With the scan walk
taking its buffers in chain order, the four runs gave one database, byte
for byte, across both folders, 1 and 4 threads and the randomization on or
off.

The global route (ORFS ``do-5_1_grt``, 4 threads) ran on the patched tree
stage in both folders (``fixed-grt-a1``, ``fixed-grt-b1``). The two DEFs,
netlists, id lists, guides and ``route.guide`` files are the same, and the
guides and DEF are also the first attempt's, so the global route follows
the content alone. The databases still differ, by 28 bytes in size. In
the two, 36 cells that the stage's repairs had added or resized
(``wire12774``, ``load_slew12882``, ``place8250`` and others) carry other
pin-access indexes, while their access points stand at the same places on
the same layers. This comes from the tool. The detailed router's pin
access, which the ORFS global route step runs with ``pin_access`` and again
in the incremental routes after its repairs, numbers the new pin-access
classes in an order that varies from run to run. Two runs of
``pin_access`` alone on the tree-stage database, 4 threads each, gave the
same bytes. The detailed
route step computes its own pin access (``DRT-0165`` to ``DRT-0166``), so
we expect no effect on the wires, but that was not tested.

Fix
---

The scan walk takes the hop buffers in the order in which it met them on
the chain, each once, keyed by name:

::

   set unique {}
   foreach inst $hop_buffers {
     dict set unique [$inst getName] $inst
   }
   set hop_buffers [dict values $unique]

The walk is a floorplan input of the top by the stage hash rule (every
``flow/lib`` file is) and a tree-stage input of the bank, so the next build
redoes the top from its floorplan and the bank from its tree stage. The bank
removed 3 hop buffers in both builds and repeated to the byte, but it had
the same exposure. ``vue_port_nets`` also sorts handles (``lsort -unique``),
but only to set the nets' do-not-touch flags, which does not depend on the
order.

How far apart two builds land
-----------------------------

The two builds of release 1.1 differ from the detailed route on. The ECO
figures of the first attempt come from trial ``eco3``, the ECO stage of
commit 4f09336 on the first attempt's routed top, checked by sign-off with
``--only slack,clocks``.

=========================================  =============================  =============================
Figure                                     First attempt                  Release run
=========================================  =============================  =============================
Detailed route markers, passes 0 to 4      7,947, 859, 296, 8, 0          8,045, 800, 339, 17, 0
Wire length, vias                          450,293 um, 280,116            450,261 um, 280,067
Setup at SS before the ECO's swaps         1 endpoint, -7.09 ps           2 endpoints, -14.47 ps
Hold at FF before the ECO's swaps          163, -27.11 ps                 155, -26.41 ps
Cells swapped for hold                     179                            187
ECO hold cells                             14 (``eco3``)                  15
Setup at SS, sign-off                      +5.50 ps (``eco3``)            +5.17 ps
Hold at FF, sign-off                       +2.81 ps (``eco3``)            +3.10 ps
Clock skew, port skew (sign-off)           76.6 ps, 32.5 ps (``eco3``)    76.0 ps, 34.1 ps
=========================================  =============================  =============================

The spread is small against the margins, but the hold-cell count of the
top, which stands open against its target, moves by a few cells from build
to build.

Not run
-------

The detailed route was not run in the experiments, with or without the fix
(about 20 minutes and 19 GB on 14 threads). So it is not shown that the
patched flow repeats through the detailed route and the ECO, nor whether
the detailed router's result depends on database ids alone when no pin
order changes. The patch is in the flow since commit 7fcc038.

With the patch and the new clock steps of release 1.2, the rebuild's tree
stage on 14 threads (``base``) and trial g on 6 threads in another variant
folder wrote byte-identical ``4_1_cts.odb`` files (md5 0082639f), and the
bank, rebuilt from its tree stage with the patch, came out byte-identical to
release 1.1's routed bank (``6_final.odb`` md5 b1b9c21f, views unchanged). The pin-access variation of the
global route step was seen in one pair of runs on 4 threads. The two
release builds also differ in size by 28 bytes at that stage, with the same
pin-access indexes, and that difference was not traced.

Release 1.2
-----------

The release run of 1.2 and a second build of its top from the same placed
database, both on 14 threads in two folders, wrote the same bytes at every
stage from ``4_1_cts`` through the detailed route and the ECO stage; only
the dates in the SPEF and the GDS differ (``signoff-release-1.2``). So the
patched flow repeats through the detailed route, and the pin-access
variation seen above did not recur.
