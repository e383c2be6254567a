Bank to GDS and its first full sign-off
=======================================

The bank was taken from the synthesized netlist to GDS with ``make
bank-final`` (``NUM_CORES=8``, nine for the second routing attempt), after the
scan chains were stitched and the SRAM clock pins were taken off the tree
builder's view. It was then signed off with ``signoff run
signoff/vue_bank.toml --record``. The RTL is that of commit add9b78.

.. image:: vue_bank-route.png

Scan chains and clock tree
--------------------------

The chains were stitched after the first global placement, seven of 449 flops
each, with their ends on the east edge::

   [INFO FLW-0936] Scan chain 0 on clk: 449 flops, u_ports.update_value\[12\]$_DFF_P_ to u_queue.g_entry\[9\].entry\[11\]$_DFF_P_.

The tree builder built the registers' tree, and each SRAM clock pin was then
joined to the nearest ungated leaf::

   [INFO FLW-0923] u_sram0.u_macro clock on clknet_leaf_6_clk_regs, 4.3 um from its pin.
   [INFO FLW-0920] Mean clock arrival at the registers: 219 ps slow, 137 ps fast.

The registers see the edge 206 to 251 ps after the clock pin at SS (126 to
168 ps at FF), and the four SRAMs 248 to 250 ps. Hold repair after the tree
added 2,143 buffers, nearly all on scan hops from QN to the next SI.

Routing
-------

Global routing had no overflow, with M2 at 28% and M3 at 35% of their
capacity, and setup at -0.14 ps. The first detailed route went from 7,046
violations after its first pass (2,382 of them end-of-line keep-outs on M2)
to seven after its fourth, and then stayed at seven::

   violation type: Metal Spacing
           srcs: inst:u_sram0.u_macro net:u_sram1.rd_out\[0\]
           bbox = (17.5600, 74.4000) - (17.5840, 74.4480) on Layer M4

Each column's north SRAM abuts the south one, so the lowest pin of the north
SRAM lies within M4 spacing of the other macro. The router cannot mend that,
and it would have gone on to its 64th pass at about ten minutes each, so the
run was stopped and routed again with the passes limited to six. That run
ended with three violations. Each pass takes 10 to 25 minutes on nine
threads, and the whole second route about 1 hour 20 minutes.

Sign-off
--------

============================  ==========================================
Check                         Result
============================  ==========================================
Setup, functional, SS         +2.4 ps
Hold, functional, FF          met
Hold, shift mode              -20.0 ps at FF, 84 of 6,638 endpoints
Routing                       2 M4 spacing errors at the SRAM abutment
IR drop                       1.85% (VDD), 1.82% (VSS), limit 0.5%
DRC, LVS                      pass
Equivalence, RTL, gatesim     pass
Coverage                      100% lines and branches
Mutants                       90% (all), 80% (control)
Power (TT, workload)          18.0 mW, of which SRAMs 14.1 mW
Cells                         21,664 (2,127 taps and the fill aside)
Utilization                   55.0% of the core, SRAMs included
SLVT share                    11.0%
============================  ==========================================

::

   SIGNOFF FAIL vue_bank (not signed off): 24 passed; failed: routing, ir, slack

The three failures are listed in ``signoff/pending``:

* The shift-mode hold misses are all from input ports to their first
  register. Shift mode gives every input a minimum delay of 0, while the
  flow repairs hold against the functional minimum of 30 ps.
* The drop peaks in the channel between the SRAM columns at mid height. The
  grid feeds 18 mW through straps that were sized for the plan's 0.2%.
* The two spacing errors need a gap between the SRAMs of a column.

The project's own checks on this layout: the scan shift simulation passes on
the routed netlist (seven chains of 449, 140 s), and each SRAM reads 3.51 mW
(3.16 mW from Liberty and 0.35 mW added by the limits), above the 3.5 mW
target. The SRAM figures rest on the SRAM's abstract view and are estimates.

Not checked
-----------

The bank's constraint set is still revision 1, and its port budgets have not
been compared with flat timing yet. The views for the top were written from
the clock-tree stage of this run (``views_cts``) and again from the routed
database.
