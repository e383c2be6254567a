Bank with an SRAM gap, denser M5 straps and hold to the shift budget
====================================================================

The bank's three sign-off misses (``vue_bank-route``) each had a cause in
the flow, and one bank run on a build folder of its own took all three
fixes at once, on the RTL of commit add9b78 with ``NUM_CORES=5``:

* The two SRAMs of each column stand 2.16 um apart (``floorplan.tcl``), so
  that the lowest pin of the north SRAM no longer lies within M4 spacing of
  the south one. The rows' 2 um halo leaves no cells in the gap.
* M5 pairs every 2.7 um instead of 5.4 um, and a second set halfway between
  them over the SRAM channel (1.35 um there, ``pdn.tcl``). The drop was worst
  under the reserved M6 bands, where the rails draw their current along M5
  from the nearest M6 strap, up to 11 um away, and in the SRAM channel,
  whose rails end at the SRAMs on both sides and had a single M5 pair.
* Hold is repaired with every input's earliest arrival at 0 ps, the shift
  mode's budget, instead of the functional 30 ps (``cts.tcl``).

Results
-------

The outline (74.736 x 149.04 um, 51.9% at the floorplan) and the mean clock
arrival (220 ps at SS, 137 ps at FF) did not change. Hold repair added 2,268
buffers for 1,974 endpoints, against 2,143 before, and left +9.6 ps of hold
and +0.3 ps of setup at the tree stage. The global route had no overflow, but
the denser M5 moved wiring down: M2 30.4% and M3 37.5% of their capacity
(28% and 35% before).

The detailed route was stopped after its eighth pass, at 2 h 30 min:

=====  ===========
Pass   Violations
=====  ===========
0      8,020
1      1,193
2      1,025
3      47
4      5
5      3
6, 7   2
=====  ===========

The spacing errors at the SRAM abutment are gone. The two that are left are
an M4 spacing and an M4 short between the non-default-rule clock nets of two
queue entries' gates (at x = 53.5, y = 18.4 um), and the router repeated them
pass after pass. With no pass limit in the bank's flow it would have gone on
to its 64th pass at 4 to 6 minutes each.

Not measured
------------

The run reached no routed database, so the IR drop with the new straps, the
shift-mode hold and the new pin positions are not known. The pins did move:
165 of the 180 bank pins stand elsewhere after placement, so the top must be
placed again on this bank's views.

Next
----

The bank's flow now takes these three fixes and limits detailed routing to
ten passes, as the top's does. More of M2 and M3 reserved in the bank's
global route, as on the top, would keep the extra M5 straps from crowding
the lower layers. The bank is then routed and signed off again, and the top
is rebuilt on its views.

Second run
----------

A second run from synthesis on the committed flow, which adds the ten-pass
limit and the route-only reserves on M2 and M3, reached detailed routing with
``NUM_CORES=14``. Its global route had no overflow and moved wiring up:

======  ==========  ==========
Layer   First run   Second run
======  ==========  ==========
M2      64,887      50,528
M3      100,982     84,706
M4      22,490      35,197
M5      31,910      48,634
======  ==========  ==========

(global route demand in tracks). Its first detailed pass left 6,995
violations in 16 minutes, against 8,020 in the first run, 2,058 of them
end-of-line keep-outs on M2. The run had not finished when this pass ended,
so it gives no routed database either.

