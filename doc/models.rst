Models
======

Two Murphi models check the bank and the protocol between the spine and the
banks before their RTL is written. The bank pipeline model follows one bank
cycle by cycle, from the input register through the queue, the lookup register
L, the cache, the victim FIFO and S1 to W, at the smallest size at which
requests collide. The link protocol model follows credits, commands, drain
reads and reset between the top and two banks, with the bank inside reduced to
queue and cache occupancy. Both are checked with Rumur, which turns a model
into a C verifier that explores every reachable state.

``make model`` builds and runs both models and a set of fault runs. Each fault
run sets one constant of a model to a known faulty design and must stop with
the error that the check was written for, so every check is seen to fail once.
The target prints one line for each run and ends with ``model: N passed, N
failed``. It fails if a clean run finds an error or a deadlock, if a fault run
does not find its error, if a run takes more than five minutes, or if Rumur is
missing (``make model-tools`` installs it from the Debian package ``rumur``).
The generated C, the binaries and the logs with every counterexample trace go
to ``build/model``. The verifiers are compiled with ``gcc -O2 -mcx16``. The
whole target takes about four minutes, a good part of it in compiling the 14
verifiers.

Bank pipeline model
-------------------

Design and size
~~~~~~~~~~~~~~~

The model is ``model/bank_pipeline.m``. One rule is one clock cycle: it takes
what the top drives on the bank pins in that cycle and moves every register of
the bank by one edge, all from the values at the start of the cycle. The
registers and tables are those of the bank micro-architecture, reduced as
follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Bank
     - Model
   * - Local index ``m``
     - 11 bits
     - 3 bits: ``m[0]`` half, ``m[1]`` SRAM, ``m[2]`` word
   * - SRAMs, words per SRAM
     - 4, 256
     - 2, 2
   * - Queue
     - 32
     - 2
   * - Cache entries
     - 16
     - 2, with the allocation pointer
   * - Victim FIFO
     - 4
     - 2
   * - Pipeline
     - S1, S2, S3, W
     - The same, with the read data in S1 and S2
   * - Values
     - 32 bits
     - 0 to 3
   * - Init
     - 256 cycles
     - 2 cycles

Every register that holds nothing has its fields undefined, so that empty
registers do not multiply the states.

The top side drives the bank as the spine would. After reset it sends
``cmd_init``, then updates, then ``cmd_flush``, and it may run and flush again
until a pass has sent its updates, when the next ``cmd_init`` starts a new
pass. The operation is chosen at the start of a run. Wrapping add sends only
+1 and wraps at 4, so each half counts its own updates, and a lost or doubled
update shows. Unsigned minimum sends every value from 0 to 2 against an init
value of 3. A pass sends at most 4 updates with add and 3 with minimum.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Kind
     - Check
   * - Data
     - A ghost property per half takes each update when the top sends it. In
       every state, for every half, the current word (S3 when it holds that
       word, else the SRAM) reduced with every contribution in flight (input
       register, queue, L, cache entry, pending merge, victim FIFO, S1, S2)
       equals the ghost.
   * - Data
     - Whenever the top is idle after ``INIT`` or ``FLUSH``, every SRAM half
       equals its ghost.
   * - Ownership
     - No two valid cache entries hold one vertex. No victim leaves from an
       entry whose merge is still in flight. The victim FIFO and the queue
       never overflow.
   * - Order
     - A read and a write never use one SRAM in one cycle. ``cmd_flush`` and
       ``cmd_init`` come only while the bank is ready, and no done pulse comes
       without a command.
   * - Deadlock
     - Every flush and init ends within 24 cycles, every state can reach one
       in which no command is running, and no state only leads back to
       itself.

Results
~~~~~~~

The shipped model has no error. It reaches 1,743,122 states of 210 bits in
about 21 s on four threads, counted with both operations.

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - Error found
     - Time
   * - ``bank_pipeline``
     - Shipped
     - None, 1,743,122 states
     - 21 s
   * - ``bank_no_forward_w``
     - No forwarding from W
     - Update lost (R1)
     - 12 s
   * - ``bank_no_forward_w_stream``
     - No forwarding from W, flush only with the pipeline empty
     - Update lost (R1)
     - 37 s
   * - ``bank_no_forward_s3``
     - No forwarding from S3
     - Update lost
     - 10 s
   * - ``bank_no_write_priority``
     - The read does not wait for the write
     - Read and write on one SRAM in one cycle
     - 9 s
   * - ``bank_merge_two_cycles``
     - Cache merge in two cycles
     - Victim taken from an entry being merged (R6)
     - 6 s
   * - ``bank_no_flush``
     - The top never flushes
     - Deadlock
     - 8 s
   * - ``bank_flush_bound``
     - Bound of 8 cycles on a flush
     - Flush does not end
     - 18 s

The fault runs use one thread and go on through the whole state space, so
their times are longer than the search for the first trace. The last two runs
check the checker rather than the design.

Counterexamples and test cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each trace below is the shortest one that the fault run finds. Cycles are
counted from the first update, and every update is +1 with add. Each one is
written down as a bank testbench case, at model size and at the full size of
16 entries, and each case ends with ``cmd_flush``, the done pulse, a drain of
the words involved and a check of both halves of each word.

.. list-table::
   :header-rows: 1

   * - Run
     - Trace
     - Test case
   * - ``bank_no_forward_w``
     - Updates to ``m`` = 0, 1 and 2 in cycles 0, 2 and 3. The update to 2
       evicts 0. ``cmd_flush`` comes in the first cycle in which every credit
       is back, and the flush walk pushes 1 two cycles after 0. Both halves of SRAM 0 word
       0 meet at distance 2, and the write of 1 restores the old low half.
     - Updates to local indices 0 and 1 of one bank two cycles apart, then 14
       more indices in other words so that the cache is full, one more miss
       that evicts 0, and ``cmd_flush`` swept over 0 to 3 cycles after the last
       credit pulse. Properties 0 and 1 must each read +1. The sweep also
       covers the distance-3 case of ``bank_no_write_priority``.
   * - ``bank_no_forward_w_stream``
     - Updates to ``m`` = 0, 1, 2 and 0 in cycles 0, 2, 3 and 5. The victims 0
       and 1 leave two cycles apart in traffic, without a flush.
     - Updates to local indices 0 and 1 two cycles apart, 14 more indices back
       to back, then two further misses two cycles apart, so that 0 and 1 are
       evicted two cycles apart. Every property must read the number of its
       updates.
   * - ``bank_no_forward_s3``
     - Updates to ``m`` = 0 and 1 in cycles 0 and 1, then ``cmd_flush``. The
       walk pushes them back to back, at distance 1.
     - Updates to local indices 0 and 1 in consecutive cycles, then
       ``cmd_flush``. The walk pushes the two entries back to back.
   * - ``bank_no_write_priority``
     - Updates to ``m`` = 0, 1 and 2 in cycles 0, 2 and 3, and a
       ``cmd_flush`` one cycle later than in ``bank_no_forward_w``. The read of
       1 comes in the cycle in which S3 writes 0.
     - Covered by the sweep of the first case.
   * - ``bank_merge_two_cycles``
     - Updates to ``m`` = 0, 1, 0 and 2 in cycles 0, 1, 3 and 4. The second
       update to 0 hits the oldest entry, and the miss on 2 in the next cycle
       evicts it.
     - A full cache with local index 0 allocated first, one more update to 0
       (a hit on the oldest entry) and in the next cycle a miss that evicts it.
       Property 0 must read +2. This is the top-level ``cache_oldest`` run at
       bank level.

Decisions
~~~~~~~~~

The micro-architecture leaves a few timings open, and the model fixes them as
follows. The bank RTL should do the same, or the model is changed with it.

* ``cmd_flush`` is registered at the pin, and the flush state is set at the
  next edge. The walk starts in the cycle after that, once queue and L are
  empty.
* The walk steps past an invalid entry in one cycle without needing a victim
  slot. It pushes a valid entry only in a cycle that starts with a free slot,
  the same registered condition that lets L move on.
* A victim pushed at an edge can be read in the cycle after that edge at the
  earliest. There is no path from the lookup to the SRAM read.
* Done is decided from the registers at the start of a cycle. W need not be
  empty, because its word was written at the edge that loaded it.
* The model returns a credit at the edge of the dequeue itself, which is
  sooner than the real link. Every arrival pattern that the real top can make
  is therefore among those that the model tries.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The model leaves out drain reads with and without ``drn_clear`` (they come
only while the bank is idle, and the link model checks that order), reset,
``sts_merge`` and ``sts_rmw``, changes of ``cfg_op`` and ``cfg_init``, scan and
clock gating. It checks 2 entries, 2 victim slots and 2 SRAMs of 2 words, and
at most 4 updates in a pass. Longer runs of victims than 4 in one pass, and
queue and FIFO depths above 2, are not explored, and no fault is known that
needs them. The pending merge register exists only for the two-cycle fault
run.

Link protocol model
-------------------

Design and size
~~~~~~~~~~~~~~~

The model is ``model/link_protocol.m``. One rule is one clock cycle, in which
the environment chooses the APB command written, whether an update is taken at
the port and for which bank, whether each bank's queue head may move on, and
whether ``rst_n`` pulses. Updates carry only their bank. Every signal between
the top and a bank passes through two registers, the link register on the top
side and the pin register or output register in the bank.

.. list-table::
   :header-rows: 1

   * - Item
     - Engine
     - Model
   * - Ports, banks
     - 4, 8
     - 1, 2
   * - Update path
     - Port, hash, head, crossbar output, link, bank input, queue
     - Port, hash, head, link, bank input, queue
   * - Queue depth, credit counter
     - 32
     - 2
   * - Cache
     - 16 entries
     - Occupancy 0 to 2. A dequeue into a full cache sends one update to the
       SRAMs, and the flush writes back one entry per cycle.
   * - Queue head stall
     - Victim FIFO full
     - At most one cycle in a row, chosen freely
   * - Internal reset
     - Held 32 cycles
     - Held ``RESET_HOLD`` = 4 cycles, the round trip of the links
   * - Reset to the bank
     - Link register and pin register
     - The same
   * - Init, drain
     - 256 cycles, 8,192 words
     - 2 cycles, one read per bank
   * - Updates per pass
     - Unbounded
     - 3

The top runs ``IDLE``, ``INIT``, ``RUN``, ``FLUSH`` and ``DRAIN`` as in the
interface. ``FLUSH`` closes ingress at once, waits until port, hash stage and
head are empty and every credit is back, then sends ``cmd_flush`` to both
banks, and ends when both have answered with a done pulse. ``INIT`` sends
``cmd_init`` and waits the same way. ``DRAIN`` sends one read to each bank and
ends when both words are back.

A reset pulse may come in any cycle, also during a reset. The internal reset
level resets port, hash, head and the outgoing link registers, and reaches
each bank through the link register and the pin register. The credit
counters, the link registers that receive credit, done and drain data, and the
control leave reset together with the bank, so their reset level is the
internal level or either register of the chain.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Kind
     - Check
   * - Ownership
     - Outside reset, every update taken is in exactly one place: port, hash
       stage, head, link register, bank input register, queue, cache or
       applied. Every credit of a bank is in exactly one place: counter,
       link register, bank input register, queue, credit output register or
       credit link register.
   * - Data
     - Whenever the top is idle, every update taken has been applied.
   * - Unexpected messages
     - An update at a full queue, an update at a bank in init or flush, a
       credit that takes a counter above the queue depth, a done pulse with no
       command out, drain data with no read out, and ``cmd_init`` or
       ``cmd_flush`` at a busy bank are errors.
   * - Order
     - A drain read reaches only a bank that is ready, with empty queue and
       cache, so no drain read comes before the flush is done.
   * - Deadlock
     - Every flush, init and drain ends within 24 cycles, every state can
       reach an idle or running top, and no state only leads back to itself.

Results
~~~~~~~

The shipped model has no error. It reaches 42,124 states of 111 bits in about
2 s on four threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - Error found
     - Time
   * - ``link_protocol``
     - Shipped
     - None, 42,124 states
     - 2 s
   * - ``link_hold_1``
     - Reset held 1 cycle
     - None, 42,572 states
     - 2 s
   * - ``link_counter_first_hold_3``
     - Counters and return registers on the internal level, reset held 3
       cycles
     - None, 42,123 states
     - 2 s
   * - ``link_flush_credits_only``
     - The flush waits only for credits
     - Update at a bank during its flush (R2)
     - 1 s
   * - ``link_counter_first_hold_2``
     - Counters and return registers on the internal level, reset held 2
       cycles
     - Credit above the queue depth (R7)
     - 4 s
   * - ``link_control_first``
     - Control on the internal level
     - Command does not end
     - 3 s

Run on four threads, ``link_flush_credits_only`` can instead stop first at
"every update is applied before the flush ends", which is the same fault seen
one step later. ``link_counter_first_hold_2`` also finds done pulses and drain
data that arrive after the reset, and a deadlock, so the run reports every
error and passes when the credit error is among them.

Counterexamples and test cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Trace
     - Test case
   * - ``link_flush_credits_only``
     - ``RUN``, an update to bank 0 taken in one cycle and a second one in
       the cycle of the ``FLUSH`` write. Both are still in the port register
       and the hash stage, which hold no credit, so every credit is back and
       ``cmd_flush`` goes out at once. The first update reaches bank 0 during
       its flush.
     - Top-level ``flush`` run. An update is taken at a port in the cycle of
       the ``FLUSH`` write, after one more update to the same bank in the cycle
       before. ``STATUS.STATE`` must stay ``FLUSH`` until the update is
       applied, and the drain must show it.
   * - ``link_counter_first_hold_2``
     - ``RUN`` and three updates to bank 0 in consecutive cycles. A reset pulse
       comes as the first reaches the bank. The bank dequeues it in its last
       cycle before its own reset, and the credit reaches the counter after
       the counter has left reset, which then reads 3 against a queue of 2.
     - Top-level ``core_reset`` run. Updates to one bank back to back, the
       shortest ``rst_n`` pulse as the first of them reaches the bank, then
       ``INIT``, ``RUN`` and that bank saturated for at least twice the queue
       depth. Every update must be applied, and the bench checks that no bank
       queue overflows.
   * - ``link_control_first``
     - The control leaves reset two cycles before the bank, ``INIT`` is
       written in its first cycle, and ``cmd_init`` reaches the bank while it
       is still in reset. No done pulse ever comes.
     - Top-level ``core_reset`` run. ``INIT`` is written in the first access
       after a core reset that the APB side serves normally. ``STATUS`` must
       return to ``IDLE``.

Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~

The model found one fault that the plan review did not list. A command written
as soon as the top has left reset reaches a bank that is still in reset,
because the bank's reset ends two cycles later, and the command is lost. We
therefore decided that the control, the credit counters and the top registers
that receive from the banks all leave reset with the banks. Seen from the APB
side, the core is in reset until the banks have left it, so an access before
that completes with ``PSLVERR``.

The model also shows what each half of the R7 fix does. Stray credit, done and
drain-data pulses are sent by a bank in the cycles before its reset reaches
it. When the registers that receive them leave reset with the bank, they are
cleared on arrival, and the model is clean even with a reset held for one
cycle. When those registers leave reset with the top instead, the hold alone
must cover the way back, and the model is clean with a hold of 3 cycles and
fails with 2. The engine keeps both, with a hold of 32 cycles.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The model leaves out values and vertex indices, merges in the cache, the four
ports and the round-robin arbiter, the crossbar output register, the APB bridge
and its timing (a command may be written in any cycle), drain backpressure and
``drn_clear``, out-of-window updates, the event counters, the reset
synchronizer and the gating of ready and valid at the ports. It checks at most
3 updates in a pass. The bank's own pipeline is covered by the bank pipeline
model.
