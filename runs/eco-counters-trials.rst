Counters ECO: trials of the ECO stage
=====================================

Each trial ran ``make eco-counters`` on release 1.2's routed top (the timing
ECO's ``6_final.odb``, md5 ddb573763278fb70cf434c91332ed92e, the same as in
the release 1.2 run) on 8 threads, in the working tree. Every trial added
the same 299 logic cells (192 AO221 at the value registers, 42 AND2 at the
pipeline registers, 65 for the decode, the write data and the strobes and
saturation of each counter), and the repair added 56 or 57 buffers for slew
and one cell for setup, with no hold cell.

Trial 1: names
--------------

A trial of ``frozen`` on the placed database stopped in Yosys:

.. code-block:: text

   ERROR: Cannot add cell `\eco_counters_accepted_events_seen_0___SDFF_PP0_'
   because a signal with the same name was already created

Each new cell had the name of the net that it drives, which a Verilog
netlist cannot hold. The cells now end in ``_gate``, and the pipeline
registers' cells drop Yosys's ``$_SDFF_PP0_`` suffix. The trial was stopped
in its detailed route.

The same check on the repaired database (every filler taken out) gave
``cells_added=357 cells_removed=0 cells_moved=0`` and failed only on an
``except = ["FILLER*"]`` entry that matched no change: fillers are not cells
to ``frozen``. The entry was taken out.

Trial 2: markers against start nets, open two-pin nets
------------------------------------------------------

The incremental global route gave guides to the 645 new and changed nets,
and the detailed route ran its ten passes in 27 minutes:

.. code-block:: text

   violations after each pass: 1576 446 410 269 196 176 148 133 126 121 120
   [ERROR FLW-0977] Counters ECO: 27 unrouted nets: _05115_ _05153_ ...

Of the 120 markers, 74 were shorts and 41 end-of-line or spacing markers,
100 on M2 and 19 on M3, all between x = 65 and 90 um and y = 0 and 30 um.
Most pair a new net with a start net (``_00652_`` with
``eco_counters_stall_saturate``, ``net7116`` with
``eco_counters_write_data_1``). The routed start nets keep no guides in the
ECO's route, since with every guide kept the timing ECO's trial assigned
tracks to all nets again, so the router cannot move a start wire that lies
where a new wire must go. The 27 open nets are old D nets with two pins, the
adder's output and the new AO221 placed beside it, which came out of the
incremental global route with no guides.

Trial 3: room around the new cells
----------------------------------

The new cells were legalized with two sites of padding on each side, in case
the markers came from pins crowded together. The passes went
``1501 467 358 257 185 143 132 121 109 104``: a little better, and the same
kind of markers. The trial was stopped after its detailed route.

Trial 4: start nets in the way routed again
-------------------------------------------

After the detailed route (the same ten passes, down to 100 markers, with 24
open nets), every net named in a marker and every open net was to be routed
again with guides of its own, 129 nets, 35 of them unchanged start nets. The
stage stopped on the first of them:

.. code-block:: text

   [ERROR ODB-0372] Attempt to disconnect iterm input197/A of dont_touch net upd0_data[62]

Port nets are held, so the ECO now releases a net's hold while it touches
it, and saves the database after the first detailed route.

Trial 5: the same on 14 threads
-------------------------------

On 14 threads, as ``make signoff`` runs it, the first detailed route gave the
same count after every pass as on 8. The second route, on the 129 nets,
made it worse:

.. code-block:: text

   violations after each pass: 568 195 172 140 121
   [WARNING FLW-0979] Counters ECO: 121 markers and 59 open nets after the
   detailed route; 137 nets, 6 of them unchanged start nets, are routed again.

The trial was stopped. Each of the first 25 markers of that route lay on an
AO221 cell: shorts a few tens of nanometres long on M2, where a wire reaches
one of the cell's five input pins. The AO221 is placed where a filler stood,
under the start's M2 wires, and its five pins in one cell leave too few
access points. Routing the start nets again does not give them room either.

Trial 6: two AO21 cells a bit
-----------------------------

Each value register's input takes two AO21 cells in place of the AO221: the
first gives ``(keep and old) or top``, the second ``(load and data) or`` the
first. Each has three input pins. The logic grows to 491 cells, inside the
target of 954 with the repair's buffers.

The detailed route went down to 37 markers (``1224 169 114 85 66 58 58 37
37 37 37``), against 100 with the AO221, and left 22 two-pin nets open.
Of the 37 markers, 31 lay on an AO21 and 6 on a repair buffer or a decode
cell. The retry that touched the marker and open nets for another
incremental global route gave the open nets no guides again (51 open after
it), and the trial was stopped.

A route of those 82 nets in a session of its own, on the database saved
after the first detailed route, gave each net a guide over its pins' box
and 2 um on M1 to M5 and ran four passes: ``375 11 7 6``, with no open net.
A second such session on the 6 nets of the remaining markers gave ``37 11
0``: no marker and no open net.

Trial 7: guides over the pins, in the same session
--------------------------------------------------

The stage took the guides of the scratch sessions into its own session,
after the same first detailed route (the same count after every pass as in
trial 6, on 14 threads):

.. code-block:: text

   [WARNING FLW-0979] Counters ECO: 37 markers and 22 open nets after the
   detailed route; 82 nets, 29 of them unchanged start nets, are routed again.
   violations after each pass: 412 48 44 43
   [WARNING FLW-0979] Counters ECO: 43 markers and 0 open nets after the
   detailed route; 65 nets, 1 of them unchanged start nets, are routed again.
   violations after each pass: 385 ... 43

In the stage's own session the same guides gave 43 markers that did not
move, where a session that read the database afresh gave 6 and then none.
The detailed router keeps its own state from the first route in the
session, and the difference was not traced further.

The fill step then stopped the trial (``[ERROR DPL-0033] detailed placement
checks failed``, 98,172 overlaps): the stage had put back 97,986 start
fillers by name, and the filler placement then filled the core again over
them. Since ``frozen`` does not count fillers, the stage now only fills
again.

The stage in three sessions
---------------------------

The stage now ends its first session after the first detailed route and
saves the database with what the later sessions need. ``route_again.tcl``
then routes the nets of the markers and the open nets, each with a guide
over its pins, in a session of its own, at most three times while markers
or open nets are left, and ``finish.tcl`` checks antennas, puts back the
clock nets' non-default rules, fills, extracts and writes the summary.

Own checks on bad inputs
------------------------

Each of the ECO's own checks was seen to fail once on a bad input:

.. code-block:: text

   $ make eco-counters-start ECO_COUNTERS_START_MD5=00000000000000000000000000000000
   eco-counters-start: FAIL, the start differs from release 1.2's        (exit 2)
   $ eco/counters/picture.py BOXES_WITHOUT_NEW_CELLS OUT
   picture.py: no new cell in BOXES_WITHOUT_NEW_CELLS                      (exit 1)
   $ eco/counters/size.py FILE_WITHOUT_TOP FILE_WITHOUT_TOP
   size.py: no section for module vue in FILE_WITHOUT_TOP                  (exit 1)

``size.py`` also stopped on its first real input, whose cell lines did not
add up to the module's total until it read the bank macro's line.

Probe of the three sessions
---------------------------

``route_again.tcl`` and ``finish.tcl`` ran in a probe folder on the database
of trial 6's first detailed route (the same as trial 7's), with the state
that the first session hands over written by hand, so the list of changed
nets was empty and the summary counts every routed net as a start net. The
rounds gave the same counts as the scratch sessions:

.. code-block:: text

   Route again, round 1: 37 markers and 22 open nets before, 82 nets routed,
     6 markers and 0 open nets after, 11 min
   Route again, round 2: 6 markers and 0 open nets before, 6 nets routed,
     0 markers and 0 open nets after, 10 min
   Detailed route: 0 violations left, 48 min in all
   Worst setup, worst hold (ps)     7.33, 2.81    0.65, 2.27
   Cells added: 558 (491 logic, 67 buffers and delay cells); start cells resized: 0

The route is clean, and no slew, capacitance, setup or hold miss is left in
the flow's own view (both corners, one extraction). The worst setup path
fell from +7.33 to +0.65 ps, and it is not one of the ECO's: it runs from
``u_core_reset.bank_aligned_reset`` to ``u_control.done_seen[6]``, and the
ECO hangs its reset gate on that register's own output net, the root of the
reset's buffer tree, whose wire it then routes again. The ECO's own worst
path has 47.78 ps (``clear_counters`` to ``u_drained.value[20]``), and the
write data's paths 95.96 ps against the bridge's 889 ps bound. Of the 85
nets that the rounds routed again, 28 are new, 27 are start nets whose pins
the ECO changed, and 30 are start nets that the change does not touch
(``_00443_``, ``net7116``, ``net9529`` and 27 more), routed again because
their wires lay where a new wire had to reach a pin. The probe's database
was not signed off, and the full ``make eco-counters`` has not run with the
three sessions.

The probe's database, new logic cells in red and the repair's buffers in
orange, over the whole top and over the south end of the spine (x = 50 to
100 um, y = 0 to 45 um; ``make eco-counters-picture`` on a built ECO):

.. image:: eco-counters-probe.png

.. image:: eco-counters-probe-south.png

Trial 8: the whole stage in three sessions, reset from a leaf
-------------------------------------------------------------

The reset gate now takes the reset from the buffer of its tree nearest the
counters (``net9343``, driven by ``place9357``, 23.4 um from the counters'
middle), to leave the tree's root alone. ``make eco-counters`` on 14
threads ran end to end in 44 minutes:

.. code-block:: text

   Detailed route: 34 violations, 20 min
   Route again, round 1: 34 markers and 22 open nets before, 84 nets routed,
     6 markers and 0 open nets after, 7 min
   Route again, round 2: 6 markers and 0 open nets before, 6 nets routed,
     0 markers and 0 open nets after, 9 min
   Setup at SS, test inputs free    none over    2, worst -0.83 ps at u_counters.u_rmw.value[1]$_SDFF_PP0_/D
   Worst setup, worst hold (ps)     7.33, 2.81   -0.83, 2.28
   Cells added: 557 (491 logic, 66 buffers and delay cells); start cells resized: 0
   Nets routed again: 877, of which 32 unchanged start nets in the way of new wires

The route is clean, hold and slew are met, and the control's path is back
in the flow's view. Two setup endpoints miss by up to 0.83 ps now, on the
ECO's own path: the leaf buffer drives 57 loads (159 ps of slew), and the
reset then runs through the whole decode (``counting``, ``counter_write``,
``load``, ``keep``, ``saturate``, two buffers, two AO21), 8 gates after the
leaf. The next change puts the reset gate at the end of the chain, on the
saturate and load terms only, rather than at the head of the decode. This
database was not signed off.

The start rebuilt on a new machine
----------------------------------

The build folder of trial 8 was gone, so ``make top-eco eco-counters-synth
NUM_CORES=14`` rebuilt release 1.2 from an empty folder (20:51 to 22:24
UTC), while CI ran beside it for 12 minutes. ``make eco-counters-start``
then failed:

.. code-block:: text

   eco-counters-start: FAIL, the start differs from release 1.2's

Every database up to the top's tree stage had release 1.2's MD5 (bank
``6_final`` b1b9c21f, top ``4_cts`` 6710ff265efc), and the global route
was the first that differed (``5_1_grt`` 10d414795bd4 against 403c23c8453a).
Two runs of ``do-5_1_grt`` from the same ``4_cts.odb`` side by side, 14
threads each, gave d109403d61e6 and 403c23c8453a. Their logs are the same
line for line but for times and paths: the same pin-access patterns,
overflow, repair counts and slack. The global route stage is therefore not
repeatable to the byte when the machine is loaded, though what it reports
is. The release 1.2 run and trial 8's rebuild had the machine to
themselves.

The run that gave release 1.2's ``5_1_grt.odb`` was put in the build
folder, and the detailed route, fill and the rest of the stage ran from it
with nothing beside them. ``5_2_route`` (30ecead02a8c) and ``5_route``
(e5f5d93f0368) came out as in release 1.2, and so did the flow's
``6_final`` and the timing ECO's (see below).
``make eco-counters-start`` then passed:

.. code-block:: text

   eco-counters-start: .../eco/6_final.odb md5 ddb573763278fb70cf434c91332ed92e, release 1.2 ddb573763278fb70cf434c91332ed92e
   eco-counters-start: pass

``make signoff`` now runs that comparison before the ECO stage, so a start
that a loaded machine has built differently stops the release run there.

Trial 9: the reset enters last
------------------------------

Trial 8's worst path ran from the reset through the shared write decode,
each counter's strobe, its inverse and the saturation term. We took the
reset and the clear out of the shared decode and put ``counting`` into
each counter's strobe gate directly, once as ``load`` (AND3) and once as
its inverse (NAND3), both in LVT. The saturation term no longer waits for
the strobe: each value bit takes ``(old or top) and not load`` in an OA21,
then the AO21 with the write data as before (the plan, section Release
1.3 ECO). That is 6 more cells before repair, and 4 fewer repair buffers.
``make eco-counters`` on 14 threads, with nothing beside it, took 46
minutes:

.. code-block:: text

   Logic: 497 cells (384 OA21 and AO21 at value registers, 42 AND2 at pipeline registers,
     71 for the decode, the write data and each counter's strobe and saturation)
   Repair: 62 buffers for slew, capacitance and fanout, 0 for setup, 0 for hold
   Detailed route: 27 violations, 19 min
   Route again, round 1: 27 markers and 30 open nets before, 82 nets routed,
     1 markers and 0 open nets after, 11 min
   Route again, round 2: 1 markers and 0 open nets before, 2 nets routed,
     0 markers and 0 open nets after, 9 min
   Setup at SS, test inputs free    none over    none over
   Worst setup, worst hold (ps)     7.33, 2.81   6.19, 2.11
   Cells added: 559 (497 logic, 62 buffers and delay cells); start cells resized: 0
   Nets routed again: 873, of which 26 unchanged start nets in the way of new wires

In the flow's view the ECO's own paths now keep 42.70 ps of setup (from
``u_reg_core.acknowledge`` to a pipeline register of ``RMW``) and 37.67 ps
against the bridge's 889 ps bound on the write data, and the worst path of
the design is again outside the ECO. The ``keep`` net of ``RMW`` reaches
its pipeline registers through six repeaters, because those registers
stand apart from its value registers. The route is clean after two rounds.
Twenty-six untouched start nets were routed again to make room, so the
goal of no rerouted net outside the change is still not met.

.. image:: eco-counters-trial9-south.png
   :alt: South end of the spine after trial 9, the new cells marked
