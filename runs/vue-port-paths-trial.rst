Port paths of the top: a drain port gate and a port-register offset
===================================================================

After the global route of the rebuilt top (flow of commit aeddb0c, the
bank of commit c7863b9), setup missed on two groups of port paths,
read with the functional constraints on the global route's parasitics:

=====================================  ==========  ==========
Endpoints                              Count       Worst
=====================================  ==========  ==========
Drain port register (``drn_ready``)    64          -67.6 ps
Update port registers                  97          -17.8 ps
=====================================  ==========  ==========

Each budget counts from the registers' mean clock arrival. On the update
path the reference register was clocked 94 ps after the port register
(launch late, capture early), of which the derates take about 50 ps and the
port register's own earlier arrival the rest. The ``drn_ready`` path reaches
64 flops' load selects through a pin buffer, the advance logic and a tree of
five buffers (381 ps at SS).

A trial in a separate tree tried two changes together, to the tree stage:

* the drain port register loads through a clock gate of its own, so that
  ``drn_ready`` drives one gate enable;
* the skew trim gives leaves that clock the update and drain port registers
  a target 20 ps after the others (sign-off allows port registers within
  30 ps of the mean).

The testbench passed on the changed RTL (``signoff run --only
lock,design,bench``, 15 of 15 items). At the tree stage the trial was worse:

=====================================  ==========  ==========
Tree stage, placement parasitics       Rebuilt     Trial
=====================================  ==========  ==========
Worst setup                            -50.3 ps    -88.2 ps
Total setup                            -1,662 ps   -1,737 ps
Drain port                             -50.3 ps    -50.1 ps (gate enable)
Update ports                           +9.6 ps     -88.2 ps
=====================================  ==========  ==========

The new gate's clock pin sits high in the tree (274 ps at SS, against about
450 ps at the registers), since the tree builder balances a gate with the
depth of its own branch below it, so its enable is due about 150 ps before a
flop's input would be. The port-register offset did move the update port
registers' clock later by about 17 ps, but the trial's placement gave the
update path 140 ps more wire than the rebuild's, which shows that these
paths follow the placement of the port logic more than the clock. Neither
change was kept. The next step is to place the update and drain port logic
by fences against its pins, so that the paths no longer vary from run to run.

Second trial: fences for the port logic
---------------------------------------

A second trial in the separate tree left the RTL and the skew trim as they
are and added fences: each update lane's port register and skid buffer in a
box of the south strip under the lane's pins (about 20 x 23 um), and the
drain buffer with its port register in an 80 x 18 um box of the north strip
under the drain pins. Global placement converged in 4 min 39 s. At the tree
stage, with placement parasitics:

=====================================  ==========  ==========
Tree stage, placement parasitics       Rebuilt     Fences
=====================================  ==========  ==========
Worst setup                            -50.3 ps    -124.2 ps
Total setup                            -1,662 ps   -6,954 ps
Drain port                             -50.3 ps    -20.6 ps
Update ports                           +9.6 ps     -124.2 ps
Hold, worst (FF)                       +1.6 ps     +5.1 ps
=====================================  ==========  ==========

The drain fence helped its path by 30 ps. The lane fences made the update
paths much worse, and the register tree came out later (474 to 534 ps,
with no root stage), so neither result can be read on its own yet; the
update lanes' fences also keep the ports' input buffers outside, since
buffers join no group. Not kept.
