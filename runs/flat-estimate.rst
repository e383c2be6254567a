Flat timing estimate across both levels
=======================================

The project's flat timing script (``make flat-timing``) was run in OpenSTA on
the routed bank, read once for each of the eight instances with its SPEF
(``read_spef -path``), and on the top at global route. The top has no routed
database yet, so its wires are the placement estimate written as a SPEF
(``estimate_parasitics -placement -spef_file``). The figures are an estimate
and do not stand in for the flat run on extracted parasitics that the
specification asks for. The bank's netlist and SPEF are the flow's
``6_final.v`` and ``6_final.spef`` of the same layout that was signed off.
Functional mode, both test inputs at 0, one corner a session, 8 threads,
about 5 minutes a corner for 207,908 instances. With the placement estimate,
2,088 of the top's drivers have no parasitics; they are listed in the run's
``parasitics.rpt`` and not judged. The fault run (600 ps of uncertainty and
one bank's clock tree derated four times) fails setup, hold and skew as it
should.

Bank port paths
---------------

Worst slack in ps of the paths through each instance's ports, launched or
captured by the top's link registers:

=========  ====  ===  ======  ========  =======  =========  ========
Instance   Side  Row  Place   In setup  In hold  Out setup  Out hold
=========  ====  ===  ======  ========  =======  =========  ========
u_bank0    west  0    end     416.8     49.0     445.4      28.2
u_bank1    east  0    end     477.0     42.6     420.0      27.0
u_bank2    west  1    centre  463.8     4.9      382.5      29.8
u_bank3    east  1    centre  471.2     9.2      370.6      29.0
u_bank4    west  2    centre  452.5     10.7     403.5      58.5
u_bank5    east  2    centre  465.1     35.0     360.3      29.5
u_bank6    west  3    end     387.7     100.1    347.8      43.0
u_bank7    east  3    end     429.0     27.3     396.1      30.8
=========  ====  ===  ======  ========  =======  =========  ========

At SS every bank port path meets setup and hold. At FF setup has 570 ps or
more to spare, but hold misses on 10 paths, most of them drain words from a
bank to its link register::

   miss: hold -20.29 ps at u_bank2 drn output (u_bank2/u_ports.drn_data[50]$_DFFE_PP_/QN to u_link2/drn_data[50]$_DFF_P_/D)
   miss: hold -18.93 ps at u_bank5 drn output (u_bank5/u_ports.drn_data[51]$_DFFE_PP_/QN to u_link5/drn_data[51]$_DFF_P_/D)
   miss: hold -2.46 ps at u_bank3 req input (u_link3/bank_req_value[14]$_DFFE_PP_/QN to u_bank3/u_ports.update_value[14]$_DFF_P_/D)

The drain link registers sit behind the link's clock gate, and the bank's
output hold budget (-10 ps) leaves no margin for a capture clock later than
the bank's registers. The top's flow also placed the bank pins against the
view from the bank's clock-tree stage (231 ps of insertion at SS), while the
routed bank has 220 ps, so its registers launch about 11 ps earlier than the
top allowed for. The clock arrivals on these paths have not been read yet.

Core skew
---------

===================  ===============  ===============
Registers            SS               FF
===================  ===============  ===============
Top, 5,081           586 to 791 ps    390 to 558 ps
Each bank, 3,143     38 ps spread     37 ps spread
All, 30,225          204 ps           177 ps
===================  ===============  ===============

The limit is 100 ps, so ``flat_skew`` fails at both corners. The spread is
the top's own tree. The banks' registers lie between 587 and 646 ps at SS,
inside the top's range, so the bank trunk does its job, but the top's gated
registers (the register bridge's read data at 791 ps, for example) see the
edge up to 200 ps after its earliest ungated ones. The worst skew across a
bank port is 145 ps, from ``u_link4`` to ``u_bank4``'s configuration inputs.

Next
----

These figures drive the second and last revision of the bank constraint set
only once they come from the routed top. Before that, the top's tree needs
its gated branches balanced against the ungated ones, and the drain link
registers need hold margin against the bank's output.
