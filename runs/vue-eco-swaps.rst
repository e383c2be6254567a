Top sign-off after the ECO stage's threshold-voltage swaps
=========================================================

The routed top of ``vue-rebuild`` (flow commit aeddb0c) went through
``flow/vue/eco.tcl`` of commit 0fc25c5 with ``TOP_ECO_SWAPS_ONLY=1``, so
that no wire moved, and then through the flow's final report and GDS merge,
as flow variant ``eco``. The layout picture is that of ``vue-rebuild``
(``vue-rebuild.png``): only cell masters changed.

ECO stage
---------

From its summary (``6_eco_summary.rpt``), on the flow's own extraction with
both corners in one session:

* Bank rows (``row_balance.tcl``, swaps alone): 10 trunk cells changed
  threshold voltage; row offsets (mean of SS and FF, after their links) went
  from 58, 8, 2 and 26 ps to 41, 18, 20 and 26 ps. Row 0 then had no cell
  left to speed up (``bank_clock_row_0``, ``bank_clock_delay_0_0``,
  ``bank_clock_south_0_1`` and ``_2`` all SLVT).
* Hold: 12 endpoints at FF, worst -11.45 ps (``u_crossbar.send_value[190]``),
  to none, by 15 swaps one step slower, 4 combinational cells and 11
  launching flops (``SDFHx1`` LVT to RVT), each where the setup slack through
  it left 40 ps.
* Slew: 6 pins over, worst 427 ps at ``wire1256/A``, which no swap mends;
  they stay.

Sign-off
--------

``signoff run signoff/vue.toml -D top=eco -j 8 --record`` (signoff 1.6d):

.. code-block:: text

   SIGNOFF FAIL vue (not signed off): 27 passed; failed: slack; open: electrical;
   not applicable: frozen, antenna, rebuilt, faults, record

==========================  ====================================  ====================================
Item                        Before (``vue-rebuild``, top=base)    This run (top=eco)
==========================  ====================================  ====================================
Setup, func SS              -40.4 ps, 91 endpoints (drn_ready)    -40.4 ps, 91 endpoints (unchanged)
Hold, func and shift FF     -11.5 ps, 12 endpoints                +0.065 ps (met)
Hold, SS and TT             +21.1 ps, +5.1 ps                     +21.1 ps, +12.0 ps
Slew                        6 pins, 427 ps at SS                  6 pins, 427 ps at SS (open)
DRC                         pass                                  pass (0, 158,410 stock markers)
IR drop                     1.29% VDD                             1.29% VDD
Power                       158.03 mW                             158.05 mW
Mutants                     pass                                  93.3%, 95.0% of control (pass)
==========================  ====================================  ====================================

The remaining ``slack`` failures are the ``drn_ready`` setup and the pending
row for hold, which now has nothing failing under it and has been removed.
Equivalence, gate-level simulation, crossings, clocks, LVS, routing and the
RTL checks pass.
