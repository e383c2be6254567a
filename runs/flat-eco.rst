Flat timing: the rebuilt top with the ECO stage's swaps
=======================================================

``make flat-timing`` (``scripts/flat_timing.tcl`` in OpenSTA, one session a
corner) on the signed-off bank (flow commit c7863b9) and the top of
``vue-rebuild`` (flow commit aeddb0c) after ``eco.tcl`` of this pass in
swaps-only mode (``TOP_ECO_SWAPS_ONLY=1``): 10 bank trunk cells and 15 cells
on hold paths changed threshold voltage, and no wire moved. The top's netlist
and extraction are the ECO variant's (``build/vue/results/asap7/vue/eco``,
the flow's extraction of the unchanged wires); the bank's are its flow's.
Functional constraints, revision 2 of the bank constraint set.

==========================  ====================  ====================
Figure                      ``flat-rebuild``      This run
==========================  ====================  ====================
Bank input setup, SS        +262 ps or more       +273.1 ps (u_bank1)
Bank input hold, SS         +109.1 ps             +137.6 ps (u_bank0)
Bank output setup, SS       met                   +280.3 ps (u_bank6)
Bank output hold, SS        met                   +123.5 ps (u_bank4)
Bank input hold, FF         +29.7 ps              +39.3 ps (u_bank0)
Bank output hold, FF        +6.4 ps               +10.7 ps (u_bank3)
Design worst setup, SS      -89.0 ps              -90.2 ps (drn_ready)
Design worst hold, FF       -11.5 ps              +0.07 ps
Core skew, SS               139.3 ps              116.6 ps
Core skew, FF               100.4 ps              91.5 ps
==========================  ====================  ====================

Clock arrival, midpoint of early and late, in ps:

=========  ============  ============
Registers  SS            FF
=========  ============  ============
Top        420 to 494    276 to 360
Row 0      482 to 533    325 to 367
Row 1      490 to 535    297 to 339
Row 2      492 to 537    292 to 334
Row 3      482 to 526    307 to 348
=========  ============  ============

The swaps brought the rows within 11 ps of each other at SS (row 0 had been
about 40 ps later than the rest), and core skew fell by 22.7 ps at SS; at FF
row 0 still comes 34 ps after row 2, since a threshold-voltage swap speeds a
cell alike at both corners while the late row's extra delay is in its wires.
Core skew still misses at SS: from the top's earliest registers
(``u_link5/drn_data[11]``, 420 ps, in the link strips) to the banks' latest
(``u_bank5/u_ports.drain_address[5]``, 537 ps). The banks now sit 25 to 45 ps
after their links' mean (the balance's target is held inside the window's
middle 25 ps). Either the top's earliest leaves go later or the rows go
earlier at SS, where the window's early edge and the banks' output hold at
FF (+10.7 ps) bound the second.

The worst design setup is the ``drn_ready`` path of the sign-off record.
