Bank constraint set, revision 2
===============================

The bank constraint set (``constraints/vue_bank/func.sdc`` and
``shift.sdc``) has two revisions. Revision 1 was budgeted from the
floorplan and took the link registers and the bank's registers to share one
mean clock arrival. Revision 2 comes from flat timing of both routed levels
(``flat-routed``: the first routed top, flow of commit a9565e8, and the
routed bank of commit add9b78, each read with its sign-off SPEF, functional
mode, SS and FF each in a session of its own). It is the last revision, and
it holds unchanged for all eight instances.

Flat figures
------------

Worst slack in ps of the paths through each instance's ports, from
``flat_timing.rpt``:

=========  ====  ===  ======  ==========  ==========  ===========  ===========
Instance   Side  Row  Place   In hold SS  In hold FF  Out hold SS  Out hold FF
=========  ====  ===  ======  ==========  ==========  ===========  ===========
u_bank0    west  0    end     33.3        -12.7       78.3         33.5
u_bank1    east  0    end     17.9        -14.5       82.5         28.4
u_bank2    west  1    centre  -27.0       -15.0       133.9        52.3
u_bank3    east  1    centre  -34.7       -17.3       100.0        26.3
u_bank4    west  2    centre  -35.6       -24.4       119.3        53.8
u_bank5    east  2    centre  -39.7       -28.5       119.1        48.7
u_bank6    west  3    end     -22.0       -43.0       103.2        55.9
u_bank7    east  3    end     -20.4       -54.6       113.1        51.9
=========  ====  ===  ======  ==========  ==========  ===========  ===========

Setup was met on every bank port path, with at least 303 ps at SS (outputs
of ``u_bank2``) and 555 ps at FF. The launch-minus-capture clock skew of the
worst path of each port group ran from -81 to +36 ps at SS and from -64 to
+50 ps at FF on the inputs, and from -30 to +71 ps at SS and -32 to +60 ps at
FF on the outputs. The mean register arrivals of the rows at FF (row 3 about
30 ps after its link registers) show the cause: the top's bank trunk was
balanced at SS only, and its long wires speed up less at FF than the
register tree does.

Derivation
----------

Revision 2 states the clock alignment as a window that the top must meet at
both corners, instead of a single arrival:

* each bank's mean register arrival lies between 20 ps before and 45 ps
  after the mean arrival at its link registers, at SS and at FF;
* each link register lies within 25 ps of its bank's link mean.

The window covers the offsets seen in the flat run (about 30 ps late at FF,
a few ps at SS) with 15 ps to spare on the late side for the rebuilt top,
whose trunk is now balanced at both corners. The top-side figures are those
of revision 1: the link register's clock to QN and its inverter take 69 ps
at SS and 34 ps at FF, its setup is 16 ps and its hold 8 ps, the wire from
the link register to an input pin takes under 10 ps, and the wire and one
buffer from an output pin to the link register up to 34 ps. The window is
stated on mean arrivals, so the 5% derates on the clock paths that the two
sides do not share come on top: about 350 ps of them at FF (the link side
of the register tree and the bank trunk after their common point) and about
560 ps at SS, which cost 18 ps and 28 ps.

=================  ======  ======  ============================================
Budget (ps)        Rev. 1  Rev. 2  Revision 2 from the window
=================  ======  ======  ============================================
Input, latest      80      160     20 + 25 + 69 x 1.05 + 10 + 28 = 155 (SS)
Input, earliest    30      -60     34 x 0.95 - 45 - 25 - 18 = -56 (FF)
Output, latest     50      150     16 + 34 + 45 + 25 + 28 = 148 (SS)
Output, earliest   -10     -75     -(8 + 20 + 25 + 18) = -71 (FF)
=================  ======  ======  ============================================

The earliest input arrival moves by 90 ps, which covers the worst flat miss
of 54.6 ps at FF with the derate counted and 15 ps to spare for the rebuilt
top. The latest figures cost nothing in the bank, whose port paths had over
450 ps of setup to spare. Shift mode keeps half the shift period as its
latest figures and takes the functional earliest ones, since the same link
registers and trees serve both modes. The scan inputs keep their functional
latest figure (half the core period) and take the same earliest one.
``scan_en`` and ``scan_mode`` keep the earliest arrival of revision 1 (0
ps): they change only between shift and capture, and -60 ps on ``scan_en``
asked the hold repair for delay in front of the SE pin of every flop, which
it could not give (-47 ps left at an SE pin, and the port registers' own
misses of up to -27.5 ps unrepaired). That run was stopped at its global
route as well.

A first set (inputs -40 to 125 ps, outputs -55 to 120 ps) left the derate
out. It was found before the bank's final route, which was stopped after
its global route and started again from synthesis on the set above.

Cost and skew
-------------

Two banks at the two ends of the window, with their link registers at the
same mean, stand 65 ps apart, which leaves 35 ps of the 100 ps core skew for
the spread inside a bank. The window is a bound for timing, not a target,
and the trunk aims every row at its middle, so flat timing checks the core
skew on its own.

What follows
------------

The bank's hold repair now works against -60 ps on every input and -75 ps on
every output, which covers the shift mode's 0 ps as well, so the flow no
longer overrides the input minimum for shift. The top's bank trunk
(``bank_clocks.tcl``) places each row's delay stages toward the window's
middle, judged at SS and FF together, and reports any row outside it. Flat
timing on the rebuilt levels is the check that the window holds.
