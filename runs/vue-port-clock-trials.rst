Trials on the update ports' capture clock
=========================================

Release 1.1's update-port capture registers came up to 24 ps (skid
registers) and 34 ps (port registers) after the top's mean at FF once
routed, and its input ports kept 30 ps of hold margin in the flow
(``vue-port-clock``). Each trial below reran the top's tree stage on release
1.1's placed top (``3_place.odb``, byte-identical to the release run's) with
``make top-hold-trial TRIAL=name``, at 4 or 6 threads, and was judged by the
hold census and ``make top-port-clock`` on its ``4_1_cts``. Every trial kept
the input ports' flow hold margin at 10 ps.

Results at the tree stage
-------------------------

Port registers are the latest register or gate behind an update port or
``drn_ready``, ps after the top's mean. Hold cells are the census's scan,
register-to-register and other classes (the last holds the input ports).

=====  ==================================================  ===========  ===========  ==================  ===========
Trial  Change                                              Port regs    Port regs    Hold cells          Trim cells,
                                                           SS           FF           scan/reg/other      late leaves
=====  ==================================================  ===========  ===========  ==================  ===========
1.1    release 1.1's tree stage (30 ps margin)             +12.98       +20.79       323/131/843, 1,297  377, 18
a      port leaves 20 ps early; gate clusters 30 um        +14.87       +24.70       318/87/450, 855     321, 25
b      a, with repair_clock_nets at 60 um on every net     not timed    not timed    stopped             633, 72
c      a, with repeaters on the whole gate tree            not timed    not timed    stopped             621, 65
d      port leaves 30 ps early, late ones lifted a level   not timed    not timed    358/18/735, 1,111   309, 56
e      a, with the scan walk in chain order                +14.87       +24.70       318/87/450, 855     321, 25
f      e, with a branch of their own for late port leaves  +0.84        +0.51        326/30/373, 729     326, 16
g      f, with repeaters on the skid gates' clock          +0.91        -0.07        331/72/346, 749     410, 22
=====  ==================================================  ===========  ===========  ==================  ===========

Trial g is the flow as committed (``flow/vue/cts.tcl``, ``skew_trim.tcl``,
``gate_wires.tcl``).

What each trial showed
----------------------

Gate clusters (a). The tree builder's macro tree, which carries the 38 clock
gates, took the new diameter and built the same tree. Its clusters and
buffers were identical to release 1.1's:

.. code-block:: text

   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 30.0 um.
   [INFO CTS-0019]  Total number of sinks after clustering: 10.

The 20 ps early target on the port leaves did its part at SS: the skid
registers came 16 to 22 ps before the mean, and the input-port class fell
from 843 to 450 cells. The port registers of lane 0 stayed late, 25 ps at FF,
because they hang on ``clkbuf_4_0__f_clk_regs``, which drives 21 leaf
buffers over 141 um, and no leaf of theirs was early enough to trim.

Repeaters on every clock net (b) and on the whole gate tree (c). Both
spread the tree, and both were stopped at the tree stage:

.. code-block:: text

   b  [INFO RSZ-0048] Inserted 60 buffers in 39 nets.
   b  [INFO FLW-0959] Skew trim: ... 633 buffers toward 489 ps. Register arrivals at SS 457 to 720 ps (263 ps spread, before 239), mean 494 ps; 72 leaves over 20 ps late.
   c  [INFO FLW-0962] Gate tree: 21 buffers on long wires.
   c  [INFO FLW-0957] Moved 8 of 38 clock gates up the tree. Gated registers late by 42 ps on average, 136 ps at most (before: 47, 133).

Holding the register tree with dont_touch, so that ``repair_clock_nets``
would reach the gate tree alone, stopped it: ``[ERROR RSZ-3006] Failed to
insert buffer before loads for net clk``.

Lifting a late leaf to an ancestor net (d) loaded that net and made the
leaves under it late: 56 leaves over 20 ps late, and 735 cells in the
input-port class.

A branch of its own (f). Late port leaves were grouped by their parent net,
and each group was given a buffer half way between its leaves and the
driver of the parent's input. 53 leaves got 9 branches, and every port
register came within 1 ps of the mean or before it at both corners.

Repeaters on the skid gates' clock (g). The 126 um run of M5 in front of
``clkbuf_leaf_8_clk`` got two repeaters, and the two delay buffers that
the tree builder had put on the same path were bypassed:

.. code-block:: text

   [INFO FLW-0962] 4 port gates: 6 repeaters on long wires, 2 delay buffers bypassed.
   [INFO FLW-0961] Skew trim: 40 late port leaves given 8 branches of their own.
   [INFO FLW-0930] Hold delay cells: 616 sized down, 131 kept; HB3 127, HB4 131, HB1 259, HB2 230.

Lane 0's skid branch then ran ``max_length9678`` (y = 216.5 um),
``gate_wire_0`` (176.0), ``gate_wire_1`` (133.1), ``clkbuf_leaf_8_clk``
(100.4) and the gate (47.0), no wire longer than 45 um. Lane 2's gate took
a repeater of its own and no bypass, so its skid registers stand at the
mean (-2.6 to +0.9 ps at SS) rather than 20 ps before it, and most of the
input-port class's 346 cells sit on lane 2.

Trial e's global route (the only trial routed this far) found 471 hold
endpoints and added 219 cells there (release 1.1: 128 endpoints). Trials a
to g were not routed in detail. The routed result of the committed flow is
in the run record of the rebuild.
