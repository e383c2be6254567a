Bank signed off on its committed flow
=====================================

The bank was built from synthesis to GDS by ``make bank-final bank-views``
on the flow of commit c7863b9 (RTL of commit add9b78, bank constraint set at
revision 2, ``NUM_CORES=8``) and signed off with ``signoff run
signoff/vue_bank.toml -j 3 --record``::

   SIGNOFF PASS vue_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It is the first sign-off pass of either level.

.. image:: vue_bank-final.png
   :alt: Routed bank

What changed since the first routed bank
----------------------------------------

* The SRAMs of each column stand 2.16 um apart, and M5 straps run every
  2.7 um with a second set over the SRAM channel (``vue_bank-rev2``).
* Every gated clock branch takes the default routing rule. The tree
  builder had given each gated branch's root net the double spacing rule,
  and the queue's 40 clock gates stand within about 8 x 6 um next to the
  write pointer's decoder, so 80 such nets of 15 to 45 um met in one spot.
  The router repeated an M4 short and an M4 spacing between two of them in
  every pass of the earlier run. The rule now stays on the six nets from the
  clock port to the roots of the trees (``cts.tcl``, FLW-0924 on 112 nets).
* The constraint set is at revision 2 (``bank-constraints-rev2``), and hold
  is repaired against it: -60 ps on every input but ``scan_en`` and
  ``scan_mode``, -75 ps on every output.

Flow
----

==================  ==========================================================
Stage               Result
==================  ==========================================================
Placement           global placement 3 min 22 s
Clock tree          mean register arrival 221 ps SS, 137 ps FF (placement
                    estimate); 2,936 hold buffers for 2,027 endpoints, +1.0 ps
                    setup and +7.7 ps hold after repair
Global route        no overflow, M2 36.1%, M3 40.4%, M4 16.1%, M5 18.6%
Detailed route      6,400, 861, 661, 38, 10, 10, 0 violations in 7 passes,
                    40 min 34 s on 8 threads
Whole flow          65 minutes to GDS, views 3 minutes more
Views               mean register arrival 192.75 ps SS, 149.64 ps TT,
                    125.54 ps FF on the routed extraction
==================  ==========================================================

Sign-off figures
----------------

==========================  ==============================  ===================
Item                        This run                        First routed bank
==========================  ==============================  ===================
Setup, worst (SS)           +9.0 ps                         +2.4 ps
Hold, worst (FF)            +0.5 ps                         -20.0 ps (shift)
IR drop VDD / VSS           0.39% / 0.40% (limit 0.5%)      1.85% / 1.82%
Routing                     pass (M4 at the abutment gone)  2 M4 spacing errors
DRC                         pass, 36 of 120 windows         pass
LVS, equivalence            pass                            pass
Power                       17.98 mW                        18.03 mW
Cell area                   3,091 um2                       3,024 um2
Wire length                 130,253 um                      124,346 um
Bench, coverage, mutants    pass (3.254 updates a cycle)    pass
==========================  ==============================  ===================

The sign-off took 35 minutes on 3 threads, DRC the longest part (about 11
minutes). Its notes are the kit's and the model's own: the SRAM's typical
view makes its paths and power estimates, the DRC deck ran on a sample of
windows, and nets with the non-default rule are held to the LEF's spacing.

The project's scan shift simulation passes on the routed netlist
(``make check-scan-bank``: 7 chains of 449 flops, 72 s).

The hold repair's 2,936 buffers are 14% of the bank's cells, and 1,815 of
them sit on scan hops. Ordering the chains by clock arrival did not reduce
them (``bank-scan-order``).
