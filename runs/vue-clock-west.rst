Top clock entry on the west edge, tree stage
============================================

The first routed top (``vue-final``) had a register tree about 640 ps deep
at SS. The clock entered at the south edge, so the bank trunk ran 332 um to
the middle of the spine and another 227 um back out to rows 0 and 3, and the
register tree waited for it with six delay stages at its root. Each port
budget counts from the registers' mean clock arrival, and the 5% derates on
that depth cost about 65 ps on every port path.

This run moved the clock port to the west edge in the channel between rows
1 and 2 (``floorplan.tcl``) and started the bank trunk there
(``bank_clocks.tcl``), with the rows balanced toward the middle of the bank
constraint set's window at SS and FF together. It is a trial on its own
flow variant (``clk``), on the flow of commit 6583a27 with the routability
mode of global placement off, taken to the tree stage with the earlier
bank's views (commit add9b78, mean register arrival 220 ps at SS and 137 ps
at FF), 5 threads.

Tree
----

From the tree step's log::

   [INFO FLW-0958] Register clock arrivals at SS: 380 to 467 ps, mean 410 ps.
   [INFO FLW-0959] Skew trim: 0 late leaves moved to an earlier branch, 702 buffers toward 442 ps. Register arrivals at SS 427 to 475 ps (49 ps spread, before 87), mean 445 ps; 16 leaves over 20 ps late.
   [INFO FLW-0954] Bank rows before delay stages, slow/fast offsets in ps: 57/31, -38/-40, -36/-36, 52/27.
   [INFO FLW-0955] 2 delay stages at the register tree's root, offsets -9/-12, -104/-83, -102/-79, -13/-16 ps.
   [INFO FLW-0956] Bank row 0: 1 delay stages, banks 35 ps slow and 11 ps fast after their links.
   [INFO FLW-0956] Bank row 1: 5 delay stages, banks 40 ps slow and -1 ps fast after their links.
   [INFO FLW-0956] Bank row 2: 4 delay stages, banks 17 ps slow and -11 ps fast after their links.
   [INFO FLW-0956] Bank row 3: 1 delay stages, banks 30 ps slow and 8 ps fast after their links.

Every row lies inside the window (20 ps before to 45 ps after the link
registers) at both corners. Each delay stage adds about twice as much at SS
as at FF, so the rows with more stages spread further between the corners.

Clock arrivals in ps after timing repair, placement parasitics, read with
the functional constraints (the bank's spread from its own tree stage,
208 to 242 ps at SS and 127 to 160 ps at FF):

=====================  ==================  ==================
Item                   SS                  FF
=====================  ==================  ==================
Top registers          478 to 530          307 to 363
Bank clock pins        295 to 321          178 to 199
Bank registers         503 to 563          304 to 359
Core skew, estimated   85                  59
=====================  ==================  ==================

Against ``vue-final``, the register tree is about 140 ps shallower (mean
about 500 ps against 640 ps at SS), and 2 root stages replace 6.

Port slack
----------

Worst slack in ps at the tree stage with the functional constraints
(``cts_sta``), before and after the change to hold repair described below:

=======================  ==========  ==========
Item                     First tree  Second tree
=======================  ==========  ==========
Setup, worst (SS)        -31.4       +3.3
Setup, total (SS)        -472.8      0
Update input setup       -31.4       +8.9
Drain output setup       +3.3        +3.3
Hold, worst (FF)         +4.6        +4.5
Hold buffers             2,445       2,469
=======================  ==========  ==========

The first tree's worst paths were the update inputs into their port
registers. Each carried a 145 ps delay cell (``HB4xp67``) between the port
and its input buffer, which hold repair had put there for the short branch
into the skid register, and which delayed the branch into the port register
with it::

   400.00  924.22 ^ input external delay
   145.14 1082.73 ^ hold8820/Y (HB4xp67_ASAP7_75t_R)
    45.91 1128.64 ^ input295/Y (BUFx2_ASAP7_75t_L)
   ...
                  -31.42   slack (VIOLATED)

The tree step now marks the input ports' nets untouchable during hold
repair (``cts.tcl``), so that the delay goes behind the input buffer onto
the branch that needs it. The second tree met setup with no other change.

Global placement took 4 min 36 s with the routability mode off, against
14 min 8 s in ``vue-final`` (25 minutes for the whole placement step before,
about 10 now).

Not checked here
----------------

The trial used the earlier bank's views and placement parasitics. The
rebuilt top on the revised bank, its routed timing and flat timing are the
runs that decide.
