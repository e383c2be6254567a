Runs
====

One row for each run that decided something. Timing is setup at the slow
corner and hold at the fast corner, in ps. Before routing there is no overflow
or DRC figure. Each row names its record in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - Bank, queue depth 32
     - ``vue_bank``
     - placement
     - +34.8
     - 0
     - +6.2 (estimate)
     - n/a
     - n/a
     - die 73.44 x 146.88 um, 51.5%
     - ``vue_bank-place.rst``
   * - Bank, queue depth 40
     - ``vue_bank``
     - placement
     - -13.6
     - -35.3
     - +4.7 (estimate)
     - n/a
     - n/a
     - die 74.736 x 149.04 um, 51.7%
     - ``vue_bank-place.rst``
   * - Top, bank views at depth 40
     - ``vue``
     - placement
     - -26.5
     - -1,304
     - +1.1
     - n/a
     - n/a
     - die 179.5 x 664.2 um, 78.1% with banks
     - ``vue-place.rst``
   * - Bank, first route (stopped)
     - ``vue_bank``
     - detailed route, pass 7
     - (no database)
     - n/a
     - n/a
     - 0
     - 7
     - die 74.736 x 149.04 um
     - ``vue_bank-route.rst``
   * - Bank, routed, signed off once
     - ``vue_bank``
     - GDS, full sign-off
     - +2.4
     - 0
     - -20.0 (shift mode)
     - 0
     - 2 (sign-off), 3 (router)
     - 21,664 cells, 55.0% of the core
     - ``vue_bank-route.rst``
   * - Top, stock clock tree (trial)
     - ``vue``
     - clock tree, failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - die 179.5 x 664.2 um
     - ``vue-cts.rst``
   * - Top, routed to global route
     - ``vue``
     - global route (detailed route stopped in pass 2)
     - -116 (functional, at global route)
     - n/a
     - n/a
     - 0
     - 9,312 after pass 1
     - 27,763 cells, 78.7% of the core with banks
     - ``vue-route.rst``
   * - Flat estimate, routed bank, top at global route
     - both
     - flat timing in OpenSTA
     - +347.8 on bank ports (SS)
     - n/a
     - -20.3 on bank ports (FF)
     - n/a
     - n/a
     - core skew 204 ps (SS)
     - ``flat-estimate.rst``

   * - Top, first routed (trim fault)
     - ``vue``
     - GDS, full sign-off
     - -55 (sign-off)
     - -2,260
     - -41 (sign-off)
     - 0
     - 0 (router)
     - 28,466 cells, 78.8% of the core with banks
     - ``vue-final.rst``
   * - Flat, routed bank and first routed top
     - both
     - flat timing in OpenSTA
     - +303.7 on bank ports (SS)
     - n/a
     - -54.6 on bank inputs (FF)
     - n/a
     - n/a
     - core skew 93.9 ps (SS), 94.3 ps (FF)
     - ``flat-routed.rst``
   * - Bank, SRAM gap, M5 every 2.7 um, hold to the shift budget
     - ``vue_bank``
     - detailed route, stopped after pass 8
     - +0.3 (tree stage)
     - 0
     - +9.6 (tree stage)
     - 0
     - 2 (router)
     - die 74.736 x 149.04 um, 51.9% at floorplan
     - ``vue_bank-rev2.rst``
   * - Top, clock on the west edge, first tree (earlier bank's views)
     - ``vue``
     - clock tree
     - -31.4 (update inputs, tree stage)
     - -472.8
     - +4.6 (tree stage)
     - n/a
     - n/a
     - 2,445 hold buffers
     - ``vue-clock-west.rst``
   * - Top, clock on the west edge, hold repair off the port nets
     - ``vue``
     - clock tree
     - +3.3 (tree stage)
     - 0
     - +4.5 (tree stage)
     - n/a
     - n/a
     - 2,469 hold buffers, core skew about 85 ps (SS, estimate)
     - ``vue-clock-west.rst``
   * - Bank on its committed flow, revision 2, default rule on gated branches
     - ``vue_bank``
     - sign-off, SIGNOFF PASS
     - +9.0 (sign-off)
     - 0
     - +0.5 (sign-off)
     - 0
     - 0 (router), DRC pass
     - die 74.736 x 149.04 um, cell area 3,091 um2, IR 0.40%
     - ``vue_bank-signoff.rst``
   * - Top rebuilt on the signed-off bank, clock on the west edge
     - ``vue``
     - sign-off (before ECO), SIGNOFF FAIL
     - -40.4 (sign-off, drn_ready)
     - -1,575
     - -11.5 (sign-off, crossbar)
     - 0
     - 0 (router), DRC pass
     - 27,242 cells, 78.7% of the core with banks, SLVT 11.8%
     - ``vue-rebuild.rst``
   * - Flat, signed-off bank and rebuilt top, revision 2
     - both
     - flat timing in OpenSTA
     - +262 on bank ports (SS)
     - n/a
     - +6.4 on bank outputs, +29.7 on inputs (FF)
     - n/a
     - n/a
     - core skew 139.3 ps (SS), 100.4 ps (FF)
     - ``flat-rebuild.rst``
   * - Top tree stage, drain port fence (trial A)
     - ``vue``
     - clock tree
     - -116.0 (update lane 2)
     - -7,107
     - +6.9 (estimate)
     - n/a
     - n/a
     - 2,438 hold buffers
     - ``vue-cts-ports.rst``
   * - Top tree stage, port hold branches, 60 um tree buffers, shift paths at the shift period (trial D)
     - ``vue``
     - clock tree
     - -11.2 (drn_ready)
     - -38.6
     - -14.1 (estimate, update lane 0)
     - n/a
     - n/a
     - 25 setup endpoints repaired (119 before)
     - ``vue-cts-ports.rst``
   * - Top route on trial D, three global route attempts
     - ``vue``
     - global route (stopped or failed)
     - n/a
     - n/a
     - n/a
     - 59, 48, 48 overflows (bank 0 and 1 spine edges)
     - n/a
     - 928 clock nets, 256 branch buffers
     - ``vue-route-s5.rst``
   * - Flat, signed-off bank and the rebuilt top with the ECO stage's swaps
     - both
     - flat timing in OpenSTA
     - +273.1 on bank ports (SS); design -90.2 (drn_ready)
     - n/a
     - +10.7 on bank outputs, +39.3 on inputs (FF); design +0.07
     - n/a
     - n/a
     - core skew 116.6 ps (SS), 91.5 ps (FF)
     - ``flat-eco.rst``
   * - Top tree stage, trial F (drain port fence without the next-word register, ingress fence 100 um)
     - ``vue``
     - clock tree, then global route alone
     - +1.9 (update lane 3)
     - 0
     - +5.7 (estimate)
     - 0
     - n/a
     - global route 1 min 23 s
     - ``vue-cts-ports.rst``
   * - Top sign-off, rebuilt top with the ECO stage's swaps (flow variant eco)
     - ``vue``
     - sign-off (SIGNOFF FAIL, 27 passed)
     - -40.4 (drn_ready)
     - -1,575
     - +0.065
     - 0
     - 0 (sign-off)
     - 6 slew pins open, IR 1.29%
     - ``vue-eco-swaps.rst``
   * - Top routed, trial F, with the ECO stage's swaps (flow variants pv5, pv5eco)
     - ``vue``
     - GDS, partial sign-off (timing only)
     - -13.5 (upd3_valid)
     - -105
     - -2.3 (3 scan endpoints)
     - 0
     - 0 (router)
     - 2 slew pins; TT clock slew 158.45 ps on 12 pins
     - ``vue-route-s5.rst``, ``vue-clock-sinks.rst``
   * - Top tree stage, trial G (far clock sinks, long nets split)
     - ``vue``
     - clock tree
     - +2.21 (update lane 3)
     - 0
     - +7.04 (estimate)
     - n/a
     - n/a
     - 50 sinks moved, 12 repeated, 1,387 long-net buffers
     - ``vue-clock-sinks.rst``
   * - Top routed, trial G, with the ECO stage's swaps (flow variants pv7, pv7eco)
     - ``vue``
     - GDS, sign-off (SIGNOFF FAIL)
     - -27.0 (u_drain.low_bank[0] to out_data[53])
     - -156.6
     - -5.37 (5 scan endpoints)
     - 0
     - 0 (router)
     - slew and clock slew met; port skew 56.3 ps on 3 registers
     - ``vue-clock-sinks.rst``
   * - Top routed, trial H (clock gates keep their drivers, 40 ps setup margin after the global route; variants pv9, pv9eco)
     - ``vue``
     - GDS, partial sign-off (timing only)
     - -8.52 (u_drain.low_bank[0] to out_data[59])
     - -13.9
     - -9.65 (7 scan endpoints into u_link1)
     - 0
     - 0 (router)
     - slew and clock slew met; port skew 44.47 ps at TT, 45.87 ps at FF on 1 register
     - ``vue-clock-sinks.rst``
   * - Top routed, trial H, through the ECO stage of commit 21ce573 (late clock branches, setup and launch-clock swaps; variants pv9eco2 to pv9eco5)
     - ``vue``
     - GDS, partial sign-off (timing only), flat timing
     - +3.28 (u_drain.low_bank[0] to out_data[45])
     - 0
     - +0.008 (u_crossbar.send_index[65] to u_link1/drn_data[24]/SI)
     - 0
     - 0 (router)
     - port skew 38.3 ps at FF; flat core skew 92.31 ps at SS, 87.26 ps at FF
     - ``vue-eco-clock.rst``
   * - Release sign-off: ``make signoff`` from a clean checkout of commit 1e4b6b8 (163 min), then ``make handoff`` (2 min)
     - ``vue_bank``
     - GDS, full sign-off (SIGNOFF PASS, 28 passed)
     - +8.98 (u_rmw.forward_s3 to u_rmw.s3_data[11])
     - 0
     - +0.47 (u_ports.init_value[10] to u_sram3.u_macro/wd_in[10])
     - 0
     - 0
     - die 74.736 x 149.04 um; IR 0.39% VDD, 0.40% VSS
     - ``signoff-release.rst``
   * - Release sign-off: ``make signoff`` from a clean checkout of commit 1e4b6b8, ECO stage included
     - ``vue``
     - GDS, full sign-off (SIGNOFF PASS, 29 passed), flat timing, scan shift, target checks
     - +3.28 (u_drain.low_bank[0] to u_drain.out_data[45])
     - 0
     - +0.008 (u_crossbar.send_index[65] to u_link1/drn_data[24]/SI)
     - 0
     - 0
     - die 179.496 x 664.2 um; port skew 38.3 ps at FF; flat core skew 92.31 ps at SS; IR 1.29% VDD, 1.15% VSS
     - ``signoff-release.rst``
   * - Hold-repair census of release 1.0, rebuilt from its flow: 2,936 and 2,528 hold cells at the tree stage, 3,065 and 3,646 routed
     - both
     - GDS (census of the tree stage and the routed databases)
     - n/a
     - n/a
     - +0.47 (bank), +0.01 (top), routed, FF
     - n/a
     - n/a
     - every scan hop with a hold cell joins two clock leaves
     - ``hold-census.rst``
   * - Tree-stage trials of the bank (margin, delay cells, sizing, scan order by leaf): 2,936 -> 407 hold cells
     - ``vue_bank``
     - tree stage
     - n/a
     - n/a
     - 0.00 to +0.15 (estimate, FF)
     - n/a
     - n/a
     - scan hops across leaves 2,409 -> 522; hop wire 12.2 -> 17.4 mm
     - ``hold-census.rst``
   * - Tree-stage trials of the top (margin, sizing, scan order by leaf): 2,528 -> 750 hold cells
     - ``vue``
     - tree stage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - scan hops across leaves 2,937 -> 1,187; hop wire 55.9 -> 51.3 mm
     - ``hold-census.rst``
   * - Bank rebuilt with the flow of 1.1 (12 threads)
     - ``vue_bank``
     - GDS, full sign-off (SIGNOFF FAIL: 28 passed; record failed on cell area and wire length against 1.0's figures)
     - +8.08
     - 0
     - +1.10
     - 0
     - 0
     - 422 hold cells; 20,003 cells; area 2,904.8 um2; 17.94 mW
     - ``hold-rebuild.rst``
   * - Top rebuilt with the flow of 1.1, no port margin (builds A and B)
     - ``vue``
     - GDS and ECO, not signed off
     - n/a
     - n/a
     - -19.43 (A), -13.93 (B), after the ECO, flow's view
     - 0
     - 0 (router)
     - update ports' skid registers 71 ps after the mean
     - ``hold-rebuild.rst``
   * - Top rebuilt with the flow of 1.1, input ports 30 ps (build C)
     - ``vue``
     - GDS and ECO, full sign-off (SIGNOFF FAIL: equivalence and gate-level simulation, from the scan walk's move of a shared buffer)
     - +3.20 (flat, SS)
     - 0
     - +1.10 (flat, FF)
     - 0
     - 0 (router)
     - 1,769 hold cells; 188,202 cells over both levels
     - ``hold-rebuild.rst``
   * - Top rebuilt with the flow of 1.1, corrected scan walk (build D, 14 threads), on the bank routed on 14 threads
     - ``vue``
     - GDS and ECO, full sign-off (SIGNOFF PASS, 29 passed, with --record), flat timing, every project check
     - +3.33
     - 0
     - +1.07
     - 0
     - 0 (router)
     - 2,163 hold cells; 188,636 cells over both levels; 158.30 mW; core skew 94.14 ps at SS (flat)
     - ``hold-rebuild.rst``
   * - Release run of 1.1, first attempt (``make signoff``, clean checkout of 34e3364)
     - both
     - GDS, full sign-off (SIGNOFF PASS vue_bank 28; SIGNOFF FAIL vue 27: hold and one clock slew), flat timing, every project check
     - +5.67 (top)
     - 0
     - -6.85 (top)
     - 0
     - 0
     - 187,896 cells over both levels; 72 min
     - ``signoff-release-1.1.rst``
   * - ECO cells on that top, trials eco2 (floor passed in seconds) and eco3 (floor 3 ps, moved register held to 10 ps)
     - ``vue``
     - ECO, sign-off ``--only slack,clocks``
     - +5.50 (eco3)
     - 0
     - -1.52 (eco2), +2.81 (eco3)
     - 0
     - 0 (router)
     - 5 and 14 hold cells; one clock pin moved
     - ``signoff-release-1.1.rst``
   * - Release run of 1.1 (``make signoff``, clean checkout of 4f09336), ``make handoff``, ``--release``
     - both
     - GDS, full sign-off (SIGNOFF PASS vue_bank 28 and vue 29; --release PASS 29 and 30), flat timing, every project check
     - +8.08 (bank), +5.17 (top)
     - 0
     - +1.10 (bank), +3.10 (top); flat design -2.09 at FF on top input ports
     - 0
     - 0
     - 187,911 cells over both levels; hold cells 422 (bank) and 1,462 (top), routed; 17.94 and 158.4 mW; 80 min
     - ``signoff-release-1.1.rst``
   * - Update ports' capture clock of release 1.1, tree stage and routed (``make top-port-clock``)
     - ``vue``
     - measurement on the release run's databases
     - n/a
     - n/a
     - skid registers +24.30 ps after the top's mean at FF, routed (+2.36 at the tree stage)
     - n/a
     - n/a
     - ``net9664``: 126.4 um on M5, 36 ps slower at FF than estimated
     - ``vue-port-clock.rst``
   * - Flat timing of the whole design on release 1.1's databases
     - both
     - flat timing, SS and FF
     - +5.17 (design, SS)
     - 0
     - -2.09 at FF (design, seven update-port inputs); bank ports +27.88
     - n/a
     - n/a
     - FAIL flat_design at FF, as intended
     - ``flat-whole-design.rst``
   * - Two top builds of release 1.1 compared by content; tree stage four times in two folders
     - ``vue``
     - tree stage to GDS (compared), tree stage and global route (rerun)
     - n/a
     - n/a
     - 163 and 155 misses before the ECO's swaps
     - n/a
     - n/a
     - first differs at ``4_1_cts`` (ids and one net's pin order, from the scan walk's sort of handles); patched, repeats to the byte
     - ``vue-repeat.rst``
   * - Tree-stage trials a to g on release 1.1's placed top
     - ``vue``
     - tree stage (global route for trial e)
     - n/a
     - n/a
     - port capture registers +24.70 (a) to -0.07 ps (g) after the mean at FF
     - n/a
     - n/a
     - hold cells 1,297 (1.1) to 749 (g) at the tree stage
     - ``vue-port-clock-trials.rst``
   * - Rebuild 1 of the top with the early port clock (working tree, commit 51b35b9)
     - both
     - GDS, full sign-off (SIGNOFF PASS vue_bank 29; vue failed hold), flat timing
     - +8.08 (flat design)
     - 0
     - -0.16 (top, lane 3 skid inputs); flat design +1.10
     - 0
     - 0
     - core skew 116.19 ps at SS (FAIL flat_skew); 75 min
     - ``vue-rebuild-1.2.rst``
   * - Rebuild 2 (working tree, commit 2264502)
     - both
     - GDS, full sign-off (SIGNOFF PASS vue_bank 29 and vue 30), flat timing, every project check
     - +8.08 (bank), +7.33 (top)
     - 0
     - +1.10 (bank), +2.81 (top); flat design +1.10
     - 0
     - 0
     - 187,644 cells; top hold cells 1,048 routed and 87 from the ECO; 68 min
     - ``vue-rebuild-1.2.rst``
   * - Release run of 1.2 (``make signoff``, clean checkout of 004bf4d), ``make handoff``, ``--release``
     - both
     - GDS, full sign-off (SIGNOFF PASS vue_bank 28 and vue 29; --release PASS 29 and 30), flat timing, every project check
     - +8.08 (bank), +7.33 (top); flat design +7.33
     - 0
     - +1.10 (bank), +2.81 (top); flat design +1.10 at FF
     - 0
     - 0
     - 187,644 cells over both levels; top hold cells 1,048 routed and 87 from the ECO; 17.94 and 158.3 mW; 130 min
     - ``signoff-release-1.2.rst``
   * - Second build of the 1.2 top from the release run's placed database
     - ``vue``
     - tree stage to the ECO stage (compared, not signed off)
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - every database byte-identical to the release run's; SPEF and GDS differ only in dates; 57 min
     - ``signoff-release-1.2.rst``
   * - Counters ECO, trial 2 (one AO221 a bit)
     - ``vue``
     - ECO detailed route, stopped on open nets
     - n/a
     - n/a
     - n/a
     - n/a
     - 120
     - 299 logic cells and 58 repair cells added; 27 open two-pin nets
     - ``eco-counters-trials.rst``
   * - Counters ECO, trial 6 (two AO21 a bit)
     - ``vue``
     - ECO detailed route, stopped after one retry
     - n/a
     - n/a
     - n/a
     - n/a
     - 37
     - 491 logic cells and 67 repair cells added; 22 open nets, 51 after the retry in the same session
     - ``eco-counters-trials.rst``
   * - Counters ECO, trial 7 (guides over the pins in the same session)
     - ``vue``
     - ECO detailed route and two retries, stopped at the fill (DPL-0033)
     - n/a
     - n/a
     - n/a
     - n/a
     - 43
     - as trial 6; 29 unchanged start nets routed again; a fresh session on trial 6's route cleared every marker (scratch)
     - ``eco-counters-trials.rst``
   * - Counters ECO, trial 8 (three sessions, reset from a leaf)
     - ``vue``
     - ECO to GDS (not signed off)
     - -0.83 (flow view)
     - n/a
     - +2.28 (flow view)
     - n/a
     - 0
     - 557 cells added (491 logic, 66 buffers); 877 nets routed again, 32 of them untouched start nets; 44 min
     - ``eco-counters-trials.rst``
   * - Release 1.2 rebuilt on a new machine (start of the counters ECO)
     - ``vue``
     - global route, then GDS and the timing ECO
     - +7.33
     - 0
     - +2.81
     - as release 1.2
     - 0
     - first global route differed from release 1.2's by MD5 (same log figures); a second gave it, and every later database came out as release 1.2's
     - ``eco-counters-trials.rst``
   * - Counters ECO, trial 9 (reset enters each strobe last)
     - ``vue``
     - ECO to GDS
     - +6.19 (flow view)
     - n/a
     - +2.11 (flow view)
     - n/a
     - 0
     - 559 cells added (497 logic, 62 buffers); 873 nets routed again, 26 of them untouched start nets; 46 min
     - ``eco-counters-trials.rst``
   * - Release 1.3, make signoff with the ECO
     - ``vue``, ``vue_bank``, ECO top
     - sign-off, PASS 28 / 29 / 30
     - +6.19
     - 0
     - +2.83
     - n/a
     - 0
     - ECO top 4,363.4 um2 of cells, 28,179 cells; flat +6.19 / +1.10 ps
     - ``signoff-release-1.3.rst``
