Polypody-VUE design plan
========================

Design
------

Polypody-VUE is the vertex update scatter engine of a graph analytics
accelerator. It takes a stream of updates, each a 32-bit vertex ID and a 32-bit
value, and reduces each value into the property of its vertex in a window of
16,384 32-bit properties. A pass uses one reduction, wrapping add for
fixed-point rank accumulation or unsigned minimum for distances and labels.
Both are commutative and associative, so the engine may apply the updates to
one vertex in any order. After a flush the window streams out in vertex order
to a write-back DMA. The chip carries 16 engines, one for each memory channel
pair.

The engine is built in ASAP7 at 1.125 GHz (889 ps at SS) as one hierarchy.
The top level ``vue`` holds the ingress, the crossbar, the drain, the event
counters and the register block, about 18,000 cells. The bank partition
``vue_bank`` holds a queue, a write-combining cache, a read-modify-write
pipeline and four ``fakeram_256x64`` SRAMs, about 21,000 cells. The bank is
hardened once and placed eight times, which gives 18,000 + 8 x 21,000 =
186,000 cells and 8 x 4 = 32 SRAMs.

Four ingress ports each deliver up to one update per cycle. The top hashes
each in-window ID to one of eight banks and sends it through a crossbar with
round-robin arbitration and credits. A bank merges repeats in a 16-entry
cache, and the oldest entry leaves as a victim when a miss finds the cache
full. The victim's SRAM word is then read, reduced in one half and written
back.

The survey "A Survey on Graph Processing Accelerators: Challenges and
Opportunities" describes this organisation for ASIC accelerators, a scratchpad
of several banks reached through a crossbar (sections 4.2.2, ASIC-based
Designs, and 4.4.2, Memory Access Optimization). It notes that updates collide
where vertex degrees follow a power law (section 2.1, Graph Representation) and
that buffers for high-degree vertices pay off (section 4.4.2, on locality-aware
buffers). It also describes spreading destination vertices evenly over the
banks by reordering edges in advance (section 3.2, Graph Ordering). We do that
in hardware with a bijective XOR-fold hash of the ID, which also separates
power-of-two strides, so the engine needs no preprocessing.

Example
~~~~~~~

Take ``WINDOW`` = 3 and an add pass, and follow an update with ID 0x0000CABC
and value 5 that arrives at port 1.

1. ID bits ``[31:14]`` equal 3, and the update is in the window. Its offset is
   0xABC (2,748).
2. The hash folds the offset in groups of three bits, 4 ^ 7 ^ 2 ^ 5 ^ 0 = 4,
   so the update goes to bank 4 (``u_bank4``, the west bank of row 2, just
   north of the spine centre). Its local index is ``m`` = 2,748 / 8 = 343,
   which selects SRAM ``m[2:1]`` = 3, word ``m[10:3]`` = 42 and the upper half
   (``m[0]`` = 1).
3. The update passes the port register, the hash register and the crossbar
   head. If no other head wants bank 4 in that cycle and bank 4 has a credit,
   it enters the crossbar output register and the credit is spent. The link
   register and the bank input register follow, and six cycles after the port
   register the update is written into the queue of bank 4.
4. The next edge moves it into the lookup register if the queue is otherwise
   empty, and a credit pulse starts back to the crossbar. The vertex is not
   cached, and the entry at the allocation pointer takes it. Later updates to
   vertex 2,748 merge into that entry and are counted in ``MERGED``.
5. The sixteenth miss after it in bank 4 finds the pointer back at this entry
   and evicts it. The victim reads word 42 of SRAM 3, adds its value to the
   upper half, keeps the lower half (``m`` = 342) and writes the word back,
   which counts one ``RMW``. A flush evicts it the same way if no miss comes.
6. During the drain, the group of offsets 2,736 to 2,751 (group 171) is read
   at SRAM 3, word 42 of all eight banks. Offset 2,748 is even, and its
   property leaves in bits ``[31:0]`` of drain word 1,374.

Units and hierarchy
-------------------

Ports, registers, commands and the outcome of each collision are specified
in "Polypody-VUE interface". The top ``vue`` is a flat level around the eight
bank instances ``u_bank0`` to ``u_bank7``. SRAMs, clock gates and
synchronizers sit behind the wrappers ``vue_sram``, ``vue_clock_gate``,
``vue_sync`` and ``vue_reset_sync``, and the shared sizes are in the package
``vue_pkg``.

===========  ============  =====================  ==============================================
Unit         Level         Registers              Contents
===========  ============  =====================  ==============================================
Ingress      ``vue``       Port, hash             Four port registers with skid buffers, window
                                                  check and hash, in the south strip
Crossbar     ``vue``       Head, output, credit   Four heads to eight banks at the spine centre,
                           counters               a round-robin arbiter and a credit counter
                                                  (reset to ``QUEUE_DEPTH``) for each bank
Bank links   ``vue``       Link registers         One top-side register for every bank port
                                                  signal, beside the bank's pins
Drain        ``vue``       Address, word buffer,  Requests to all banks, a reorder mux over the
                           output                 eight returned words, a pipelined path to the
                                                  output buffer in the north strip
Control      ``vue``       ``STATUS``, reset      Engine states, command sequencing, core reset
                           hold, counters         chain, six 32-bit event counters
Registers    ``vue``       ``CTRL``, ``WINDOW``,  APB slave in the ``pclk`` domain in the
                           ``INIT_VALUE``         south-west corner, bridge to the core domain
Pins         ``vue_bank``  Input, output          A register on each input pin (``rst_n``
                                                  included) and on each output pin
Queue        ``vue_bank``  Entries, pointers      ``QUEUE_DEPTH`` entries of 43 bits (index and
                                                  value) in flops, a clock gate for each entry
Cache        ``vue_bank``  L, 16 entries, p       16 fully associative entries of valid, tag and
                                                  value, hit or allocate decided in one cycle
Victim FIFO  ``vue_bank``  Four entries           Index and value of evicted entries
Pipeline     ``vue_bank``  S1, S2, S3, W, init    Read-modify-write over four ``fakeram_256x64``
                           counter                SRAMs with forwarding, flush, init and drain
===========  ============  =====================  ==============================================

Pipeline and latency
--------------------

Update path
~~~~~~~~~~~

An update takes six cycles from the ingress port register to the write into
the bank queue when nothing contends, against the specification's seven. The
edges are listed in "Polypody-VUE interface", section Update ingress. The port
and hash registers sit in the south strip, the crossbar head and output
register at the spine centre, the link register in the spine beside its bank
and the input register inside the bank at its pins. The spare seventh cycle
is kept for a second link register should the end banks need it, which would
change only the top.

Bank pipeline
~~~~~~~~~~~~~

The input register writes the queue tail at the next edge. The queue head
moves into the lookup register L when L is empty or moves on in the same
cycle, and each such dequeue sends one registered ``req_credit`` pulse.

In the cycle that L holds an update, its tag is compared with all valid
cache entries. On a hit the entry's value is reduced with L's value and
``sts_merge`` pulses. On a miss entry p takes L's index and value and p
advances by one, and if entry p was valid its tag and value are pushed into
the victim FIFO. Because the decision and the merge finish in one cycle, a
repeat in the next cycle sees the merged entry without a bypass. A victim is
chosen only by a miss and is never the entry that a hit of the same cycle
updates. L may move on only in a cycle that starts with a free victim FIFO
slot. That condition is a register, and the stall does not wait for the
compare. The compare, the reduction and the entry write form the longest path
that the specification fixes to one cycle.

The read-modify-write pipeline takes one victim per cycle. For a victim at the
FIFO head in cycle c the stages are as follows.

=============  =========  ==============================================================
Cycle or edge  Stage      Action
=============  =========  ==============================================================
Cycle c        FIFO head  Drives SRAM ``m[2:1]`` with a read of word ``m[10:3]``, unless
                          S3 writes the same SRAM in this cycle
Edge c+1       S1         The SRAM samples the read and the victim moves to S1
Edge c+2       S2         S2 takes S1 and the SRAM's ``rd_out`` (read data register)
Cycle c+2      Merge      The old word is chosen by the forwarding rule, and half
                          ``m[0]`` is reduced with the victim's value while the other
                          half is kept
Edge c+3       S3         S3 takes the merged word
Cycle c+3      Write      S3 drives the SRAM write and ``sts_rmw`` pulses
Edge c+4       W          The SRAM samples the write and W takes S3 for one cycle
=============  =========  ==============================================================

The SRAM has no write mask, so every write rewrites both halves of the word,
and a read must see all earlier read-modify-writes of the same word. The
merge takes the old word from S3 if S3 is valid with the same SRAM and word,
else from W if W matches, else from S2. The youngest match wins. A victim
read one cycle earlier is in S3 at the merge. One read two cycles earlier is
in W, because its write was sampled only after the later read. A distance of
three cannot occur, since the later read would meet the S3 write to the same
SRAM and wait, and at four cycles the SRAM already holds the written word.
Stalls only add distance and are covered by the same rule.

The write has priority over a read of the same SRAM in the same cycle,
because the SRAM takes one access per edge. The read waits in the FIFO head
and a bubble enters S1. A write and a read of different SRAMs proceed
together.

Commands and drain reads
~~~~~~~~~~~~~~~~~~~~~~~~

The top sends ``cmd_flush`` once its ingress stages and crossbar heads are
empty and all credits have returned. The bank waits until the queue and L are
empty, then walks the 16 entries from p in allocation order, pushing each
valid entry into the victim FIFO when it has room and clearing it. Once all
entries are clear and the FIFO and S1 to S3 are empty it pulses ``sts_done``,
and the engine's flush ends when all eight banks have answered.

``cmd_init`` writes ``{cfg_init, cfg_init}`` into words 0 to 255 of all four
SRAMs at once, which takes 256 cycles, and then pulses ``sts_done``.

A drain request at the pin in cycle t is registered at edge t+1, its SRAM read
is sampled at edge t+2, the read data register loads at edge t+3 and the
output register at edge t+4, which puts the word in cycle t+4. With
``drn_clear`` the same word is written with ``{cfg_init, cfg_init}`` at edge
t+3. Requests come at most every second cycle and only while the bank is idle,
so the clearing write and the next read fall on different edges.

Throughput and queue sizing
---------------------------

With uniformly random IDs on all four ports, head-of-line blocking at the
crossbar sets the sustained rate. When two heads want the same bank, one is
granted and the other keeps its update, which blocks the updates behind it.
If each head drew a fresh bank in each cycle, four heads would address
8 x (1 - (7/8)^4) = 3.31 distinct banks on average. A blocked head keeps its
bank into the next cycle, which makes collisions slightly more likely, and a
cycle-level estimate of four heads, eight banks and round-robin arbitration
gives 3.26 updates per cycle. The specification asks for at least 3.0.

Each bank then receives 3.26 / 8 = 0.41 updates per cycle. With 16 cache
entries over 2,048 properties per bank, almost every random update misses and
becomes one read-modify-write. The pipeline serves one victim per cycle, less
the cycles in which a read meets a write to the same SRAM. With four SRAMs that
happens about once in four victims, which gives about 1 / 1.25 = 0.8 per cycle.
The banks run at about half their capacity and their queues stay short. The
crossbar, not the banks, limits the rate. Peak throughput is four updates per
cycle, reached while the four heads address four different banks that hold
credits.

Credits set the lower bound on the queue. A credit is spent when the update
enters the crossbar output register at edge 3. The update reaches the queue at
edge 6 and L at edge 7 at the earliest, the credit pulse passes the bank
output register at edge 8 and the link register at edge 9, and the counter
counts it at edge 10. With the allocation cycle the round trip is about
8 cycles. A bank fed one update per cycle therefore needs about 8 credits, and
a queue of 16 or more never starves on credits.

``QUEUE_DEPTH`` is planned at 32 and may be set from 16 to 40 after the first
synthesis, to bring each bank nearest 21,000 cells. The queue is the largest
block of flops in the bank (32 x 43 = 1,376 at the planned depth), and its
depth moves the bank size more than any other choice. The first synthesis gave
18,408 cells at a depth of 32 and 19,466 at 40, so 40 is the depth nearest the
planned 21,000, and the bank stays short of it. The cycle-level estimate shows
no queue deeper than three entries on uniformly random IDs at any depth from 8
to 40, so the choice does not move sustained throughput. A deeper queue only
absorbs longer runs of collisions on one bank.

Floorplan
---------

Bank
~~~~

The bank outline follows from the cell area of the first synthesis and the
four SRAMs at 52% utilization, with the height twice the width. The area is
A = (cell area + 4 x 702 um2) / 0.52, the width is the square root of A / 2,
and both sides are rounded to the placement grid. The first estimate is
72 x 144 um, and the table shows what it implies. The flow computes the
outline from the synthesized netlist itself. At a queue depth of 40 it gives
2,474 um2 of cells, 229 um2 for the scan swap and 57 um2 of taps, and a die of
74.736 x 149.04 um at 52.0%.

=======================  ==========================================================
Item                     Figure
=======================  ==========================================================
One SRAM                 16.72 x 42 um = 702 um2
Four SRAMs               4 x 702.24 = 2,809 um2
Outline                  72 x 144 = 10,368 um2
Placed area at 52%       0.52 x 10,368 = 5,391 um2
Left for standard cells  5,391 - 2,809 = 2,582 um2, about 0.12 um2 for each of
                         21,000 cells
=======================  ==========================================================

The bank is drawn as a west bank, with its ports on the east edge. The four
SRAMs form a 2 x 2 cluster against the west edge, centred vertically. A
``fakeram_256x64`` has its pins on its west edge on M4. The west column is
therefore flipped (MY) and the east column is not, and both face a shared
channel of 12 um. The channel holds the SRAM interface registers, the
read-modify-write stages and the hold buffers that the SRAM pins need. The
two SRAMs of a column stand 2.16 um apart, since abutted SRAMs put the lowest
pin of the upper one within M4 spacing of the lower one. The cluster is
16.72 + 12 + 16.72 = 45.44 um wide and 2 x 42 + 2.16 = 86.16 um tall. That
leaves bands of about (144 - 86) / 2 = 29 um above and below it and a column
of 72 - 45.44 = 26.56 um up to the port edge, which queue and cache share.

All bank ports (102 inputs and 76 outputs with seven scan chains) lie on the
spine-facing edge, and a mirrored instance flips about the spine axis. The
bank routes on M1 to M6. At a 64 nm pitch the bank's height gives
144 / 0.064 = 2,250 M6 tracks, and 750 of them, a third, are kept free of bank
wires and straps as horizontal bands that the abstract leaves open to the top.

Top
~~~

The banks stand in four rows of two, row 0 at the south. In row r,
``u_bank{2r}`` is the west bank (R0) and ``u_bank{2r+1}`` the east bank (MY),
so the ports of both banks face the spine between them. The spine is 30 um wide
with the crossbar and the drain mux at its centre. A south strip of 30 um
holds the update ports and the ingress, with the register block and the APB
pins in its west corner. A north strip of 20 um holds the drain buffer and
port. The clock port stands on the west edge in the channel between rows 1
and 2 (see Clocks and modes). Channels between rows may be at most 12 um wide, and the plan uses
6 um.

===================  =============================================================
Dimension            Sum
===================  =============================================================
Die width            72 + 30 + 72 = 174 um
Die height           30 + 4 x 144 + 3 x 6 + 20 = 644 um
Die area             174 x 644 = 112,056 um2 (179.5 x 664.2 um from the
                     synthesized bank)
Outside the banks    112,056 - 8 x 10,368 = 29,112 um2
Spine centre         y = 30 + 2 x 144 + 6 + 3 = 327 um, the middle of the channel
                     between rows 1 and 2
End bank port edges  Row 0 spans y = 30 to 174, which is 327 - 174 = 153 um to
                     327 - 30 = 297 um from the centre, and row 3 (480 to 624)
                     likewise
===================  =============================================================

The banks' lower-left corners lie at x = 0 (west) and 72 + 30 = 102 um (east)
and at y = 30 + r x (144 + 6), which is 30, 180, 330 and 480 um for rows 0
to 3. The middle of an end bank's port edge lies 225 um from the spine centre,
within the specification's figure of about 250 um. The top's 18,000 cells
need about 2,200 um2 of the 29,112 um2 around the banks, and the top is
limited by wiring rather than by area.

The busiest part of the spine is just south of its centre, where the wires of
the four southern banks meet the ingress lanes and the register bus. North of
the centre the 66 drain port wires take the place of the ingress lanes and
the register bus, which gives 512 + 66 + 33 = 611 wires.

=========================================================  =========================
Wires south of the spine centre                            Count
=========================================================  =========================
Requests (valid, index, value)                             4 x 44 = 176
Credits                                                    4 x 1 = 4
Drain requests (``drn_req``, ``drn_addr``, ``drn_clear``)  4 x 12 = 48
Drain words (``drn_valid``, ``drn_data``)                  4 x 65 = 260
Commands, status and reset                                 4 x 6 = 24
Ingress lanes (valid, bank, index, value, ready)           4 x 48 = 192
Configuration (``cfg_op``, ``cfg_init``)                   33
Register bus (address, write and read data, control)       77
Total                                                      512 + 192 + 33 + 77 = 814
=========================================================  =========================

Across 30 um the vertical layers offer 833 tracks on M3 (36 nm pitch), 625 on
M5 (48 nm) and 468 on M7 (64 nm), 1,926 in all. With a third of the M7 tracks
taken by straps, about 1,770 remain for about 810 wires. A 20 um spine would
leave about 800 usable tracks once straps and the crossbar's local wiring are
counted, which is why the spine is 30 um. The reserved M6 bands run east to
west and cannot carry this run. The long runs to rows 0 and 3 may also use M7
over the spine-side half of the inner banks, with the M6 bands for their
horizontal jogs. Link registers and the mid-way ingress and drain stages are
placed by script in regions beside their banks and along the spine.

============  =============  ==========================  ===============================
Level         Signal layers  Power layers                Left to the other level
============  =============  ==========================  ===============================
``vue_bank``  M1 to M6       M1 rails, M5 and M6 straps  A third of the M6 tracks, as
                                                         horizontal bands
``vue``       M1 to M7       M7 straps, M8 and M9 mesh   None
============  =============  ==========================  ===============================

Clocks and modes
----------------

=========  ===========  =============  ==========  ==========
Mode       ``scan_en``  ``scan_mode``  ``clk``     ``pclk``
=========  ===========  =============  ==========  ==========
``func``   0            0              889 ps      10 ns
``shift``  1            1              10 ns       10 ns
=========  ===========  =============  ==========  ==========

``pclk`` runs the APB slave and its side of the bridge, and ``clk`` runs
everything else. The two clocks are asynchronous and are constrained as
asynchronous groups. They meet only at the register bridge and at the
synchronizer that carries the core reset state to the APB side. The bridge's
held data gets a maximum delay shorter than the two synchronizer stages of the
request, instead of a false path, so that it has settled when the request is
seen.

Setup is closed at SS (0.63 V, 100 C), hold at SS and FF, in both modes and
with 5% on-chip variation. Each clock has 27 ps of setup and 8 ps of hold
uncertainty.

The clock enters the west edge at mid-height, in the channel between bank
rows 1 and 2, and runs along that channel to the middle of the spine. Both
trees start there. The specification fixes the edges of the update, drain and
APB ports only. With this entry every bank pin lies within about 320 um of
the root along the spine, and the far end of the register tree (the APB
corner) about 420 um, where a port at the south edge left the far rows almost
560 um of trunk away.

Each bank has its own tree, built once with the hardened bank, and its
registers see the edge about 220 ps after the bank's clock pin at SS (140 ps
at FF). Inside the bank the four SRAM clock pins are taken off the tree
builder's view and each is then joined to the leaf net of the nearest ungated
register, so that the SRAMs see the registers' clock. Left to itself, the tree
builder gave the SRAMs a macro tree of their own.

The top's register tree is built by the tree builder with buffers 60 um
apart. At 150 um the branches up the spine ran up to 170 um unbuffered, and
a leaf at their end took its delay from the wire more than from its cells, so
that it came early at SS and late at FF (run record ``vue-cts-ports``). Two
steps of our own then even it out. Each clock gate's pin moves up
its branch by the delay of the gate and the buffers behind it, which the tree
builder does not count. Each leaf buffer whose registers are early gets
buffers in front of it until they reach the tree's 90th percentile, and a
leaf that is more than 20 ps late takes its input from a nearby leaf's input
net behind the same clock gate instead.

Registers that capture an update port or ``drn_ready`` are clocked early.
The group is found by a walk through the netlist from those ports across
combinational cells. It holds the port stage of each ingress lane
(``out_data``, ``skid_data``, the valid and ready flags and the skid gate)
and the drain output register, and no APB register. The skew trim takes the
group's leaves to its target less 10 ps at SS, where the target is the
tree's 90th percentile and the mean ends within a few ps of it, and a skid
gate's pin moves up its branch by 10 ps more than the gate taps would take
it. The port paths have about 400 ps of setup in hand. The early capture
clock gives their hold with few delay cells, and the input ports keep 10 ps
of hold margin in the flow, which covers the flat design's reference (5.58 ps
before the top's at FF in release 1.1). Paths that the group launches, into
the hash stage and along the scan chains, get their hold from the flow's
repair like any other register's. A leaf holds the group's registers and
whatever else the tree builder clustered with them, so registers of the
register block and the counters at the south edge move with it. With 20 ps
they came 31 ps before the mean once routed, and core skew across both
levels read 116.19 ps at SS.

A leaf of the group that is still late at SS, or at FF against the fast mean
less the same share of it, is given a branch of its own. A new buffer half
way between the leaf buffer and the driver of its parent's input drives the
leaf buffer, which leaves its parent. At the south edge those leaves hung on
a buffer that drives 21 leaf buffers over 141 um of wire. The skid gates'
clock paths run on the tree builder's macro tree, which carries the top's 38
clock gates with wires of up to 152 um between buffers. On those paths every
load more than 60 um from its driver gets a chain of repeaters, and for each
repeater one of the tree builder's delay buffers on the same paths is
bypassed, nearest the root first. The trim then delays whatever came early.
In release 1.1 the skid registers came about 21 ps later once routed than
the tree stage had estimated, almost all of it on one 126 um run of M5 in
front of their leaf buffer (run records ``vue-port-clock`` and
``vue-port-clock-trials``). The rule below that keeps a far clock gate on its
driver applies to the gate's own pin, not to the tree above it.

Before those steps, every register or clock gate more than 40 um from the
buffer that drives it, or with more than 60 ps of clock slew at SS by the
placement's estimate, moves to the nearest leaf net within 40 um whose
arrival suits it. A register with no such net gets a repeater of its own
beside it; a clock gate keeps its driver, since a repeater in front of
``u_link1``'s drain gate put the registers behind it 56 ps after the mean,
over the 44.45 ps port skew limit. The tree
builder's sink clusters had left 19 clock pins 52 to 156 um from their
driver, and at TT their clock slew reached 158 to 173 ps against the 60 ps
limit once routed (run record ``vue-clock-sinks``). A clock gate moves up its
branch only as far as a driver within 40 um.

The routed clock is read once more in the ECO stage. The placement's
estimate reads long clock wires as short: 118 um of M5 in front of
``u_link1``'s drain gate took 45.9 ps at SS once extracted, where the whole
stage had been estimated at 56.6 ps. A clock cell whose registers all come
after the mean at SS and FF, and some of them more than 35 ps after it,
therefore goes a step faster in threshold voltage, which keeps its outline
and its wires. On trial H that was 21 cells, and the top's register spread
at SS went from 102.9 to 78.6 ps (run record ``vue-eco-clock``).

The eight bank clock pins are not on that tree. A trunk of our own runs from
the clock port to the middle of the spine and from there north and south to a
driver for each row of two banks, with a buffer at least every 100 um. Each
row then gets delay stages until its banks' mean register arrival lies in the
middle of the window that the bank constraint set allows, 20 ps before to
45 ps after the mean arrival at the row's link registers, judged at SS and FF
together. A row that is late even without stages delays the register tree at
its root instead. The rows are set again twice on real wires: after the
global route, on its parasitics, by moving a delay stage or by swapping one
of the row's own trunk cells to the threshold voltage a step faster or
slower; and in the ECO stage, on the extracted layout, by such swaps alone,
which keep every route. There a row more than 4 ps after its links then
takes its own cells faster until it is not, since the latest rows set core
skew against the earliest top registers. On the first rebuilt top the routed trunk had put
row 0 40 to 52 ps after the other rows, against under 20 ps at the tree
stage. This is how the registers on both sides of every bank port
see nearly the same clock, whether the bank is mirrored or not, near the
centre or at the ends.

The depth of the tree matters because each port budget counts from the
registers' mean clock arrival, and the 5% derates then cost about a tenth of
that depth on every port path, in setup and in hold alike. The table gives
each segment at SS, from the first routed top (south entry) and from a trial
of the west entry at the tree stage on the same bank (run record
``vue-clock-west``).

=================================  ==================  ==================
Segment (ps at SS)                 South entry         West entry
=================================  ==================  ==================
Port to the trunk's start          332 um, about 150   90 um, about 45
Trunk start to rows 0 and 3        227 um              227 um
Rows 0 and 3 late, before delay    149                 52 to 57
Root delay of the register tree    6 stages, 150       2 stages, 66
Register tree as built             about 640           478 to 530
Bank pins                          about 430           295 to 321
Derate cost on a port path         about 65            about 50
=================================  ==================  ==================

The bank's own 220 ps is now the largest part of the path to the end rows.
Its gated queue entries reach their registers through three buffers, the
gate and two more buffers, so a shallower bank tree is the next step if the
port paths need it. Larger sink clusters on the bank's tree (up to 50 sinks
and 60 um) left its mean arrival at 220 to 221 ps in trials on the placed
bank. Core skew across both levels must stay within 100 ps.
The bank constraint set's budgets refer to the registers' mean clock
arrival, so the same set holds on both sides of the pin.

The queue's clock gates (``vue_clock_gate``, one for each entry) are enabled
when their entry is written. SRAM clocks are not gated (see Power).

Resets
------

Core reset
~~~~~~~~~~

``rst_n`` is taken asynchronously by ``vue_reset_sync``, whose two flops clear
at once and release after two edges. Its output feeds two more flops. When
``rst_n`` falls close to an edge the first of them may resolve late, and the
second closes ``updN_ready`` and ``drn_valid``. Because that is a flop output,
the ports close only at a clock edge, from the third edge after ``rst_n`` falls
at the latest. The top logic enters its synchronous reset one cycle after the
ports close, so a word taken at the last open edge lands in logic that is not
yet in reset.

After ``rst_n`` rises and the synchronizer releases, a hold counter keeps the
internal reset asserted for 32 cycles (``RESET_HOLD_CYCLES``), so a pulse of
any width resets both levels with one overlapping reset. The reset reaches
each bank through the same fixed chain of registers, ending with the
top-side link register and the bank's pin register, and the bank uses the
registered pin as its synchronous reset. The crossbar's credit counters take
their reset through a chain at least as long, so they leave reset no earlier
than the bank queues. A credit pulse sent by a bank before its reset arrived
therefore reaches a counter that is still in reset, and each counter starts
at ``QUEUE_DEPTH`` against an empty queue.

APB reset
~~~~~~~~~

``presetn`` has its own synchronizer in the ``pclk`` domain, followed by two
``pclk`` registers. Both its assertion and its release reach all APB-side
flops at the same ``pclk`` edge. While the APB side is in reset,
``apb_pready`` and ``apb_pslverr`` are low and the core keeps running. With
``scan_mode`` high, both reset synchronizers pass the raw pins and the tester
controls reset directly.

Bridge
~~~~~~

The bridge is a four-phase handshake. The APB side raises a request, the core
side answers with an acknowledge, and both fall again before the next access,
each line crossing through a two-flop ``vue_sync``. The address, write flag
and write data are held stable while the request is up (qualified data), and
the core samples them once, in the cycle it sees the request rise. Note that
the core may still sample them a few core cycles after an APB reset has
lowered the request, so that reset must leave them unchanged until then. Read
data is held in a core-side register without reset, which the APB side
samples only while the acknowledge is up. A core reset thus cannot change
read data while it is being sampled, and an access that overlaps the start of
a core reset returns the value from before the reset or ends with
``PSLVERR``.

The core side keeps the previous synchronized request in a register that the
core reset sets to one, so it acts only on a request that it has seen rise
after its own reset ended. The core reset state crosses to the APB side
through a second two-flop synchronizer. While it shows reset, the APB side
completes each access with ``PSLVERR`` and read data 0 without raising a
request. The outcomes are specified in "Polypody-VUE interface", section
Resets.

Test
----

The design has full scan. All functional flops are scan flops except those
of the two reset synchronizers, which have an asynchronous clear and stay off
the chains. Chains hold at most 500 flops, and we plan 450. No chain crosses a
clock domain or a level, so no lockup latches are needed, and each bank's
chains have top-level scan ports of their own. ``BANK_SCAN_CHAINS`` and
``TOP_SCAN_CHAINS`` in ``vue_pkg`` follow from the flop counts of the first
synthesis divided by 450, rounded up, for each clock domain. The top's core
flops fill twelve chains of 423 or 424, and its 84 APB flops a chain of their
own, 13 in all. Eleven chains were first planned from the total, which left
ten core chains of 507 once the APB domain took its own.

The flow swaps each flop for the scan flop of the same drive after the
floorplan and stitches the chains once the cells have their first places.
The flops of a clock domain are cut into bands that run away from the edge
with the scan ports (east for the bank, south for the top), one band a chain.
A chain runs out along one half of its band and back along the other, so both
its ends lie near the ports. The scan flop has only an inverted output, so a
chain of N flops returns its pattern inverted when N is odd. A synchronizer's
first stage never ends a chain, since it must drive nothing but its second
stage in functional mode. With ``scan_en`` high the chains shift at 10 ns on
both clocks, and the clock gates are transparent because ``scan_en`` drives
their SE input.

Power
-----

The specification limits static IR drop to 3% for each rail. The drops of
the two levels add, and the limit is shared between them.

============  =====  ========================================
Level         Share  Path
============  =====  ========================================
``vue``       2.5%   Bumps to the bank pins and the top cells
``vue_bank``  0.5%   Bank pins to the bank cells
Total         3.0%
============  =====  ========================================

The top takes the larger share because its mesh dominates the drop. Inside
the bank the reserved M6 bands leave the rails under them, up to 11 um from
the nearest M6 strap, to draw their current along M5, and the rails of the
SRAM channel end at the SRAMs on both sides. The bank's M5 pairs therefore
stand every 2.7 um, and every 1.35 um over the channel. With pairs every
5.4 um the first routed bank dropped 1.85%. In ASAP7
the M8 and M9 layers have an 80 nm pitch, thin for a power layer. At about
1.5 W/mm2 and bumps 50 um apart, single feed points would give about 2.5 to
2.7% at the top, while a bank's own drop is about 0.2%. Each bump is
therefore given as its pad footprint on the M9 straps, which spreads its
current, and the bank keeps a wide margin on its share.

Each SRAM is taken at 3.5 mW when accessed every cycle. The abstract Liberty
model already gives most of it with the clock running.

===================  ===================================================
Item                 Figure
===================  ===================================================
Clock energy         1.345 pJ on each rising and each falling edge
At 1.125 GHz         2 x 1.345 pJ x 1.125 GHz = 3.03 mW
Leakage              0.13 mW
Liberty total        3.03 + 0.13 = 3.16 mW
Added in the limits  0.35 mW
Taken for each SRAM  3.16 + 0.35 = 3.51 mW
All 32 SRAMs         32 x 3.5 = 112 mW, 1.0 W/mm2 over the 0.112 mm2 die
===================  ===================================================

SRAM clocks are not gated. The clock energy then counts in each cycle and the
power report holds each SRAM at its full figure. A project script reads each
SRAM's power from the sign-off power report and fails below 3.5 mW. Power and
IR figures rest on the abstract SRAM model and are estimates.

The bank grid has M1 rails along the cell rows and M5 and M6 straps, and the
SRAMs' M4 pins are joined from M5. The bank's power pins are on M6, clear of
the reserved bands. The top adds M7 straps joined to the bank pins, at a
pitch that leaves at least two thirds of the M7 tracks to signals, and a mesh
on M8 and M9 fed at bumps on a 50 um pitch for each rail.

Timing budgets
--------------

Top ports
~~~~~~~~~

The top's port budgets come from its neighbours. The update ports get 400 ps
of external delay because the edge-streaming neighbour abuts, and the drain
ports 445 ps because the write-back DMA is farther away. APB ports get half of
the APB period. All inputs and outputs of one interface have the same budget,
inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs load 5 fF. In
``shift`` all ports get half of the shift period, and scan ports that are
timed in ``func`` get half of the core period.

=====================  ==============  ==============================
Ports                  External delay  Left inside in ``func``
=====================  ==============  ==============================
``upd*``               400 ps          889 - 400 - 27 = 462 ps
``drn*``               445 ps          889 - 445 - 27 = 417 ps
``apb_*``              5 ns            10,000 - 5,000 - 27 = 4,973 ps
``scan*`` in ``func``  444.5 ps        889 - 444.5 - 27 = 417.5 ps
=====================  ==============  ==============================

Each budget counts from the registers' mean clock arrival, so the inside
share covers the port register's offset from that mean, the 5% derates on
the clock path, the wire to the port's register and that register's setup
or clock-to-output. Each top port is registered next to its edge, which
keeps these paths short.

Bank constraint set
~~~~~~~~~~~~~~~~~~~

One bank constraint set, with its port budgets and the clock latency at its
pin, holds unchanged for all eight instances. This works because every bank
port is registered on both sides of the boundary. A port path runs from a
link register beside the pin to the bank's input register, or from the
bank's output register to the link register. A mirrored instance sees the
same pin positions reflected, and an end bank differs from a centre bank only
in wires that end at its link registers, which are paths inside the top. Each
budget splits one cycle between the top's half of the path and the bank's
half, with minimum and maximum delays for hold and setup.

Revision 1 was budgeted from the floorplan. The top's half of each port is
the link register's clock-to-output or setup at SS, plus the wire from the
link register's region to the pin, estimated from its length on the planned
layer. It took the link registers and the bank's registers to share one mean
clock arrival.

Revision 2 follows the flat run of both routed levels (run record
``flat-routed``). There the bank's registers were clocked up to about 30 ps
after their link registers at FF, and bank inputs missed hold by up to
54.6 ps at FF and 39.7 ps at SS, while setup kept at least 303 ps. Revision 2
therefore states the clock alignment as a window that the top must meet, and
sets every budget to cover it. The bank's mean register arrival lies between
20 ps before and 45 ps after the mean arrival at its link registers, at SS
and at FF, and each link register is within 25 ps of that mean. The link
register's clock-to-output and inverter take 69 ps at SS and 34 ps at FF, its
setup 16 ps and its hold 8 ps. The wire from a link register to an input pin
takes under 10 ps, and the wire and a buffer from an output pin to the link
register up to 34 ps. The window holds mean arrivals, so the 5% derates on
the clock paths that the two sides do not share (the link side of the
register tree and the bank trunk after their common point, about 350 ps at
FF and 560 ps at SS) add 18 ps at FF and 28 ps at SS.

=================  ==========  ==========  ============================================
Budget             Rev. 1      Rev. 2      Derivation of revision 2
=================  ==========  ==========  ============================================
Input, latest      80 ps       160 ps      20 + 25 + 69 x 1.05 + 10 + 28 = 155 ps (SS)
Input, earliest    30 ps       -60 ps      34 x 0.95 - 45 - 25 - 18 = -56 ps (FF)
Output, latest     50 ps       150 ps      16 + 34 + 45 + 25 + 28 = 148 ps (SS)
Output, earliest   -10 ps      -75 ps      8 + 20 + 25 + 18 = 71 ps after the edge (FF)
=================  ==========  ==========  ============================================

The shift mode takes the same earliest arrivals, since the same link
registers and clock trees serve it. ``scan_en`` and ``scan_mode`` keep 0 ps,
since they change only between shift and capture and ``scan_en`` reaches
every flop. The window is held by the top's bank
trunk, which balances each row at both corners, and the flat run on the
final routed levels confirms it. No further revision is made. The design is
closed when flat setup and hold slack is non-negative on every bank port path
in every instance at both corners. The budget figures are kept in the
constraint files, and the record ``bank-constraints-rev2`` gives the flat
figures behind them.

SLVT cells may make up at most 32% of all cells, and LVT is unrestricted.

Verification
------------

The specification and a Python reference model come before the RTL. The
model takes the commands and updates of a pass and gives all properties and
counters at its end. ``MERGED`` depends on timing, so the model checks
``ACCEPTED = MERGED + RMW`` rather than ``MERGED`` itself.

Two Murphi models are checked before the RTL they describe, at the smallest
sizes at which requests collide. The protocol model covers credits, flush,
drain and reset between the spine and the banks, and treats a message that a
state does not expect as an error. The pipeline model follows the bank cycle
by cycle through queue, L, cache, victim FIFO and S1 to W, with the stalls and
forwarding stated above and no others. Both check ownership, data, order and
deadlock. They run with ``make model`` outside CI, what each leaves out is
stated with it, and each counterexample becomes a testbench case.

The self-checking top-level testbench is written from the specification and
has at most 12 runs. Each run compares all drained properties with the
reference model.

============  ==========================================  ========================================
Run           Stimulus                                    Checks
============  ==========================================  ========================================
Workload      Uniformly random IDs on all four ports at   Prints ``FIGURE updates_per_cycle`` (at
              full rate                                   least 3.0), gives the activity for power
Peak          Four ports to four different banks in       Four updates taken per cycle while
              every cycle                                 queues have room
Minimum pass  Unsigned minimum with hot vertices          Merges, ``ACCEPTED = MERGED + RMW``,
              repeated back to back, out-of-window IDs,   ``DROPPED``, ``STATUS.ERR``
              commands in the wrong state
Stride        Stride-1 IDs and aligned power-of-two       Same-word pairs at every pipeline
              strides                                     distance, eight banks for each group
Drain         Random ``drn_ready`` backpressure,          Word order, stable data while stalled,
              ``CTRL.CLEAR`` set                          ``INIT_VALUE`` everywhere after
Flush race    An update taken in the cycle of the         Applied before the flush ends
              ``FLUSH`` write
Core reset    ``rst_n`` asserted between edges under      No handshake in reset, ``PSLVERR``
              traffic, a short pulse, APB accesses        during it, credits intact with one bank
              during it and in the first cycle after it   saturated afterwards
APB reset     ``presetn`` alone in mid-access, with the   The core runs on, the cut access is done
              core under traffic                          whole or not at all, the next access
Cache oldest  A full cache of hot vertices, a hit on the  The merged value leaves with the victim
              oldest entry just before a miss
Counters      Release 1.3 only. Each counter written      Reads 0xFFFFFFFF and stays there, counts
              just below the top and driven across it,    on exactly from a low written value, a
              with steps of four, and eight-bank steps    write sets one counter alone in every
              for ``MERGED`` and ``RMW``, then written    state without ``STATUS.ERR``, bounds on
              low. Writes and ``CLEAR_COUNTERS`` under    writes and clears under traffic, the
              random traffic                              balance after writes of a, m and r
============  ==========================================  ========================================

The testbench runs on the RTL and on the netlists, with coverage and mutants
judged by the sign-off command. Each finding of the design review is covered
by one of these runs or by a model, as the review table states.

The project's own scripts cover what the sign-off command does not measure.
Each is seen to fail once on a bad input, and one that cannot run fails.

==================================  ====================================================
Script                              Checks
==================================  ====================================================
Scan shift simulation               A pattern shifted through each chain of both levels
Four-state simulation (Icarus)      No control output is unknown after reset
Flat timing                         Setup and hold on every bank port path, all instances
Floorplan and scan targets (in CI)  Utilization, keep-outs, pin sides, macro
                                    orientation, chains and routing layers of the placed
                                    design and the flow's settings
Latency                             At most seven cycles from port register to queue
Cache decision                      Hit or allocate in one cycle, repeats merged
SRAM power                          Each SRAM at 3.5 mW or more in the power report
SLVT share                          At most 32% SLVT cells over both levels
Scan chains                         Every scan flop on one chain, at most 500, one clock
Routing layers and M6 bands         Bank wires up to M6 and none in the reserved bands,
                                    top signals up to M7, M8 and M9 for power
Channel widths                      Plain channels between banks at most 12 um
Flat core skew                      Clock arrival at every register of both levels
                                    within 100 ps
==================================  ====================================================

RTL freeze
----------

The RTL is frozen at commit add9b78, the first that both levels were routed
from. A later change to ``rtl/`` needs a reason from a report, a review
finding or a failing test, and the review table names it.

At freeze the outlines are as the first synthesis gave them, at the plan's
utilization.

=========  =========================  ==============================================
Level      Outline                    Basis
=========  =========================  ==============================================
vue_bank   74.736 x 149.04 um         52.0% at the floorplan with the four SRAMs
vue        179.496 x 664.2 um         two banks and the 30 um spine wide, the south
                                      strip, four rows with 6 um channels and the
                                      north strip tall
=========  =========================  ==============================================

Release 1.3 ECO
---------------

Release 1.3 makes the six status counters saturate at 0xFFFFFFFF and lets a
write set them (the interface, section Counters). It is made as an ECO on
release 1.2's routed top, so that release 1.2's RTL, bench, constraints and
flow stay as they are and still rebuild its databases. The RTL and bench
change is the patch ``eco/counters/counters.patch``, which make applies to a
copy under ``build/eco/counters/src``. The bank is untouched.

In the patched RTL each counter's next value is ``min(value + step,
2^32 - 1)``, and a write loads the APB write data. A write empties the two
pipeline registers in front of the value (``events_seen`` and ``step``), as
reset and a clear already do in release 1.2, whose pipeline D nets are 0
under either. The register core decodes the write under its synchronized
request, in the cycle that serves the access, as it does for ``CTRL``,
``WINDOW`` and ``INIT_VALUE``, so the held write data enters the core only
under that request and the crossing keeps its scheme and its constraint. No
register is added.

The routed top has no net for the carry out of a counter's adder, so the ECO
keeps the adder and finds the carry from the top bit. A step is at most 8, so
the sum wraps exactly when bit 31 falls from 1 to 0, and the ECO sets the
counter to all ones when the register's bit 31 is 1 and the adder's bit 31 is
0. Each register input then takes an OA21 and an AO21 cell, in which
``old`` is the net that drove the register's D pin in release 1.2 (0 under
reset or clear, else the sum):

==================  ========================================================
Signal              Logic
==================  ========================================================
``idle_n``          ``not (reset or clear)``
``load``            serve, write, counter's address, ``idle_n``
``top``             ``idle_n and value[31] and not old[31]``
``kept[i]``         ``(old[i] or top) and not load``
``value[i]`` D      ``(load and data[i]) or kept[i]``
Pipeline D          ``old and not load``
==================  ========================================================

``idle_n`` enters each counter's ``load`` and ``not load`` in their own
three-input gates, after the shared decode, because the reset comes late
from its buffer tree.

The registers have only inverted outputs, so the ECO takes the write data,
the address and the handshake registers' outputs through inverters and
gates that suit that polarity. By hand count it adds 192 OA21 and 192 AO21
cells, 42 AND2 cells for the pipeline registers, 32 inverters for the write
data, five cells for each counter and about ten for the decode, about 490
cells before
buffering, against 477 cells (46.4 um2) that synthesis of the patched copy
adds to release 1.2's netlist (``eco-counters-size``). The target is at most
twice the synthesized difference, 954 cells. One AO221 a bit would do with
192 cells, but its five input pins found too few access points under the
start's M2 wires, and the detailed route could not clear the markers on
them (``eco-counters-trials``).

The counters and the register core lie at the south edge of the spine
(x = 65 to 90 um, y = 3 to 35 um), next to the APB registers (x = 58 to 64
um), where fill covers half of the sites. Their D inputs have at least 292
ps of setup slack at SS in release 1.2, so the added cell and the decode fit
the period, and the pipeline registers keep 89 ps before the extra AND2.

The ECO stage (``eco/counters/eco.tcl``, ``make eco-counters``) runs these
steps on release 1.2's routed top, the timing ECO's ``6_final.odb``, and
saves a database after each:

1. Read the database and its extraction, and record its MD5.
2. Find the counter, pipeline, register-core and APB registers by name, and
   take the nets that drive their pins.
3. Take the fill out, and add the cells above, each at the register that
   it feeds or at the middle of its loads.
4. Legalize with every start cell locked, so that only the new cells move.
5. Repair slew, capacitance and fanout, then setup and hold, on the new and
   changed nets alone, with every start cell and unchanged net held, and
   legalize the repair's cells the same way.
6. Remove the wires of the nets whose pins changed, and route them by an
   incremental global route and a detailed route. Then route again, with a
   guide over its pins, each net that a marker names or that is left open,
   start nets included, until no marker is left (at most three times).
7. Fill the core again.
8. Extract, and report setup, hold, slew and the cells and nets changed.

The ECO does not repair timing after the route. The counters' D inputs keep
about 290 ps of setup at SS and the pipeline registers 89 ps, and the new
cells add delay to every hold path that they join. Paths from the write
data are bounded by the bridge's maximum delay and have no hold check, as in
release 1.2. The sign-off of the routed database judges the result.

The sign-off configuration ``signoff/vue_counters.toml`` includes the top's
locked limits unchanged and judges the ECO's database with the patched copy
as its design and the patched synthesis as ``files.synth``. Its ``[frozen]``
table starts from release 1.2's routed top and keeps ports, pins, pin order,
outline, clock tree and placement. The change removes no cell, and the
check does not count fillers as cells, so nothing stands under ``except``.
Its goals hold the cells added to 954, the start cells moved and removed to
0 and the workload power to 1% over release 1.2's 158.3 mW. ``equiv`` compares the ECO's netlist with the
patched synthesis, and ``rtl`` with the patched RTL.
