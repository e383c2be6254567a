Polypody-VUE integration notes
==============================

The chip carries 16 Polypody-VUE engines, one for each memory channel pair.
Each engine is one hardened macro ``vue`` with its eight ``vue_bank``
partitions inside, on one supply pair (``VDD``, ``VSS``) and two clocks
(``clk`` at 889 ps, ``pclk`` at 10 ns, asynchronous to each other). The chip
places it, feeds it from bumps, clocks and resets it, and reaches its scan
chains. What each port does is specified in "Polypody-VUE interface", and
why the engine is built this way in "Polypody-VUE design plan".

Release 1.3 changes only the status counters (see the interface, section
Counters), as an ECO on release 1.2's routed top. Its outline, pins, clock
tree and every placed cell of release 1.2 stay, and ``make handoff`` takes
the ECO's top (flow variant ``counters``) beside the same bank. Both levels
and the ECO's top are signed off by ``make signoff``
(``signoff-release-1.3``), and the hand-off views come from that run's
databases. The clock and port figures below come from release 1.2's run
(``signoff-release-1.2``) and hold for release 1.3 within 0.2 ps (core skew
90.07 ps at SS and 67.83 ps at FF). What is still open is listed at the end.
Figures named by a run come from the record of that name under ``runs/``.

Outline and pins
----------------

The outline is 179.496 x 664.2 um (``vue-final``, and the outline frozen with
the RTL). As the plan sums it, it is two banks and a 30 um spine wide, and a
30 um south strip, four bank rows, three channels and a 20 um north strip
tall. The bank's outline did not change in ``vue_bank-rev2``, so the rebuild
keeps it. The engine is built in R0. Its south edge takes the APB port in
the west corner, the update ports and ``rst_n`` around the spine and the test
ports east of them, and the north edge takes the drain port. From the
rebuild on, ``clk`` enters the west edge at mid-height. The east edge has no
signal pins.

The floorplan script gives each group of pins the stretch of its edge listed
in the pin table below, and the flow places each pin inside it once the cells
have a first placement, so exact positions come with the rebuilt LEF. In
``vue-final`` every pin was a 0.024 x 0.084 um shape on M5, and the lanes
stood at x = 60.1 to 66.4, 79.9 to 86.1, 93.4 to 99.7 and 113.1 to 119.3 um.
The rebuilt ``clk`` pin will stand on M4, the flow's layer for pins on the
side edges.

The update, drain and APB budgets are those of the specification, and the scan
budgets take half the period of their clock. Each is an external delay that
counts from the mean clock arrival at the engine's own registers (the bank
macros left out) at each corner, not from the clock pin. The chip's neighbours
must therefore be clocked in step with the engine's registers, that is, one
insertion delay after the engine's clock pin. In the SDC that the flow writes
with the database, each budget names the register nearest that mean as its
reference pin (``u_link4/bank_cfg_init[5]$_DFF_P_`` for ``clk`` and
``u_apb_slave.write_data[24]$_DFFE_PP_`` for ``pclk`` in ``vue-final``). Every
minimum delay is 0 ps. Inputs are timed with a ``BUFx4_ASAP7_75t_L`` driver
and outputs with 5 fF of load, so a chip wire longer than that load allows
needs a buffer next to the pin.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge, stretch from the south-west corner
     - Clock
     - External delay, ``func``
     - Left inside (plan)
   * - Update (4 lanes)
     - ``upd0_*`` to ``upd3_*``, 66 each (``valid``, ``ready``, 64 data)
     - South, 46.67 to 86.16 um (lanes 0, 1) and 93.34 to 132.83 um
       (lanes 2, 3)
     - ``clk``
     - 400 ps, in and out
     - 462 ps
   * - Drain
     - ``drn_valid``, ``drn_ready``, ``drn_data[63:0]``, 66
     - North, 69.75 to 109.75 um
     - ``clk``
     - 445 ps, in and out
     - 417 ps
   * - APB
     - ``pclk``, ``presetn``, ``apb_*``, 83
     - South, 1.79 to 39.49 um
     - ``pclk``
     - 5 ns, in and out
     - 4,973 ps
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - ``clk`` west, 335.80 to 338.12 um. ``rst_n`` south, 86.16 to
       93.34 um
     - ``clk``
     - Bounded in the constraints to 889 ps from ``rst_n`` to the
       register behind its synchronizer, release not timed
     -
   * - Test
     - ``scan_en``, ``scan_mode``, ``scan_in[68:0]``, ``scan_out[68:0]``,
       140
     - South, 138.21 to 177.70 um
     - ``clk``, ``pclk`` for bit 12
     - 444.5 ps on ``clk`` and 5 ns on ``pclk``, with ``scan_en`` and
       ``scan_mode`` held at 0
     - 417.5 ps
   * - Supply
     - ``VDD``, ``VSS``
     - M9 straps under the bumps (see Power)
     -
     -
     -

In ``shift`` every port gets half of the 10 ns shift period against its own
clock. ``presetn`` is bounded like ``rst_n``, with 10 ns to the register
behind its synchronizer.

Clock
-----

``clk`` enters the west edge at mid-height, in the 4.32 um channel between
bank rows 1 and 2 (y = 334.80 to 339.12 um, ``vue-rebuild``), and runs east
through that channel to the root at the middle of the spine (x = 89.7 um).
From the root two structures fan out. The register tree, built by the tree
builder with buffers 60 um apart, its far sinks moved to a nearer leaf or
given a repeater, and then evened out by our clock gate taps and skew trim,
clocks the top's own registers. A trunk of our own runs north
and south along the spine to a driver for each row of two banks, with a buffer
at least every 100 um. Each row gets delay stages until its banks' mean
register arrival lies in the middle of the window that the bank constraint set
allows, 20 ps before to 45 ps after the mean arrival at the row's link
registers, judged at SS and FF together. A row that is late even without
stages delays the register tree at its root instead. In the earlier top the
clock entered the south edge at the spine (x = 86.3 um) and ran about 330 um
north to the same root. The new entry shortens that run to about 90 um.

=============================================  ==============  ==============  ========================
Figure                                         SS              FF              Source
=============================================  ==============  ==============  ========================
``clk`` pin to the top's registers             421 to 511 ps   275 to 333 ps   ``signoff-release-1.2``
``clk`` pin to the banks' registers            436 to 507 ps   284 to 342 ps   ``signoff-release-1.2``
Core skew over both levels                     90.21 ps        67.87 ps        ``signoff-release-1.2`` (limit
                                                                               100 ps)
Bank pin to bank registers, mean               192.8 ps        125.5 ps        ``vue_bank-signoff``
                                                                               (routed views)
``pclk`` pin to the APB registers              not recorded    not recorded
=============================================  ==============  ==============  ========================

The arrivals are the midpoint of early and late arrival at each register clock
pin, and core skew is held to 100 ps by the specification. The chip's tree
should treat the ``clk`` pin as a sink whose registers see the edge one
insertion delay later. Because all 16 engines are the same macro, equal
latency to their ``clk`` pins gives equal arrival at their registers. The
engine is signed off with 27 ps of setup and 8 ps of hold uncertainty on each
clock (specification), and the chip's clock jitter must stay inside it.

Resets
------

The two clock domains are reset apart, and the chip needs no order between
them. Either reset may be asserted alone, at any time.

.. list-table::
   :header-rows: 1

   * - Domain
     - Assertion
     - Release
     - At the ports meanwhile
   * - Core, ``rst_n``
     - Taken at once by a synchronizer. ``updN_ready`` and ``drn_valid``
       fall at a ``clk`` edge, the third after the pin falls at the latest,
       and the logic behind them is reset one cycle later
     - After the synchronizer, the internal reset is held for 32 cycles and
       reaches the banks through a fixed chain of registers. The core is out
       of reset 36 to 40 ``clk`` cycles after ``rst_n`` rises
     - No update or drain transfer. APB accesses end with ``PSLVERR`` and
       read data 0, and the APB side sees the end of the core reset up to
       three ``pclk`` cycles later
   * - APB, ``presetn``
     - Through ``pclk`` registers, so every APB flop is reset at one edge
     - The same
     - ``apb_pready`` and ``apb_pslverr`` low. The core runs on

``clk`` must run while ``rst_n`` is low and for the 40 cycles after it rises,
because the ports close only at clock edges and the hold counts cycles.
``pclk`` must run likewise for ``presetn``. At power-up the chip starts both
clocks with both resets low, releases them in any order, and software
starts the first pass with ``INIT``, because the SRAM contents are undefined
after reset. In test, both reset pins stay high for every cycle in which
``scan_en`` is high. A reset is applied only with ``scan_en`` low and released
at least one cycle of the slower clock before ``scan_en`` rises again, and
with ``scan_mode`` high it reaches the flops through the bypass of its
synchronizer.

Power
-----

The engine has one supply domain. The specification allows a static drop of 3%
for each rail, from the bumps to every cell, and the plan shares it between
the two levels as below. No part of the 3% is left to the chip below the
bumps, so the chip must hold each bump at the nominal supply, and the drop in
its package and bumps lies outside the engine's 3%.

============  ======  ===========================  =====================================
Level         Share   Path                         Measured
============  ======  ===========================  =====================================
``vue``       2.5%    Bumps to the bank pins and   1.29% on VDD, 1.15% on VSS
                      the top's cells              (``signoff-release-1.2``)
``vue_bank``  0.5%    Bank pins to the bank's      0.40% on VDD, 0.41% on VSS
                      cells                        (``signoff-release-1.2``)
Total         3.0%    Bumps to every cell
============  ======  ===========================  =====================================

Within the outline the chip supplies the bumps and nothing else. The plan puts
a bump of each rail every 50 um in both axes, and the flow sets VSS half a
pitch off VDD, with 16 um pads. The engine's sign-off counts the 78 bumps that
lie wholly on the outline, each as its footprint on the M9 straps of its net.
Each column of bumps stands over three 1.6 um M9 straps of its net, one under
the middle of the pad and one 2 um inside each of its edges. The figures below
are from the bump feed points of the top's sign-off configuration and from the
power grid script, taken from the engine's lower-left corner.

=======  =======================  =====  ================================================
Rail     Bump centres (um)        Bumps  M9 straps, x (um)
=======  =======================  =====  ================================================
``VDD``  x = 25, 75, 125,         39     19, 25, 31, 69, 75, 81, 119, 125, 131, 169, 175
         y = 25 to 625
``VSS``  x = 50, 100, 150,        39     44, 50, 56, 94, 100, 106, 144, 150, 156
         y = 50 to 650
=======  =======================  =====  ================================================

Under M9 an M8 mesh runs east to west, a 1.6 um strap of each rail every
10 um, and its straps end at both side edges. M7 strap pairs every 10.88 um
drop onto the banks' M6 supply pins. The bump grid is that of the plan, and
the engine's IR sign-off feeds it at these positions only, so the chip must
place each engine with its corner on the chip's bump grid (see the example
below).

One bank takes 17.98 mW at TT on the workload (``vue_bank-signoff``), most of
it in its SRAMs, and the top's sign-off counts each bank with that figure
(an estimate, since the SRAM has an abstract model only, see below).

Routing layers and keep-outs
----------------------------

The engine uses every layer inside its outline and leaves none to the chip.
Chip wires go round the engine, in the channels between engines.

==========  ========================================  ================
Layer       Use inside the outline                    Left to the chip
==========  ========================================  ================
M1, M2      Rails, signals                            None
M3 to M6    Signals, M5 and M6 straps beside the      None
            banks. Inside each bank its own signals
            and straps, with a third of the M6
            tracks kept as bands for the top
M7          Top signals, strap pairs on 13.9% of      None
            the tracks (``vue-place``)
M8          Power mesh, east to west                  None
M9          Power mesh, north to south                None, the bumps
                                                      land on it
==========  ========================================  ================

The chip must leave room for its wires to reach the pins at the south and
north edges and at mid-height on the west edge. Nothing may be placed or
routed inside the outline.

Test
----

The engine has full scan with 69 chains, no compression and no lockup
latches. Every chain starts and ends at the engine's own ports. The chain
counts are fixed in ``vue_pkg`` (``TOP_SCAN_CHAINS`` = 13,
``BANK_SCAN_CHAINS`` = 7), and the specification allows at most 500 flops in
a chain.

==============================  =====================  ==========  ========  ================================
Bits of ``scan_in, scan_out``   Chains                 Flops       Clock     Source
==============================  =====================  ==========  ========  ================================
0 to 11                         12, top core           423 or 424  ``clk``   ``vue-route``, ``vue-final``
12                              1, APB registers       84          ``pclk``  ``vue-route``, ``vue-final``
13 + 7b + c                     56, chain c of bank b  449         ``clk``   ``vue_bank-route``
==============================  =====================  ==========  ========  ================================

To shift, ``scan_en`` and ``scan_mode`` are both high and both clocks run at
10 ns. ``scan_en`` makes every clock gate transparent, and ``scan_mode``
bypasses the reset synchronizers and opens the bank chains, whose ``scan_in``
bits are ignored and whose ``scan_out`` bits read 0 while it is low. The scan
flop has only an inverted output, so a chain of odd length (the bank chains
and the top's chains of 423 flops) returns its pattern inverted. In functional
operation both test inputs must be 0. The scan shift simulation passed through
all 69 chains of the routed netlists (``signoff-release-1.2``).

Views
-----

``make handoff`` gathers the views of both levels into ``build/handoff``,
with a manifest that gives each file's level, corner or mode, commit and
hash. It builds no database itself. It stops unless each level's sign-off
report judged the very database handed over and the bank's views were written
from it, and it checks that each fast Liberty view is faster than its slow
one. Release 1.3's hand-off takes the ECO's top and its sign-off
(``signoff-release-1.3``).

=====================  =========================  ==================================================
View                   Corners or modes           Contents
=====================  =========================  ==================================================
GDS                                               The top with the eight bank layouts merged in,
                                                  and the bank's own
OpenROAD database                                 The routed top (banks as macros) and the bank
LEF                                               The top's abstract, occupied layers blocked,
                                                  supply pins on the M9 straps and on the strap
                                                  ends at the side edges. The bank's abstract
Liberty                SS (0.63 V, 100 C),        Port timing of each level against its clock
                       FF (0.77 V, 0 C, the       pins
                       kit's FF library)
Netlist                                           The routed top (instances of ``vue_bank``) and
                                                  the bank
SPEF                   SS, FF                     Each level's parasitics from its sign-off
                                                  extraction
SDC                    ``func``, ``shift``        The top's constraints (Outline and pins) and
                                                  the bank constraint set at revision 2
Bank set, revision 1   ``func``, ``shift``        From the last commit that holds it
Revision record                                   ``bank-constraints-rev2``
Flat timing            SS, FF                     Reports of the flat run on the handed-over
                                                  levels
=====================  =========================  ==================================================

The SDC files source the sign-off command's SDC procedures for the mean clock
arrival, so a chip session that reads them needs those too. Flat timing across
both levels reads the bank's netlist and SPEF once for each of the eight
instances (``read_spef -path``), as ``flat-routed`` did.

==========  ===========  ============  ====================================================
Revision    Inputs,      Outputs,      Basis
            min, max     min, max
==========  ===========  ============  ====================================================
1           30, 80 ps    -10, 50 ps    The floorplan, with the link register and its wire
                                       estimated at SS and FF (plan, section Timing
                                       budgets)
2           -40, 125 ps  -55, 120 ps   Flat timing of both routed levels, where inputs
                                       missed hold by up to 54.6 ps at FF against
                                       revision 1 (``flat-routed``, record
                                       ``bank-constraints-rev2``)
==========  ===========  ============  ====================================================

Revision 2 assumes that the top holds each bank's mean register arrival
between 20 ps before and 45 ps after that of its link registers at both
corners. No bank or top has been built on it yet.

Estimates on the SRAM model
---------------------------

The ``fakeram_256x64`` has only a typical view (0.7 V, 25 C). Its timing at SS
and FF is the typical timing with 10% derates, twice those of the cells, and
its power is that of its abstract Liberty. These figures therefore rest on it
and are estimates:

* the bank's Liberty views at SS and FF, and so the engine's,
* every path that starts or ends at an SRAM pin, the bank's setup of +2.4 ps
  at sign-off among them (``vue_bank-route``),
* each SRAM at 3.51 mW, 3.16 mW from Liberty with the clock running and
  0.35 mW added to reach the specification's 3.5 mW (``vue_bank-route``),
* the bank's 18.0 mW and every IR drop figure above.

Two engines side by side
------------------------

Take engines A and B in one row, both in R0, with A's corner at (0, 0) and
B's at (200, 0) on the chip's bump grid. Their outlines do not abut. B stands
four bump pitches east of A, so its M9 straps lie under the chip's bumps just
as A's do. Abutted at x = 179.496 um, B's straps would stand 20.5 um off the
bumps, and the engine's grid would have to be laid again for that offset and
its IR signed off again.

* Facing edges. A's east edge faces B's west edge across a 20.504 um
  channel. A's east edge has no signal pins, and its rails and its M6 and M8
  straps end there. B's ``clk`` pin stands on its west edge at mid-height.
* Clock. The chip's clock for B runs down the channel and enters B at about
  y = 337 um. A's comes in the same way on its own west side. Equal latency
  to both pins gives equal arrival at the registers of both engines.
* Power. The M8 straps of A and B stand at the same heights, so the chip may
  join them across the channel. The chip's bump columns at x = 175 um (VDD)
  and x = 200 um (VSS) overhang the channel and are not counted in the
  engine's sign-off.
* Ports. Both south edges lie on one line, each with its own edge-streaming
  neighbour abutting below its update ports (400 ps budget). The drain ports
  leave the north edges at x = 69.75 to 109.75 um and 269.75 to 309.75 um
  towards the write-back DMA. B's APB corner starts about 24 um east of A's
  test ports.

A row above stacks at y = 700 um, the next multiple of 50 um, which leaves a
35.8 um channel. An engine mirrored about its vertical axis (MY) mirrors its
strap columns too, so its left edge goes 20.504 um past a grid line (for
example at x = 220.504 um).

Port budget references
----------------------

Each port budget of the top counts from the register that ``at_mean_arrival``
picks as its reference pin: the register clock pin nearest the session's
mean clock arrival (Outline and pins). Each session picks its own. The top's
sign-off reads the banks as macros and takes the mean over the top's 5,081
registers; flat timing reads the banks' netlists and takes it over all 30,257
clock pins of both levels, SRAMs included, so it picks another register for
``clk``. ``make flat-timing`` prints its choice per clock and corner (lines
``reference`` in each session's log, and the table in ``flat_timing.rpt``).
Release 1.2's references for ``clk``, arrival as the midpoint of early and
late. The top's sign-off references are the pins that its effective SDC
names, with the arrival that it records for them (``sta.tsv``); the flat references and their early arrivals, where
an input's hold path starts, come from ``make flat-timing``:

.. list-table::
   :header-rows: 1

   * - View
     - Corner
     - ``clk`` reference register
     - Arrival (early), ps
     - Mean over
     - Place, um
     - Run
   * - Top sign-off
     - SS
     - ``u_link3/drn_data[54]$_DFF_P_``
     - 441.22 (not measured)
     - 5,081 pins: 441.22 ps
     - 102.4, 288.8
     - ``signoff-release-1.2``
   * - Top sign-off
     - FF
     - ``u_crossbar.g_bank[3].u_arbiter.last[1]$_SDFFE_PP1P_``
     - 294.91 (not measured)
     - 5,081 pins: 294.91 ps
     - 96.4, 173.7
     - ``signoff-release-1.2``
   * - Flat
     - SS
     - ``u_bank4/u_queue.lookup_value[10]$_DFFE_PP_``
     - 458.89 (425.76)
     - 30,257 pins: 458.89 ps
     - 64.1, 401.9
     - ``signoff-release-1.2``
   * - Flat
     - FF
     - ``u_bank4/u_queue.g_entry[23].entry[17]$_DFF_P_``
     - 301.08 (278.75)
     - 30,257 pins: 301.08 ps
     - 70.8, 371.7
     - ``signoff-release-1.2``

At SS the flat reference stands 17.67 ps later than the sign-off's mean and
about 151 um away; the update ports' inputs keep hundreds of ps of setup
slack, so this costs nothing. At FF it stands 6.17 ps later and about 224 um
away, which gives the top's input ports 6.17 ps more hold in the flat view
than in the sign-off. For ``pclk`` both views pick the same register at
each corner (``u_apb_slave.write_data[0]$_DFFE_PP_``, 76.75 ps at SS;
``u_apb_slave.write_data[7]$_DFFE_PP_``, 47.71 ps at FF).

In release 1.1 the flat reference at FF stood 2.75 ps before the sign-off's
(5.58 ps on the early arrival), and the update ports' skid registers took
their clock late, so flat timing read -2.09 ps of hold at
``u_ingress0.u_port.skid_data[44]/D`` where the sign-off read +3.48 ps.
Flat timing judges the whole design as well as the bank port paths, and it
fails on release 1.1's databases for that reason (``flat-whole-design``).

Open at hand-off
----------------

Both levels pass sign-off, and ``signoff/pending`` is empty. Points for the
integrator:

* The top's hold slack is small (+2.83 ps at FF on a scan hop in an
  update port, ``signoff-release-1.3``); the chip's clock must reach
  the ``clk`` pin with the slew that the SDC assumes.
* The input ports hold at FF with about 12 ps to spare in the top's own
  view: +12.05 ps on the update ports' data
  (``u_ingress2.u_port.out_data[10]/D``), +12.57 ps on their valid inputs,
  +14.12 ps on ``drn_ready`` and +13.04 ps on the APB inputs
  (``make top-port-clock`` on the release run's routed top and its FF
  extraction, one corner in the session). In flat timing their reference
  stands 6.17 ps later, which adds as much to their hold. The chip should not let these inputs change
  sooner after the clock edge than the SDC's minimum input delay allows.
* SRAM power (3.509 mW at the lowest) and the IR drop rest on the
  typical-only abstract model of ``fakeram_256x64``.
