ECO stage on the first routed top
=================================

The first routed top (``vue-final``) missed the 320 ps slew limit on 183
pins (up to 456 ps, long routed data nets) and hold at FF on 194 endpoints
(up to -41 ps, link registers into bank inputs). The ECO stage
(``flow/vue/eco.tcl``, ``make top-eco``) repairs them on the routed
database: it reads the routed top with its extracted SPEF for both corners,
removes the fillers, runs ``repair_design`` with a 30% slew margin and
``repair_timing -hold`` with a 5 ps margin (delay cells allowed, input port
nets untouched), legalizes only new and resized cells, removes the wires of
every net whose pins changed or moved, routes again and extracts. A routed
top that meets slew, capacitance and hold goes through unchanged.

It was tried once on a copy of that top, with 4 threads.

=========================  ============================  =====================
Figure                     Before                        After the repairs
=========================  ============================  =====================
Max slew at SS             183 pins, 456.1 ps            none over (estimate)
Max capacitance at SS      none over                     none over (estimate)
Hold at FF                 194 endpoints, -41.47 ps      +1.66 ps (estimate)
Cells added                                              630 design, 302 hold,
                                                         32 resized
=========================  ============================  =====================

Without a slew margin, 14 pins stayed over the limit (up to 417 ps), since
the placement estimate of a changed net reads low against its routed wire.

The route did not finish. ``global_route -end_incremental`` on the routed
database was still maze routing after 34 minutes. A whole global route with
the route stage's reserves, with the guides kept only for the nets without
wires, led to a detailed route that had 12,496 violations at 80% of its first
pass after 46 minutes, and the run was stopped. A likely cause is that new
cells stand in former filler sites under the low-layer wires of other nets,
which then have no guides to be repaired with. Removing the wires of the
nets over new or moved cells as well is the next thing to try.

So the stage's repair and route are not yet proven on a routed top, and the
rebuilt top is judged first on whether it needs them at all.

On the rebuilt top
------------------

The rebuilt top (``vue-rebuild``) had 6 pins over the slew limit (up to
427 ps) and 12 hold endpoints at FF (up to -11.5 ps) in the stage's own
view. The repairs added 92 cells for slew and 26 for hold and resized one,
and the wires of 114 nets were removed. Its detailed route on 4 threads
still climbed to 2,610 violations at 80% of its first pass after about 55
minutes, so the run was stopped, and the top's sign-off judged the routed
top without the ECO (``-D top=base``). The route of an ECO on this top
needs the wires under the new cells cleared as well, and a check of the
router's violation table after its first pass.
