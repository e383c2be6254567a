Bank scan chains ordered by clock arrival
=========================================

Hold repair put 2,936 buffers into the bank on its tree stage (flow of
commit ee6817c with the bank constraint set at revision 2), and 1,815 of
them sit on scan hops, between one flop's QN and the next flop's SI (counted
by following each hold buffer's output to the pin it drives). The chains are
stitched by location before the tree exists. The idea tried here was to
order each chain after the tree so that shift data always runs from a later
clock arrival to an earlier one, which gives every hop between leaves some
hold slack.

The trial ran on a copy of the bank's placed database with the flow's own
tree step (same tree builder settings and the same ``cts.tcl``), with one
step added between the tree and the repair: each chain's flops were sorted
by their clock arrival at FF in 4 ps bins, latest first, keeping the
location order inside a bin, and the chain was stitched again in that order
(133 hops that ran through placement buffers were joined directly).

=============================  ==========  ===========
Item                           Location    By arrival
=============================  ==========  ===========
Scan wire (HPWL, 7 chains)     19,167 um   20,129 um
Hold endpoints before repair   2,027       2,050
Hold buffers                   2,936       2,956
=============================  ==========  ===========

The order made no difference. Most hops join flops on the same leaf, whose
clock arrivals differ by a few ps, and there the clock to QN at FF (about
25 ps, less 5% derate) does not cover the SI hold time, the 8 ps of hold
uncertainty and the flow's 10 ps repair margin. The flow keeps the location
order. A delay of its own in every hop (a scan flop with a slower QN, or a
smaller repair margin on scan hops alone) would be the next thing to try.
