Testbench, coverage and mutants
===============================

The top-level testbench has eleven runs, and the bank has a bench of its own
with five. Both were run through ``signoff run --only
lock,design,bench,coverage,mutants`` at each level. The bank is also tested
where it stands, through the top's bench, as ``dut.u_bank0`` to ``u_bank7``.

=========================== ================== ==================
Check                       ``vue``            ``vue_bank``
=========================== ================== ==================
bench                       11 runs pass       11 + 5 runs pass
``updates_per_cycle``       3.254              3.254
coverage, lines/branches    passes             100% / 100%
mutants, all                28 of 30           29 of 30
mutants, control logic      19 of 20           17 of 20
=========================== ================== ==================

The first mutant run of the top caught 25 of 30 and failed. The survivors
showed five behaviours that no run checked, and each got a test from the
specification: every bank saturated to zero credits with distinct data
(``saturate``), round-robin fairness for every bank (``fairness``), exact
``MERGED`` and ``RMW`` counts against an allocation-order cache model
(``cache_oldest``), close values in minimum passes (``min_hot``), and reset in
scan mode (``apb_reset``). The bank bench catches a ``sts_done`` that comes
before the pipeline is empty, which the top cannot see because every command
reaches a bank at least eight cycles after its done pulse.

Survivors left
--------------

These change nothing that the specification lets a user see, so no test can
catch them.

======================================== =======================================================
Survivor                                 Why no test sees it
======================================== =======================================================
Init counter restart (bank)              Every init runs to the end, so the counter is 0 anyway
``req_credit`` reset value (bank)        The top's credit counters are still in reset then
Drain clear also rewrites other SRAMs    Only words already read are touched, and a drain cut
(bank, top)                              by reset leaves the SRAMs undefined
Queue entry written while full (bank)    The queue is never full for four cycles without a
                                         dequeue, because the cache stalls for at most three
Early flush done in banks 0 and 6 (top)  Seen only at the bank's own ports, by the bank bench
======================================== =======================================================
