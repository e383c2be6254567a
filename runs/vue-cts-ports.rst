Top tree stage: port paths, hold delays and shift paths
=======================================================

The rebuilt top (``vue-rebuild``) missed setup at sign-off on ``drn_ready``
into the drain port register (-40.4 ps at SS), hold on 12 crossbar endpoints
(-11.5 ps at FF) and slew on 6 pins, and flat timing read core skew of
139.3 ps at SS (``flat-rebuild``). Its routed database was read again before
any change, and the top's flow was then changed and judged at the tree stage,
four times on one placement, before the route was started. Every figure below
is the flow's own view of ``4_cts.odb``: placement parasitics, the
functional constraints with ``scan_en`` held at 0, both corners in one
session.

What the routed top showed
--------------------------

* ``drn_ready``: the 64 drain port registers stood between 70 and 230 um
  south of their pins (y 433 to 594 um, pins at 664 um), drawn along the
  spine toward the buffer's 20 entries, and the enable's fan-out took five
  buffers.
* Slew: the six pins over the 320 ps limit sit on two-pin nets of 150 to
  180 um, routed on M3 along the spine, as the global route's guides had
  them. Their extracted capacitance ran about 40% over the estimate (33.9 fF
  against about 24 fF on ``net5963``), while a fit over 4,242 routed nets
  gave per-layer values close to the platform's; the spine's M3 is densely
  packed. The post-route repair had held them at 256 ps (20% margin).
* Core skew: on the routed trunk the south segments came out about 10 ps
  slower each than their tree-stage estimate, and one of them took a 30 um
  detour (M4, M6 and M7 jogs), so row 0 ended 40 to 52 ps after the other
  rows. The global route already showed 30 ps of it.
* Hold: threshold-voltage swaps alone (``eco.tcl``, see below) cleared all 12
  misses on that database with 15 swaps, by the ECO's estimate on the flow's
  extraction.

Tree-stage trials
-----------------

All on the placement of this session's run (drain port fence in place).

===============================================  ========  =========  ========  =========  ========
Trial                                            Worst     Total      Drain     Update     Hold
                                                 setup     setup      port      ports      (FF)
===============================================  ========  =========  ========  =========  ========
A: fence for the drain port register             -116.0    -7,107     -44.3     -116.0     +6.9
B: A, hold delays kept off shared port nets      -27.9     -836       -27.9     -2.8       +0.7
C: B, tree buffers every 60 um (150 before)      -36.6     -482       -36.6     -15.3      +6.1
D: C, shift paths at the shift period            -11.2     -38.6      -11.2     -10.4      -14.1
===============================================  ========  =========  ========  =========  ========

(ps; the update ports' hold is the worst of D's hold column.)

Three more placements were made after D's route had shown overflow
(``vue-route-s5``), each run from global placement to the tree stage, and
then through a global route alone (reserves of ``vue-route-s5`` attempt 2):

===============================================  ========  =========  ========  =========  ========  ==========
Trial                                            Worst     Total      Drain     Update     Hold      Global
                                                 setup     setup      port      ports      (FF)      route
===============================================  ========  =========  ========  =========  ========  ==========
D without the drain port fence                   -45.7     -1,735     -45.7     -7.9       +9.0      no overflow
D with the fence as an inclusive region          -11.2     -38.6      -11.2     -10.4      -14.1     overflow
E: the fence without the next-word register      +0.1      0          +56.6     +12.2      +0.9      3 gcells
F: E with the ingress fence 100 um tall (60)     +1.9      0          +70.7     +1.9       +5.7      no overflow
===============================================  ========  =========  ========  =========  ========  ==========

The inclusive region placed exactly as the exclusive one did. In E the
next-word register and the buffer's entries are free, and the entries stay
south of the port register; every path meets at the tree stage in the flow's
own view. E's three overflowing gcells lie just inside bank 0's spine edge
(x 74.1 to 74.7 um, y 146 and 162 um), on spine nets (a repair buffer's net
and a hash stage's scan hop) that the router sent into gcells of no capacity.
E's global route with its repairs (flow variant pv3) then took 20 min in
all, against 60 min on ``vue-rebuild``: the repair of setup and hold after
the route worked on 42 setup endpoints for 8 min 18 s (51 min before), and
its incremental routes took 16 and 19 s; the row balance found the rows at
3, 7, 11 and 11 ps and left them. Its detailed route was stopped for F.

F lets the ingress hash stages spread over 100 um of spine instead of 60,
beside the gcells where E overflowed; its global route alone took 1 min
23 s with no overflow (GP of 2 min 30 s, tree stage 3 min 45 s). F's fences
are the ones now in the flow (``regions.tcl``, commit d397064), and the
incremental routes take ``-allow_congestion`` (``global_route.tcl``), so
that a few gcells over would go on to the detailed router instead of
stopping the flow.

A. The drain port register, the next-word register and the taken flag stand
   in a 24 x 8.6 um fence under the drain pins (``regions.tcl``). The path
   then spans one buffer, but hold repair had put a 131 ps delay cell
   (HB4xp67) right behind ``drn_ready``'s input buffer, shared by its four
   loads, and a 119 ps one behind ``upd2_valid``'s.

B. Each register data pin behind an input buffer that also drives logic gets
   a buffer of its own (256 of them, the update lanes' skid registers), and
   the port nets and the input buffers' nets that drive no register data pin
   are held by ``setDoNotTouch`` through the tree stage's hold repair and the
   repairs after the global route (``port_nets.tcl``). Hold delays then go on
   the branches that need them.

C. ``CTS_BUF_DISTANCE`` 60 instead of 150 um (``pre_cts.tcl``). The
   branches up the spine had run up to 170 um unbuffered, and the drain port
   register's leaf came 18 ps before the mean at SS and 32 ps after it at FF.
   The register spread fell from 53 to 44 ps at SS; the port paths did not
   gain, but total setup fell by 40%, and it was kept.

D. The flow leaves ``scan_en`` and ``scan_mode`` free so that hold repair
   sees the shift paths, and it had timed those paths at 889 ps: the chains'
   hops between banks and scan ports read down to -413 ps, and the tree
   stage's setup repair worked on 119 endpoints, nearly all of them shift
   paths. ``shift_paths.tcl`` moves the setup check of every path into a
   scan data pin (SI, a bank's ``scan_in``) or a ``scan_out`` port to the
   eleventh edge (within the 10 ns shift period of ``shift.sdc``) and keeps
   the hold check at the launching edge. It applies to the flow's sessions
   only; sign-off does not read it. The setup repair then found 25
   violating endpoints instead of 119.

After D, the update port registers' hold (-14.1 ps at FF on lane 0) and
setup (-10.4 ps at SS on lane 3) pull against each other: hold repair left
them (RSZ-0064), since a delay on their D path would break setup. Two things
of the flow's own view make both look worse than sign-off will read them.
With both corners in one session, ``at_mean_arrival`` chooses one reference
register for both corners, the one whose worst offset from the corner's
mean is least; here that register (``u_ingress3.u_hash.skid_data[0]``,
behind a clock gate) stood about 24 ps after the mean at SS and 12 ps
before it at FF. Sign-off times one corner at a time with a reference at
that corner's mean. On ``vue-rebuild`` the same effect read -64.0 ps on
``drn_ready`` in the flow's view against -40.4 ps at sign-off.

Run D went on to the global route (``vue-route-s5``), which overflowed.

Bank rows after the global route
--------------------------------

``row_balance.tcl`` sets the rows again on the global route's parasitics
(``global_route.tcl``, as ``POST_GLOBAL_ROUTE_TCL``): a row later than the
rows' mean offset by more than half its last delay stage loses it, one more
than 20 ps before gains one, and a row still more than 8 ps off takes one of
its own trunk cells a threshold-voltage step faster or slower, which keeps
the cell's outline and routes. The ECO stage runs the same balance with
swaps alone on the extracted layout. On the previous routed top (global
route run again, then the balance) the rows went from 9, -11, -4 and 13 ps to
9, -2, -4 and 5 ps; with the ECO's swaps on its extraction from 58, 8, 2 and
26 ps to 41, 18, 20 and 26 ps, where row 0 ran out of cells to swap.
