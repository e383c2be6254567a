Flat timing across both levels, routed
======================================

``make flat-timing`` was run in OpenSTA on the netlists and SPEFs that the
two sign-off runs extracted (``build/signoff/vue`` and
``build/signoff/vue_bank``, ``layout/final.v`` and ``parasitics/SS.spef``,
``FF.spef``). The top is the first routed top (``vue-final``, flow of commit
a9565e8), and the bank is the routed bank of commit add9b78, read once for
each of the eight instances with ``read_spef -path``. Functional mode, both
test inputs at 0, one corner a session, 4 threads, about 5 minutes a corner
for 201,810 instances.

This top still has the skew trim's fault (``vue-final``): 121 of its
registers sit behind the wrong clock gate. Their clock arrivals are those of
the wrong branch, which is about as early as the right one, so the figures
below stand for the routed design, but they will be read again on the
rebuilt top.

Of the top's drivers, 2,109 have no parasitics: 2,034 dummy clock loads of
the two trees, 69 tie cells, the two unread inputs ``apb_paddr[1:0]`` and four
buffers whose outputs drive nothing. They are listed in ``parasitics.rpt``.

Bank port paths
---------------

Worst slack in ps of the paths through each instance's ports:

=========  ====  ===  ======  ==========  ==========  ==========  ==========
Instance   Side  Row  Place   In hold SS  In hold FF  Out hold SS Out hold FF
=========  ====  ===  ======  ==========  ==========  ==========  ==========
u_bank0    west  0    end     33.3        -12.7       78.3        33.5
u_bank1    east  0    end     17.9        -14.5       82.5        28.4
u_bank2    west  1    centre  -27.0       -15.0       133.9       52.3
u_bank3    east  1    centre  -34.7       -17.3       100.0       26.3
u_bank4    west  2    centre  -35.6       -24.4       119.3       53.8
u_bank5    east  2    centre  -39.7       -28.5       119.1       48.7
u_bank6    west  3    end     -22.0       -43.0       103.2       55.9
u_bank7    east  3    end     -20.4       -54.6       113.1       51.9
=========  ====  ===  ======  ==========  ==========  ==========  ==========

Setup is met on every bank port path at both corners, with at least 303 ps
to spare at SS (outputs of ``u_bank2``) and 555 ps at FF. Hold misses on the
inputs, on 15 paths at SS and 25 at FF::

   miss: hold -39.66 ps at u_bank5 cfg input (u_link5/bank_cfg_init[18]$_DFF_P_/QN to u_bank5/u_ports.init_value[18]$_DFF_P_/D)
   miss: hold -54.60 ps at u_bank7 cfg input (u_link7/bank_cfg_init[8]$_DFF_P_/QN to u_bank7/u_ports.init_value[8]$_DFF_P_/D)
   miss: hold -51.29 ps at u_bank7 drn input (u_link7/bank_drn_addr[3]$_DFFE_PP_/QN to u_bank7/u_ports.drain_address[3]$_DFF_P_/D)
   miss: hold -48.40 ps at u_bank7 req input (u_link7/bank_req_value[11]$_DFFE_PP_/QN to u_bank7/u_ports.update_value[11]$_DFF_P_/D)

The drain-word hold misses of the estimate (bank outputs into the link) are
gone, and the outputs keep at least 26 ps.

Clock arrivals and core skew
----------------------------

Midpoint of early and late arrival at each register, in ps:

=========  ============  ============
Registers  SS            FF
=========  ============  ============
Top        603 to 689    408 to 503
Row 0      633 to 673    431 to 469
Row 1      658 to 697    425 to 464
Row 2      643 to 682    420 to 458
Row 3      645 to 685    442 to 480
=========  ============  ============

Core skew is 93.9 ps at SS and 94.3 ps at FF over 30,225 registers, so
``flat_skew`` passes at both corners (204 and 177 ps in the estimate). The
skew trim took the top's own registers from a 215 ps spread to 86 ps at SS.

The input hold misses follow the bank rows. The bank trunk is balanced at SS,
where rows 1 and 2 came out a few ps late, and the trunk's long wires speed
up less than the register tree at FF, so there row 3 is late by about 30 ps
against its link registers. The bank's registers then capture later than the
link registers launch by more than the input budget's earliest arrival of
30 ps allows for.

Next
----

These are the figures for the bank constraint set's second revision. The
input ports' earliest arrival falls from 30 ps to allow for the rows' offset
from their link registers at either corner, with the bank's hold repair
taking the difference. Setup on the inputs has over 450 ps to spare at SS.
The same flat run is then repeated on the rebuilt top and the revised bank.
