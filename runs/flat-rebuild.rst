Flat timing on the rebuilt levels, bank constraint set revision 2
=================================================================

``make flat-timing FLAT_TOP_VARIANT=base`` was run in OpenSTA on the routed
bank of commit c7863b9 (signed off, ``vue_bank-signoff``) and the rebuilt
top of commit aeddb0c with the clock on the west edge (``vue-rebuild``),
each with the flow's own final netlist and SPEF (the kit has one set of RC
rules, and the sign-off's extraction equals the flow's). The bank is read
once for each of the eight instances. Functional mode, both test inputs at
0, SS and FF side by side in sessions of their own, 4 threads each, about 4
minutes. This is the top before its ECO stage. Of the top's drivers, 2,070
have no parasitics (the trees' dummy clock loads, ties, the two unread
inputs ``apb_paddr[1:0]``), as in ``flat-routed``.

Bank port paths
---------------

Worst slack in ps through each instance's ports:

=========  ====  ===  ======  ==========  ==========  ===========  ===========
Instance   Side  Row  Place   In hold SS  In hold FF  Out hold SS  Out hold FF
=========  ====  ===  ======  ==========  ==========  ===========  ===========
u_bank0    west  0    end     109.1       29.7        173.6        90.8
u_bank1    east  0    end     117.6       37.4        163.8        64.3
u_bank2    west  1    centre  185.5       88.1        123.7        17.0
u_bank3    east  1    centre  188.9       89.4        144.2        6.4
u_bank4    west  2    centre  176.7       94.0        96.4         21.3
u_bank5    east  2    centre  176.1       95.7        140.6        39.7
u_bank6    west  3    end     146.3       60.3        148.7        64.0
u_bank7    east  3    end     161.5       68.5        142.2        47.5
=========  ====  ===  ======  ==========  ==========  ===========  ===========

Setup on the bank ports has at least 262 ps at SS (outputs of ``u_bank0``)
and 548 ps at FF. So flat setup and hold are met on every bank port path of
every instance, mirrored and not, centre and end, at both corners.

==========================  ====================  ====================
Item                        ``flat-routed``       This run
==========================  ====================  ====================
Bank input hold, SS         -39.7 ps (u_bank5)    +109.1 ps (u_bank0)
Bank input hold, FF         -54.6 ps (u_bank7)    +29.7 ps (u_bank0)
Bank output hold, FF        +26.3 ps              +6.4 ps (u_bank3)
Bank port setup, SS         +303 ps               +262 ps
Design worst setup, SS      -55 ps (sign-off)     -89.0 ps
Design worst hold, FF       -41 ps (sign-off)     -11.5 ps
Core skew, SS               93.9 ps               139.3 ps
Core skew, FF               94.3 ps               100.4 ps
==========================  ====================  ====================

Core skew
---------

Midpoint of early and late arrival at each register, in ps:

=========  ============  ============
Registers  SS            FF
=========  ============  ============
Top        420 to 494    276 to 360
Row 0      515 to 560    334 to 376
Row 1      476 to 521    293 to 334
Row 2      464 to 508    283 to 324
Row 3      482 to 526    307 to 348
=========  ============  ============

Core skew misses the 100 ps limit at both corners: 139.3 ps at SS, from
``u_link5/drn_data[11]`` (420 ps) to ``u_bank0/u_ports.drain_address[5]``
(560 ps), and 100.4 ps at FF. Two things add up. Row 0's banks came out
about 40 ps later than the other rows on the routed trunk, where the tree
stage had put them within 20 ps of the others (its offsets were 36/16 ps at
SS/FF against 16 to 28 ps for the other rows), and the top's own registers
spread over 73 ps at SS after routing against 53 ps at the tree stage. The
bank window of revision 2 covered the late row: its inputs keep 109 ps of
hold at SS and 30 ps at FF.

Other misses
------------

The design's worst setup is on ``drn_ready`` into the drain port register
(-89.0 ps at SS, 6 endpoints under 0 in the worst-path report), the path of
``vue-port-paths-trial``. The worst hold is -11.5 ps at FF inside the top's
crossbar (``u_crossbar.send_value[190]``), which the ECO stage repairs.

Next
----

Core skew needs the trunk to row 0 balanced on routed wires, not on the
placement estimate, and the top's register spread held after routing: an ECO
step on the routed clock nets that reads the extracted arrivals of each row
and of the top's leaves, and moves delay stages to match, or a trunk routed
on fixed upper-layer wires whose delay the tree stage can predict.
