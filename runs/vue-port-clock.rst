Clock arrival at the update ports' capture registers (release 1.1)
==================================================================

The update ports and ``drn_ready`` are captured by the port stage of each
ingress lane (``u_ingressN.u_port``: ``out_data``, ``skid_data``, the valid
and ready flags, and the skid gate ``u_skid_gate.u_icg``) and by the drain
output register (``u_drain_output``). ``make top-port-clock``
(``scripts/port_clock_branch.tcl``) finds every register and clock gate
behind those ports, through combinational cells, and gives each one's clock
arrival at one corner a session, as the midpoint of early and late, against
the session's mean over the top's registers. We ran it on release 1.1's
tree stage (``4_1_cts``, placement estimate with the flow's wire model) and
on its routed top after the ECO (``eco/6_final``, the flow's extraction,
which is the sign-off's with another path divider)::

   make top-port-clock TOP_BRANCH_STAGE=4_1_cts TOP_BRANCH_VARIANT=base
   make top-port-clock TOP_BRANCH_STAGE=6_final TOP_BRANCH_VARIANT=eco

Arrivals
--------

Figures are ps after the top's mean (tree stage: 455.83 ps SS, 299.06 ps FF;
routed: 440.51 ps SS, 297.70 ps FF), latest register of each group. The flat
run's mean at FF is 294.97 ps (``flat-whole-design``), 2.73 ps before the
top's, so a routed FF figure is that much later against the flat mean.

=====================================  ==========  ======  ==========  ======  ==============
Group                                  Tree SS     Routed  Tree FF     Routed  Routed FF, flat
=====================================  ==========  ======  ==========  ======  ==============
lane 0 ``skid_data`` (64)              +1.01       +20.62  +2.36       +24.30  +27.03
lane 1 ``skid_data`` (64)              -1.81       +17.10  +0.33       +21.56  +24.29
lane 2 ``skid_data`` (64)              -0.28       +11.71  +1.30       +22.62  +25.35
lane 3 ``skid_data`` (64)              -1.41       +12.23  +0.31       +23.19  +25.92
lane 0 ``out_data`` (64)               +12.98      +23.68  +20.79      +34.11  +36.84
lanes 1 to 3 ``out_data``              +8.98       +19.20  +17.41      +29.80  +32.53
valid and ready flags, all lanes       +12.28      +11.11  +2.25       +11.11  +13.84
``u_drain_output`` (66)                +7.49       +10.77  +1.58       +3.87   +6.60
skid gates ``u_skid_gate.u_icg``       -119.41     -92.78  -68.98      -41.52
=====================================  ==========  ======  ==========  ======  ==============

The skid registers were balanced at the tree stage (-4.3 to +2.4 ps) and
came 12 to 24 ps late once routed, about 21 ps more at each corner than
the estimate said. The port registers ``out_data`` were late at the tree
stage already, by up to 21 ps at FF on lane 0.

Flat timing's hold check compares the capture register's late arrival with
the reference's early arrival, both under the 5% derate. On
``u_ingress0.u_port.skid_data[44]`` these are 344.68 ps and 271.99 ps, the
72.69 ps that release 1.1's record quotes. On the midpoints used above the
same register stands 27.0 ps after the flat mean.

The skid gates' branch
----------------------

Lane 0's skid registers take their clock through the tree builder's gate
tree. Output arrival of each stage, ps:

=========================  ===================  ======  ======  ======  ======  =====================================
Stage                      Cell, place (um)     Tree    Routed  Tree    Routed  Routed wire of its net, um
                                                SS      SS      FF      FF
=========================  ===================  ======  ======  ======  ======  =====================================
``clkbuf_1_0_1_clk``       BUFx24, 94.5 216.8   200.64  175.38  130.25  117.71  M5 81.5, M4 5.7, M3 1.0
``delaybuf_10_clk``        BUFx24, 94.5 217.3   225.71  200.17  145.70  132.91  M3 0.3, M2 0.3
``delaybuf_11_clk``        BUFx24, 94.5 217.1   246.62  218.33  159.02  144.77  M4 11.4, M5 1.1, M3 0.4
``max_length9678``         BUFx16f, 94.5 216.5  323.72  330.64  218.48  240.23  M5 126.4, M4 25.4, M3 0.5 (``net9664``)
``clkbuf_leaf_8_clk``      BUFx24, 86.3 100.4   360.07  365.21  242.22  262.76  M7 51.5, M5 26.5, M4 2.8, M3 2.0
``u_skid_gate.u_icg``      ICGx1, 83.9 47.0     393.00  397.10  260.91  280.77  M2 0.9, M3 0.1
``clkbuf_0_..skid_clk``    BUFx24, 83.9 46.7    425.52  431.57  281.29  303.18  M5 61.7, M4 10.1, M3 1.6
skew trim and leaf         BUFx4, BUFx24        453.20  458.46  297.82  319.19  M3 28.9, M2 3.8
=========================  ===================  ======  ======  ======  ======  =====================================

Each stage's delay is the difference of its row and the one above. The
stage into ``clkbuf_leaf_8_clk``, over ``net9664``, took 77.1 ps at SS and
59.5 ps at FF by the estimate, and 112.3 and 95.5 ps routed. Every other
stage of the branch moved by under 6 ps. Three things made that stage
short at the tree stage:

* Placement of the leaf buffer. The tree builder puts the 38 clock gates on
  its macro tree and clusters them with up to 298 um between members
  (CTS-0029). ``clkbuf_leaf_8_clk`` stands at y = 100 um, between the skid
  gates of lanes 0 and 1 at y = 47 to 49 um and, through ``delaybuf_1_clk``,
  their hash gates at y = 141 to 165 um. Its input comes from the branch
  point at y = 217 um. Repair after the tree (``repair_design
  -max_wire_length 100``) put ``max_length9678`` beside that branch point,
  so the 126 um run on M5 down the spine stayed unbuffered. Lanes 2 and 3
  share ``clkbuf_leaf_7_clk`` the same way, with 140.6 um on its own net.
* The estimate's wire model. The flow takes clock wires at the platform's
  M5 values, 0.172 fF/um. Extraction gave ``net9664`` 34.1 fF of wire for
  23.3 fF estimated, 0.224 fF/um on its 152 um. Over all 368 routed clock
  nets longer than 20 um the extraction gave 0.154 fF/um (2.70 pF on
  17,503 um), so the model is not low in general: this run lies beside
  other M5 wiring up the spine. With the extra load the slew into
  ``clkbuf_leaf_8_clk`` grew, and its own delay at FF went from 24.19 and
  30.98 ps (rise, fall) to 27.44 and 42.54 ps.
* The route's detour. The net runs 152.3 um routed, against 124.3 um from
  the driver to ``clkbuf_leaf_8_clk`` in a straight Manhattan line.

So the branch was short in the estimate because a long, heavily coupled
wire fed a leaf buffer that stood far from every sink it served. The port
registers ``out_data`` are the other case. Their leaves at the south edge
(``clkbuf_leaf_99`` and ``clkbuf_leaf_100_clk_regs``, y = 17 um) hang on
``clkbuf_4_0__f_clk_regs``, which drives 21 leaf buffers over 141 um of
wire. That stage took 95.5 ps at SS by the estimate, and the skew trim,
which balances the slow corner, left them 21 ps late at FF.

Not checked here: the shift mode, and the TT corner.
