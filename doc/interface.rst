Polypody-VUE interface
======================

Polypody-VUE applies a stream of vertex updates to a window of 16,384 32-bit
vertex properties held in 32 SRAMs. Each update carries a 32-bit vertex ID and
a 32-bit value, and is reduced into the property of its vertex by wrapping add
or by unsigned minimum, one reduction for a whole pass. After a flush the
window streams out in vertex order. This document gives everything that is seen
at the ports and registers of the top level ``vue`` and of the bank partition
``vue_bank``, to the level needed to verify them.

It describes release 1.3. Release 1.3 differs from release 1.2 only in the six
status counters: in release 1.2 they wrap at 2^32 and ignore writes (they
are read-only), and in release 1.3 they stop at 0xFFFFFFFF and a write sets
them (section Counters). Ports, pins, clocks and banks are the same.

A cycle is one period of ``clk``. "Cycle t" is the interval after rising edge
t, and a register loaded at edge t shows its value in cycle t. A handshake
(``valid`` and ``ready`` both high in a cycle) transfers one word at the edge
that ends that cycle.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``upd0_valid`` .. ``upd3_valid``
     - in
     - 1
     - ``clk``
     - Update offered
   * - ``upd0_ready`` .. ``upd3_ready``
     - out
     - 1
     - ``clk``
     - Update taken
   * - ``upd0_data`` .. ``upd3_data``
     - in
     - 64
     - ``clk``
     - ``[31:0]`` vertex ID, ``[63:32]`` value
   * - ``drn_valid``
     - out
     - 1
     - ``clk``
     - Drain word offered
   * - ``drn_ready``
     - in
     - 1
     - ``clk``
     - Drain word taken
   * - ``drn_data``
     - out
     - 64
     - ``clk``
     - ``[31:0]`` property of vertex 2k, ``[63:32]`` of vertex 2k+1
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address, bits ``[1:0]`` ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - Transfer end, error
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - Scan shift enable, test mode (0 in functional operation)
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_PORTS``
     -
     - One bit per scan chain

Both update and drain ports follow the usual valid/ready rules. A source never
withdraws ``valid`` or changes data before the handshake. Every output
(``updN_ready``, ``drn_valid``, ``drn_data``, ``apb_*``) comes straight from a
register, so it changes only after a rising edge of its own clock.

The rules of sections Counters and Resets hold with ``clk`` at 889 ps and
``pclk`` at 10 ns and are not specified for slower clocks. ``pclk`` may stop
between accesses. ``clk`` may stop in ``IDLE``, and an access then waits until
it runs again.

Address mapping
---------------

An update is applied only if its ID bits ``[31:14]`` equal ``WINDOW``. Its
offset ``o = id[13:0]`` then selects the property. Inside the engine the offset
is split as follows.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - Bank ``b``
     - ``o[2:0] ^ o[5:3] ^ o[8:6] ^ o[11:9] ^ {1'b0, o[13:12]}``
   * - Local index ``m``
     - ``o[13:3]`` (2,048 properties per bank)
   * - SRAM in the bank
     - ``m[2:1]``
   * - Word in the SRAM
     - ``m[10:3]``
   * - Half of the word
     - ``m[0]`` (0 for bits ``[31:0]``, 1 for bits ``[63:32]``)

The fold is a bijection, because ``o[2:0]`` follows from ``b`` and ``o[13:3]``.
For a stride ``s = 2^k`` with ``k`` from 0 to 11 and a ``base`` that is a
multiple of ``8*s``, the eight offsets ``base + i*s`` (``i`` = 0 to 7) fall in
eight different banks. Runs that cross such a group can meet in one bank. For
example offsets 31 and 32 are both in bank 4, as are 248 and 256.

The eight offsets with one value of ``m`` lie in eight banks at the same local
index, so one SRAM word address read in all banks holds 16 consecutive
properties. Group ``j`` (offsets ``16j`` to ``16j+15``) sits at SRAM ``j[1:0]``,
word ``j[9:2]`` of every bank.

Engine states and commands
--------------------------

The engine is always in one of five states, shown in ``STATUS.STATE``.

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Ingress
     - Meaning
   * - ``IDLE``
     - 0
     - closed
     - Flushed and empty. Configuration can change.
   * - ``INIT``
     - 1
     - closed
     - Every property is being written with ``INIT_VALUE``
   * - ``RUN``
     - 2
     - open
     - Updates are accepted and applied
   * - ``FLUSH``
     - 3
     - closed
     - Updates in flight and cached are written to the SRAMs
   * - ``DRAIN``
     - 4
     - closed
     - Properties stream out on the drain port

Reset leaves the engine in ``IDLE``. Commands are written to ``CMD``. Each
command but ``CLEAR_COUNTERS`` is accepted in one state only, and ``RUN`` is the only way into the run
state. Reset, ``INIT``, ``FLUSH`` and ``DRAIN`` all leave ingress closed.

.. list-table::
   :header-rows: 1

   * - Command
     - Accepted in
     - Effect
   * - ``INIT``
     - ``IDLE``
     - Writes ``INIT_VALUE`` into all 16,384 properties, then returns to ``IDLE``.
       ``STATUS`` reads ``INIT`` for 262 cycles
   * - ``RUN``
     - ``IDLE``
     - Opens ingress. The engine stays in ``RUN`` until ``FLUSH``
   * - ``FLUSH``
     - ``RUN``
     - Closes ingress, applies every accepted update to the SRAMs, then returns
       to ``IDLE``
   * - ``DRAIN``
     - ``IDLE``
     - Streams 8,192 words in vertex order, rewriting each with ``INIT_VALUE``
       when ``CTRL.CLEAR`` is set, then returns to ``IDLE``
   * - ``CLEAR_COUNTERS``
     - any
     - Sets the six event counters to zero

A command written in a state that does not accept it, or a ``CMD`` write with
more than one of bits ``[4:0]`` set, does nothing and sets ``STATUS.ERR``.
Bits ``[31:5]`` of ``CMD`` are ignored, and a write with none of bits ``[4:0]``
set does nothing. Every error comes from an APB write, and only one access is
served at a time, so setting and clearing ``ERR`` never meet in one cycle. A write to ``CTRL``, ``WINDOW`` or ``INIT_VALUE``
outside ``IDLE`` is ignored and sets ``STATUS.ERR``. A write to a counter is
taken in every state and never sets ``STATUS.ERR``, as ``CLEAR_COUNTERS``.

A pass runs as ``INIT``, ``RUN``, updates, ``FLUSH``, ``DRAIN``. A pass that is
drained without ``CLEAR`` keeps its properties, so ``RUN`` can continue it
(for example a distance pass that is inspected half way). Each ``RUN``
applies the ``CTRL.OP`` and ``WINDOW`` in force when it starts. After reset the
SRAM contents are undefined until ``INIT``.

Registers
---------

The register block is an APB slave (AMBA APB, no ``PPROT`` or ``PSTRB``).
Addresses are byte addresses of 32-bit registers. Fields not listed read 0
and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x56554531
     - Constant
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - ``[0]`` OP (0 wrapping add, 1 unsigned minimum), ``[1]`` CLEAR
   * - 0x008
     - ``CMD``
     - WO, reads 0
     - 0
     - ``[0]`` INIT, ``[1]`` RUN, ``[2]`` FLUSH, ``[3]`` DRAIN,
       ``[4]`` CLEAR_COUNTERS
   * - 0x00C
     - ``STATUS``
     - RO, ``[8]`` W1C
     - 0
     - ``[2:0]`` STATE, ``[8]`` ERR (sticky)
   * - 0x010
     - ``WINDOW``
     - RW
     - 0
     - ``[17:0]`` ID bits ``[31:14]`` of the window
   * - 0x014
     - ``INIT_VALUE``
     - RW
     - 0
     - ``[31:0]`` value written by ``INIT`` and by ``DRAIN`` with CLEAR
   * - 0x020
     - ``ACCEPTED``
     - RW
     - 0
     - In-window updates taken at the four ports
   * - 0x024
     - ``DROPPED``
     - RW
     - 0
     - Out-of-window updates taken and discarded
   * - 0x028
     - ``MERGED``
     - RW
     - 0
     - Updates merged into a cache entry (cache hits)
   * - 0x02C
     - ``RMW``
     - RW
     - 0
     - Read-modify-writes written to the SRAMs
   * - 0x030
     - ``STALL``
     - RW
     - 0
     - Cycles in which some crossbar head held an update that it could not send
   * - 0x034
     - ``DRAINED``
     - RW
     - 0
     - Words taken at the drain port

``CTRL``, ``WINDOW``, ``INIT_VALUE``, ``STATUS`` and the counters live in the
core clock domain. A core reset returns them to their reset values, and an
APB reset leaves them alone.

Writes to read-only registers are ignored and complete without error. An access to any other address completes with
``PSLVERR`` and read data 0, and does not set ``STATUS.ERR``. Every access
that ends with ``PSLVERR`` returns read data 0, and the read data of a write
is not specified. Every update that is taken in the window either
merges into a cache entry or reaches the SRAMs in exactly one read-modify-write,
so after a flush ``ACCEPTED = MERGED + RMW`` holds under the conditions
given in Counters.

Every access takes a handshake with the core clock domain, so ``PREADY`` is
low for a few ``pclk`` cycles before it completes. Reads of counters return a
value sampled in the core domain during the access.

Counters
--------

The six counters are 32 bits. A counter's step in one cycle is the number of
its events that reach it in that cycle, up to 4 for ``ACCEPTED`` and
``DROPPED`` (one for each port), up to 8 for ``MERGED`` and ``RMW`` (one for
each bank), and up to 1 for ``STALL`` and ``DRAINED``. An event reaches its
counter some cycles after it happens and is added three edges later. An
update taken in cycle h counts in ``ACCEPTED`` or ``DROPPED`` from cycle h+5,
later while its lane is held back, and a drain word taken in cycle h counts in
``DRAINED`` from cycle h+4. A core reset,
``CLEAR_COUNTERS`` and a write of the counter's register set it, and nothing
else does.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A step carries the counter past the top (value + step > 0xFFFFFFFF)
     - The counter reads 0xFFFFFFFF, whatever the step, and stays there until
       it is set. The events beyond the top are lost
   * - A write of W that the core serves in cycle s
     - The counter reads W from cycle s+1. Events that reached it by cycle s
       are lost, either counted before the write or discarded on their way,
       and events that reach it from cycle s+1 on are added to W. The write
       sets that counter alone, in every state, and the other counters and
       their events go on as before
   * - ``CLEAR_COUNTERS``, whose ``CMD`` write the core serves in cycle s
     - As a write of 0 to all six counters served in cycle s+1, whatever
       their values, 0xFFFFFFFF included
   * - A write and ``CLEAR_COUNTERS`` in one cycle
     - Cannot happen, because the core serves one access at a time and the
       bridge's handshake takes many cycles. Were they to meet, the clear
       would win and the counter would read 0

Seen at the ports, an update or a drain word that is taken before a write's
access begins is lost from ``ACCEPTED``, ``DROPPED`` or ``DRAINED``, one that
is taken after ``apb_pready`` rises is added to W, and one that is taken in
between may be either. Cache hits, read-modify-writes and stall cycles happen
inside the engine, so ``MERGED``, ``RMW`` and ``STALL`` give exact counts
after a write only when no update is in flight.

``ACCEPTED = MERGED + RMW`` holds after a flush ends when the three were
last set to 0 together, by ``CLEAR_COUNTERS`` in ``IDLE`` or by a core reset,
none of them has been written since, and none has reached the top. After
writes of a, m and r to the three in ``IDLE``, ``ACCEPTED - a = (MERGED - m)
+ (RMW - r)`` holds instead, as long as none reaches the top. At the peak
rate of 4.5 x 10^9 updates a second a cleared ``ACCEPTED`` reaches the top
in 0.95 s, and ``STALL`` in 3.8 s. A counter that reads 0xFFFFFFFF has
counted at least 2^32 - 1 events since it was last set, or was written with
that value.

Update ingress
--------------

In ``RUN`` each port takes one update per cycle while ``updN_ready`` is high.
Outside ``RUN`` every ``updN_ready`` is low. A command takes effect in the core
in some cycle c, and ``updN_ready`` follows in cycle c+1, because it comes
from a register. So a ``RUN`` opens the ports one cycle after the state reads
``RUN``, and after a ``FLUSH`` one more update per port can be taken, at the
edge that ends cycle c. Such an update is applied before the flush ends. An update whose window does not
match is taken, counted in ``DROPPED`` and discarded. Ready also falls when the
engine runs out of room, which on uniformly random IDs in the window at all
four ports still leaves at least 3.0 updates taken per cycle on average. Four updates
per cycle are taken as long as the four heads of the crossbar address
four different banks and the banks have queue room.

From the port register to the write into the bank queue an update takes six
cycles when nothing contends (the requirement allows seven):

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 0
     - Ingress port register
   * - 1
     - Window check and hash
   * - 2
     - Crossbar head
   * - 3
     - Crossbar output, after allocation and credit check
   * - 4
     - Bank link register (top side)
   * - 5
     - Bank input register
   * - 6
     - Queue entry written

Updates to one vertex may be applied in any order, because both reductions
are commutative and associative. Only the final property is specified.

Drain
-----

``DRAIN`` sends words ``k`` = 0 to 8,191 in order. Word ``k`` holds the
properties of window offsets ``2k`` (bits ``[31:0]``) and ``2k+1`` (bits
``[63:32]``). ``drn_valid`` stays high with stable data until the word is
taken or a core reset closes the port, and the DMA may hold ``drn_ready`` low
for any time. With ``CTRL.CLEAR`` set, every property is ``INIT_VALUE`` once
the drain has ended. The drain ends, and ``STATUS`` reads ``IDLE`` from the
fourth cycle after the one in which word 8,191 is taken.

Resets
------

The two clock domains are reset apart.

Core reset (``rst_n``). ``rst_n`` is taken asynchronously and released
through a synchronizer. A transfer can still complete at the first three
rising edges of ``clk`` after ``rst_n`` falls, and none after that, because
``updN_ready`` and ``drn_valid`` are low from the third edge on. They fall
only at a clock edge. The logic behind the ports is reset one cycle after they
close, so a word taken at the last edge before they close meets logic that is
not yet in reset. The internal reset is held for at least 32 cycles after
``rst_n`` rises, so a pulse of any width resets the whole engine, banks
included. The banks get the reset through a fixed chain of registers, and the
top's control, credit counters and every register fed by the banks leave
reset together with the banks, so no command reaches a bank that is still in
reset. The core counts as in reset until that moment, which comes 36 to 40
cycles after ``rst_n`` rises. Reset returns every register and counter to its reset value and the
engine to ``IDLE``, and loses every update in flight. The SRAM contents are
kept but are not defined for the next pass, which must start with ``INIT``.
A reset of the core alone does not reset the APB side.

APB reset (``presetn``). Both the assertion and the release of ``presetn``
reach the APB-side logic through ``pclk`` registers, so all of that logic is
reset at the same edge. ``apb_pready`` and ``apb_pslverr`` are low from the
third ``pclk`` edge after ``presetn`` falls until the APB side leaves reset. A
``presetn`` pulse of any width resets the whole APB side. An access whose
setup phase begins while the APB side is still in reset waits and then
completes normally. The core keeps running. An access that the reset cuts
off is either performed whole by the core or not at all. It is never
performed with part of its address or data.

APB access during a core reset. While the core is in reset, every access
completes with ``PSLVERR`` and read data 0, without reaching the core. An
access that overlaps the start of a core reset completes either normally, with
the data of the register before the reset, or with ``PSLVERR``. The core acts
only on an access whose request it has seen begin after its own reset ended,
so an access started before the reset is never performed after it. The first
access after the core leaves reset is served normally once the APB side has
seen the reset end, which takes up to three ``pclk`` cycles.

In ``scan_mode`` the reset synchronizers are bypassed and the raw pins reset
the logic directly.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two ports carry the same vertex in one cycle
     - Both are taken and applied, in a free order
   * - Two crossbar heads address one bank in one cycle
     - Round-robin arbitration per bank picks one, the other waits in its head
       (head-of-line blocking), and ``STALL`` counts the cycle. A head that
       waits for a credit of its bank counts in ``STALL`` as well
   * - Two updates to one SRAM word are in the read-modify-write pipeline
     - Both are applied. The later read takes the word from the earlier one in
       flight, whatever their distance
   * - A cache hit on an entry that is being evicted
     - Cannot happen in one cycle, because the victim is chosen only by a miss
       of another vertex. A later update to the evicted vertex allocates a new
       entry, and both reach the SRAM in a free order
   * - A read and a write to one SRAM in one cycle
     - The write goes first and the read waits one cycle
   * - An update taken in the cycle of the ``FLUSH`` write, or any update taken
       before ready falls
     - Applied before the flush ends
   * - An out-of-window ID
     - Taken, counted in ``DROPPED``, not applied
   * - A counter event and ``CLEAR_COUNTERS`` or a write of that counter
     - As in Counters above
   * - A command or configuration write in a state that does not accept it
     - Ignored, ``STATUS.ERR`` set
   * - APB access during either reset
     - As in Resets above

Bank partition ``vue_bank``
---------------------------

Each bank holds a queue of ``QUEUE_DEPTH`` updates (40), a write-combining cache
of 16 entries and a read-modify-write pipeline over four ``fakeram_256x64``
SRAMs. Every port is registered inside the bank next to its pin, and every
port is driven or sampled by a register on the top side as well.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, registered at the pin
   * - ``req_valid``, ``req_index``, ``req_value``
     - in
     - 1, 11, 32
     - One update per cycle: local index ``m`` and value
   * - ``req_credit``
     - out
     - 1
     - One-cycle pulse for each queue entry freed
   * - ``cfg_op``, ``cfg_init``
     - in
     - 1, 32
     - Reduction and init value, static outside ``IDLE``
   * - ``cmd_init``, ``cmd_flush``
     - in
     - 1
     - One-cycle command pulses
   * - ``sts_done``
     - out
     - 1
     - One-cycle pulse when an init or a flush has finished
   * - ``sts_merge``, ``sts_rmw``
     - out
     - 1
     - One-cycle pulse for each cache hit and each read-modify-write written
   * - ``drn_req``, ``drn_addr``, ``drn_clear``
     - in
     - 1, 10, 1
     - Read SRAM ``drn_addr[9:8]``, word ``drn_addr[7:0]``
   * - ``drn_valid``, ``drn_data``
     - out
     - 1, 64
     - The word read
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - Test control
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``BANK_SCAN_CHAINS``
     - One bit per scan chain

Updates. The top sends ``req_valid`` only while it holds a credit for the
bank. It starts with ``QUEUE_DEPTH`` credits, spends one per update and gets
one back with each ``req_credit`` pulse, which the bank sends when it takes an
update out of its queue. The queue therefore never overflows. A queued update
is looked up in the cache in one cycle. A hit merges the value into the entry
(``sts_merge``). A miss allocates an entry, and when all 16 are in use the
oldest entry leaves as a victim to the read-modify-write pipeline. Entries
leave in allocation order. The pipeline reads the SRAM word, merges the
victim's value into its half, and writes the word back (``sts_rmw``).

Commands. ``cmd_init`` and ``cmd_flush`` are sent only while the bank is idle
(init) or after every credit has come back (flush). ``cmd_init`` writes
``{cfg_init, cfg_init}`` into all 256 words of all four SRAMs. ``cmd_flush``
writes every valid cache entry back through the pipeline and waits until the
pipeline is empty. Each ends with exactly one ``sts_done`` pulse.

Drain reads. A ``drn_req`` pulse in cycle t gives ``drn_valid`` with the
word in cycle t+4. Requests are sent only while the bank is idle, at most
one every second cycle. With ``drn_clear`` the word is written with
``{cfg_init, cfg_init}`` in the cycle after it is read.

Reset. The bank's ``rst_n`` is driven by a register on the top side and is
registered again at the pin. The top's credit counters leave reset no earlier
than the bank.

Test
----

Every functional flop is a scan flop. The chains hold at most 500 flops each
and never cross a clock domain or a level, so each bank has its own chains,
which reach top-level scan ports. With ``scan_en`` high the chains shift at
10 ns on both clocks. Clock gates are transparent while ``scan_en`` is high.
While ``scan_mode`` is low, the ``scan_in`` bits of the bank chains (from bit
``TOP_SCAN_CHAINS`` up) are ignored and their ``scan_out`` bits read 0.

``rst_n`` and ``presetn`` are held high for every cycle in which ``scan_en``
is high. A test applies a reset only with ``scan_en`` low, and releases it at
least one cycle of the slower clock before ``scan_en`` rises again, so no
reset pin changes during shift. With ``scan_mode`` high a reset pin then
reaches the flops' synchronous resets directly, through the bypass of its
synchronizer.
