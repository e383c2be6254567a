Plan review
===========

The plan was reviewed before any design work, from the requirements and the
plan alone, by working concrete cases through it. A second review of the plan
added cases S1 to S4. The clock entry and revision 2 of the bank constraint
set changed the architecture after the first routed run, and a third review,
again from the requirements and the plan alone, added cases C1 to C6. The
early capture clock of the update ports and ``drn_ready`` (release 1.2)
changed the plan's clock section, and a fourth review of that section, from
the requirements and the section alone, added cases K1 to K10. The counters
change of release 1.3 (saturation and writes) changed the interface and
added the plan's ECO section, and a fifth review of those sections and of the
ECO's ``[frozen]`` table, from the requirements and that text alone, added
cases E1 to E11. Each row gives the failing case, its severity, the fix
now in the design and the test or run that covers it. Runs named in the last
column are runs of the top-level testbench (``+test=NAME``) unless stated
otherwise. The "Status" column gives the result of that test or run on the
current design, or says that it has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - high
     - Sequential IDs put local indices 0 and 1 of one bank, which share SRAM 0
       word 0, into the read-modify-write pipeline two cycles apart. The second
       read comes before the first write, so the second write restores the old
       low half.
     - The merge stage takes the word from the youngest read-modify-write in
       flight to the same word (the write stage at distance 1, the last word
       written at distance 2). Distance 3 cannot occur, because that read meets
       the write on the same SRAM and waits a cycle.
     - Bank pipeline model (fails with the distance-2 forwarding removed),
       run ``stride``
     - passes (model, bench)
   * - R2
     - high
     - An update taken in the cycle of the ``FLUSH`` write sits in the hash
       stage, which holds no credit, so a flush that waits only for credits
       ends early and the update is lost.
     - The flush waits until the ingress stages and crossbar heads are empty
       and every credit is back before it sends ``cmd_flush``, and ends when
       every bank has answered.
     - Link protocol model, run ``flush``
     - passes (model, bench)
   * - R3
     - medium
     - The plan claimed that consecutive IDs at any power-of-two stride fall in
       different banks. Offsets 31 and 32 are both in bank 4.
     - The interface states the property that holds, for aligned groups of
       eight.
     - Reference model self-test over every aligned group
     - passes
   * - R4
     - high
     - An APB read during a core reset raises the bridge request and is never
       acknowledged, so ``PREADY`` stays low. When the reset ends with the
       request still up, the core performs an access that the APB side may
       have ended.
     - The core reset state crosses to ``pclk`` through a synchronizer, and the
       APB side answers with ``PSLVERR`` from it. The core acts only on a
       request that it has seen rise after its reset ended.
     - Run ``core_reset``
     - passes
   * - R5
     - high
     - ``rst_n`` falls between two edges with ``upd0_valid`` high, and
       ``upd0_ready`` stays high through the next edge, so the neighbour
       counts a transfer that the cleared port register loses.
     - Superseded by S1. Ready and valid close from registers one cycle before
       the logic behind them is reset.
     - Run ``core_reset``
     - passes
   * - R6
     - high, if the two-cycle merge is used
     - A hit on the oldest entry is merged a cycle late, and a miss in the next
       cycle evicts that entry with the old value.
     - The cache decides and merges in one cycle, so no merge is ever in flight
       when a victim is chosen.
     - Bank pipeline model, run ``cache_oldest``
     - passes (model, bench)
   * - R7
     - medium
     - A one-edge pulse on ``rst_n`` resets the top two cycles before the bank.
       The bank still dequeues, the credit link brings that credit in after
       its own reset, and the counter reads 33 against an empty queue.
     - The core reset is held for 32 cycles, and the credit counters leave
       reset no earlier than the bank queues.
     - Link protocol model with reset, run ``core_reset``
     - passes (model, bench)
   * - R8
     - medium
     - About 810 wires cross the spine beside the crossbar. A 20 um spine
       gives about 800 usable vertical tracks, and the reserved M6 tracks run
       the wrong way.
     - The spine is 30 um wide, and the long runs to rows 0 and 3 may use M7
       over the inner banks.
     - Top-level global route with no overflow, congestion map in the run
       records
     - pass: the top's global route had no overflow once M5 and M7 kept 10% in reserve, and its detailed route ended with no violation (run records of the top's route and of the first routed top)
   * - R9
     - medium
     - With bumps 50 um apart and single feed points, the top alone drops
       about 2.5 to 2.7%, above a 2.0% share.
     - The 3% is split as 2.5% for the top and 0.5% for the bank, with each
       bump given as its pad footprint.
     - Sign-off IR drop at both levels
     - pass: the bank drops 0.39% (VDD) and 0.40% (VSS) against its 0.5% (vue_bank-signoff), the top 1.29% and 1.15% against its 2.5% (sign-off of vue-rebuild), 1.69% in all against 3%
   * - R10
     - medium
     - The SRAM's abstract Liberty already gives 3.16 mW with its clock
       running, so adding 3.5 mW would take each SRAM at 6.7 mW.
     - The limits add 0.35 mW per SRAM, SRAM clocks are not gated, and a
       project script fails if any SRAM reads below 3.5 mW.
     - Bank power run and the SRAM power script
     - pass: each SRAM reads 3.51 mW in the bank's first sign-off (estimate on the abstract model)
   * - R11
     - low
     - The die height added up to 644 um, not 640, and the 250 um distance is
       the middle of the end banks' port edge.
     - Figures corrected.
     - The floorplan scripts report the real outline
     - pass: the bank's floorplan check reports a die of 74.736 x 149.04 um, and the top's a 30.024 um spine and rows at 30.24 to 643.68 um in a 664.2 um die
   * - S1
     - high
     - Only this engine is reset during a drain, with ``rst_n`` falling 300 ps
       before an edge. If the synchronizer output gated ``drn_valid``
       directly, the output would change inside the DMA's input window.
     - The assertion is resynchronized through two more ``clk`` flops, ready
       and valid are cleared in their own registers at a clock edge, and the
       logic behind them is reset one cycle later. No output is gated
       asynchronously.
     - Run ``core_reset`` (ready and valid change only after ``clk`` edges,
       no handshake while in reset)
     - passes
   * - S2
     - high
     - ``presetn`` falls just before the ``pclk`` edge that loads a ``WINDOW``
       write into the bridge. With an asynchronous assertion, some address and
       data flops clear while the request flop still loads 1, and the core
       performs a corrupted write.
     - The APB reset is asserted and released through ``pclk`` registers, so
       every APB-side flop is reset at one edge.
     - Run ``apb_reset`` (the register holds the old or the new value, never a
       mix)
     - passes
   * - S3
     - medium
     - No command or transition entered the run state, so software, model and
       RTL could each pick a different reading.
     - A ``RUN`` command, accepted only in ``IDLE``, is the only way into the
       run state. Reset, ``INIT``, ``FLUSH`` and ``DRAIN`` leave ingress
       closed.
     - Runs ``drain`` (a pass continued after a drain without clear) and
       ``flush`` (commands in wrong states)
     - passes
   * - S4
     - medium
     - A core reset lands after the APB side has sampled the acknowledge of a
       read, and clears the read data register before it is used.
     - The core-side read data register has no reset and is loaded only when
       the core serves a new request.
     - Run ``core_reset`` (a read overlapping the reset returns the old value
       or ``PSLVERR``)
     - passes
   * - C1
     - high (as written)
     - The plan said that each port's inside share covers the clock latency.
       Read so, the drain output register at about 430 ps plus its
       clock-to-output misses the 417 ps share by about 100 ps.
     - Every port budget counts from the registers' mean clock arrival, so
       the latency cancels and only the register's offset from that mean and
       the derates on the clock path remain. The plan now says so.
     - Sign-off port budgets and setup on the rebuilt top
     - pass: the top signs off with setup +3.28 ps at SS and port skew 38.3 ps at FF against 44.45 ps (signoff-release); the rebuilt top of vue-rebuild had missed setup on drn_ready into the drain port register by 40.4 ps
   * - C2
     - high
     - The first revision 2 budgets (-40 ps input, -55 ps output earliest)
       left out the 5% derates on the clock paths that the link registers and
       the bank do not share, about 350 ps at FF. A bank at the late end of
       the window then takes an input at -55 ps against its -40 ps budget.
     - The earliest figures include 18 ps of derate at FF and the latest
       28 ps at SS: inputs -60 to 160 ps, outputs -75 to 150 ps. The bank's
       final route started again from synthesis on this set.
     - Flat timing at SS and FF on the final routed levels
     - pass: flat hold is met on every bank port path at both corners with this set (+53.70 ps on inputs and +9.80 ps on outputs at FF, signoff-release)
   * - C3
     - low
     - The latest input figure counted 10 ps of wire where the plan gave
       34 ps for the wire and a buffer.
     - Inputs reach the pin over the link strip's wire alone (under 10 ps),
       outputs over a wire and a buffer (34 ps). The plan now states both, and
       the latest input figure carries the derate too (160 ps).
     - Bank sign-off port budgets, flat timing
     - pass: the bank signs off on this set (vue_bank-signoff), and flat setup on the bank ports keeps at least 262 ps at SS (flat-rebuild)
   * - C4
     - medium
     - The end rows get no delay stages of their own, so only the root delay
       moves them, and it moves SS and FF together. A trunk whose delay falls
       less from SS to FF than the register tree's leaves an end row inside
       the window at one corner and outside it at the other.
     - The trunk reports every row's offset at SS and FF and warns when one
       lies outside the window, and rows are set toward the window's middle
       at both corners. Clocking each row's link registers from that row's
       trunk driver would make both sides track; it is kept in reserve if the
       offsets at the tree stage need it.
     - Tree-stage offsets of the rebuilt top, flat timing at SS and FF
     - pass: on the release run's routed levels, flat input hold is +176.64 ps at SS and +53.70 ps at FF at worst and output hold +9.80 ps at FF, on every instance (signoff-release); the ECO stage's row balance left the rows 20, -2, -3 and -4 ps from the mean (vue-eco-clock), where row 0 had been about 40 ps late on the routed trunk of flat-rebuild
   * - C5
     - low
     - Two banks at the two ends of the window stand 65 ps apart, which
       leaves 35 ps of the 100 ps core skew for the spread inside a bank.
     - The window bounds timing, and the trunk aims every row at its middle.
       Core skew is checked on its own in flat timing.
     - Flat timing (core skew at SS and FF)
     - pass: core skew 92.31 ps at SS and 87.26 ps at FF over 30,225 registers (signoff-release); 139.3 ps at SS and 100.4 ps at FF on the rebuilt levels of flat-rebuild
   * - C6
     - low
     - The plan's table of clock arrivals for the south and west entries
       did not add up between its rows (90 ps against 105 ps).
     - The table gives each segment at the tree stage of the rebuilt top.
     - The top's tree-stage report
     - pass: the plan's table now gives each segment from the first routed top and the trial (vue-clock-west)
   * - K1
     - high
     - The early group is aimed at SS only. With the 5% derate on a 300 to
       500 ps capture clock, and wire-heavy leaves at the south edge that
       come late at FF, input hold at FF may still miss.
     - Late leaves of the group are judged at FF as well, against the fast
       mean less the same share, and get a branch of their own. The input
       ports keep 10 ps of hold margin in the flow, and hold repair runs at
       both corners.
     - Flat timing at FF, whole design (hold on every path from an update
       port or ``drn_ready``); ``make top-port-clock`` on the routed top
     - pass: flat whole-design hold at FF +1.10 ps, inside a bank, every update-port and drn_ready path above it; port capture registers at most +8.98 ps after the flat mean at FF, routed (vue-rebuild-1.2)
   * - K2
     - high
     - 10 ps of margin is less than the 21 ps by which the routed skid clock
       came later than its estimate in release 1.1, and nothing after the
       tree stage holds the early target.
     - The cause of the 21 ps (the 126 um run of M5) gets repeaters, and the
       global route's repair and the ECO stage repair hold on the routed
       clock, port paths included, at both corners.
     - ``make top-port-clock`` on the tree stage and the routed top; flat
       timing at FF after the ECO
     - pass: the branch now has no net over 45 um; routed, lane 0's skid registers came -5.87 ps from the mean at FF (release 1.1: -1.81 estimated, +24.30 routed); the ECO keeps 10 ps of input hold margin since rebuild 1 missed by 0.16 ps at sign-off (vue-rebuild-1.2)
   * - K3
     - high
     - Paths that the early group launches, such as the 32 value bits from
       the port stage to the hash stage's skid register, lose the same
       offset of hold and may take the delay cells that the input side saves.
     - Those paths are repaired like any other register's, and counted in
       the hold census's register-to-register class.
     - Hold census of the routed top; top sign-off hold at FF
     - pass: register-to-register hold cells 172 routed against 163 in release 1.1; top sign-off hold +2.81 ps at FF (vue-rebuild-1.2)
   * - K4
     - medium
     - In shift mode a scan hop from an early register to an ordinary one
       has no logic and loses the same time.
     - The scan walk by clock leaf and the flow's shift-path timing repair
       those hops with the other shift paths.
     - Top sign-off hold in shift mode; scan shift simulation
     - pass: top sign-off hold in shift mode met; scan shift simulation passes on the routed netlists (vue-rebuild-1.2)
   * - K5
     - medium
     - Internal paths into the early group (the drain data into the drain
       output register, the skid gates' enables) lose the early offset of
       setup.
     - Setup is repaired at SS with every path of the top.
     - Top sign-off setup at SS; flat timing at SS
     - pass: top sign-off and flat whole-design setup +7.33 ps at SS (vue-rebuild-1.2)
   * - K6
     - medium
     - The early group is the earliest set of top sinks and uses part of the
       100 ps core skew and of the 44.45 ps port skew.
     - The group's offset is 10 ps at SS, and the ECO takes late bank rows
       toward 0 ps after their links. Both limits are checked at SS and FF.
     - Flat core skew at SS and FF; sign-off port skew at both levels
     - pass: core skew 90.21 ps at SS and 67.87 ps at FF, top port skew 32.7 ps; with a 20 ps offset core skew read 116.19 ps at SS, which set the 10 ps and the ECO's row target (vue-rebuild-1.2)
   * - K7
     - medium
     - Repeaters on the skid gates' clock seem to contradict the rule that a
       far clock gate keeps its driver, bypassing by count does not balance
       by delay, and a shared delay buffer moves other sinks.
     - The plan says that the repeaters sit on the macro tree's nets above
       the gate, while the rule concerns the gate's own pin. The gate taps
       and the skew trim then balance the registers by delay at SS, and
       other sinks under a bypassed buffer come early and are trimmed.
     - The tree stage's gate and trim report (FLW-0957, FLW-0959, FLW-0962)
       and ``make top-port-clock``
     - pass: FLW-0962 gave 6 repeaters and 2 delay buffers bypassed, FLW-0957 gated registers 9 ps late on average; routed arrivals in vue-rebuild-1.2
   * - K8
     - medium
     - "Reaches through logic alone" may take in more than the listed
       registers, and a register of the group may share a leaf or a gate
       with ordinary registers.
     - The group is found by the netlist walk, whose members
       ``make top-port-clock`` lists one by one, and the early target
       applies by leaf, so an ordinary register on the same leaf moves too.
     - ``make top-port-clock`` (its table of registers)
     - open in part: the walk gives the listed registers, but the early target moves whole leaves, and the register block and counters sharing lane 1's leaves came 31 ps early in rebuild 1 (vue-rebuild-1.2); leaves of the group's own are not built
   * - K9
     - medium
     - The branch of its own is not defined (what the new buffer drives), may
       leave more than 40 um to the leaf, and runs after the slew pass.
     - The new buffer drives the leaf buffer, not the registers. Clock slew
       and capacitance are checked at sign-off on the routed top.
     - Top sign-off (slew, capacitance, clocks)
     - pass: clock slew, capacitance and clocks pass at sign-off on the routed top (vue-rebuild-1.2)
   * - K10
     - low
     - "20 ps before the others" and "the 90th percentile less 20 ps" are
       two references, and the scope first read as every input port.
     - The plan names the trim target as the reference and the update ports
       and ``drn_ready`` as the scope.
     - The plan's clock section
     - pass: revised in the plan
   * - E1
     - medium
     - The text gave no cycle for an event, and "added at edge t+2 or t+3"
       cannot hold for ``MERGED`` and ``RMW``, whose events come from the banks
       through the link registers, so a test cannot tell which events a write
       or a clear discards.
     - The interface now defines the boundary at the counter's input (events
       that reach it by the serving cycle are lost, later ones are added) and
       states the rule at the ports for ``ACCEPTED``, ``DROPPED`` and
       ``DRAINED``, and says that ``MERGED``, ``RMW`` and ``STALL`` are exact
       after a write only with no update in flight.
     - Run ``counters`` (a write under traffic)
     - pass: run ``counters`` checks writes under traffic within the bounds, on
       the RTL and on both netlists (signoff-release-1.3)
   * - E2
     - medium
     - "The last three cycles" counted from the cycle after the write would
       discard an event that the logic adds, and ``CLEAR_COUNTERS`` did not say
       when the counters read 0.
     - One rule in the Counters table: a write served in cycle s is read from
       s+1, and ``CLEAR_COUNTERS`` acts as a write of 0 served one cycle after
       its ``CMD`` write. At the ports: updates before the access begins are
       lost, those after ``apb_pready`` rises are added.
     - Run ``counters``
     - pass: run ``counters`` on the RTL and on both netlists
       (signoff-release-1.3)
   * - E3
     - high
     - Step 3 took out all fill and step 6 put new fill back under new names,
       so every start filler would count as removed and the new ones as added,
       while the plan said that no cell is removed.
     - The ``frozen`` check does not count fillers as cells (a trial on the
       ECO's database with every filler taken out gave 0 cells removed), so
       the ECO fills the core again after its route and no ``except`` entry
       is needed. Putting each start filler back by name failed, since the
       filler placement then filled over them (DPL-0033, trial 7).
     - Sign-off ``frozen`` on the ECO's database
     - pass: ``frozen`` on the routed ECO, 0 changes and 0 cells removed
       (signoff-release-1.3)
   * - E4
     - medium
     - The ECO's sign-off configuration had none of its own targets, so nothing
       held the cells added to 954.
     - Goals on ``cells_added`` (954), ``cells_moved`` (0) and ``power_mw`` (1%
       over release 1.2).
     - Sign-off ``goals``
     - pass: 559 cells added, none moved or removed, 158.32 mW
       (signoff-release-1.3)
   * - E5
     - low
     - The repair's buffers were never legalized, and nothing repaired timing
       after the route.
     - The plan legalizes the repair's cells with the start cells locked, and
       says why no repair follows the route (290 ps of setup at the counters,
       added delay on every hold path, the bridge's bound on the write data).
     - Sign-off ``placement`` and ``slack``
     - pass: ``placement`` and ``slack`` on the routed ECO, setup +6.19 ps,
       hold +2.83 ps (signoff-release-1.3)
   * - E6
     - medium
     - No run of the verification plan covered counter writes, saturation, or a
       write or clear against events, and saturation cannot be reached from
       zero in a simulation.
     - A twelfth run presets each counter near the top, drives it over with a
       multi-event step for ``MERGED`` and ``RMW``, and checks writes and
       ``CLEAR_COUNTERS`` under traffic. The model takes counter writes and
       stops at the top.
     - Run ``counters``, model self-test
     - pass: run ``counters`` on the RTL and on both netlists, and the model
       self-test (signoff-release-1.3)
   * - E7
     - low
     - "Pipeline D = old and not load" empties the pipeline under a clear only
       if release 1.2's D nets are 0 under a clear.
     - The plan states that they are, as the release 1.2 RTL clears both
       pipeline registers under reset and clear.
     - Sign-off ``equiv`` against the patched synthesis
     - pass: ``equiv``, 5167 of 5167 registers proved equal
       (signoff-release-1.3)
   * - E8
     - low
     - A counter write "without PSLVERR" contradicted the rule that every
       access during a core reset ends with ``PSLVERR``.
     - Dropped from the Counters table; the Resets section rules.
     - The interface
     - pass: revised
   * - E9
     - low
     - "Each command is accepted in one state only" contradicted
       ``CLEAR_COUNTERS``, which is accepted in every state.
     - The sentence now excepts ``CLEAR_COUNTERS``.
     - The interface
     - pass: revised
   * - E10
     - low
     - The balance rule, the read sampling and the write rules were stated
       twice, in different words.
     - Each rule stands once, in Counters, and the other places refer to it.
     - The interface
     - pass: revised
   * - E11
     - low
     - "A counter at 0xFFFFFFFF knows that the pass outran it" is false after
       exactly 2^32 - 1 events or a write of 0xFFFFFFFF.
     - Reworded: such a counter has counted at least 2^32 - 1 events since it
       was last set, or was written with that value.
     - The interface
     - pass: revised
