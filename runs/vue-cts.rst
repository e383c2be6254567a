Top clock tree
==============

The first clock tree of the top was built by the stock step of the flow on a
trial placement, with the bank's views from its placed database. It failed
in hold repair::

   [INFO CTS-0011]  Clock net "clk" for macros has 46 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 2721 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 298.1 um.
   [ERROR RSZ-0060] Max buffer count reached.

The tree builder put the eight bank pins and the 38 clock gates on a macro
tree and balanced it against the register tree with chains of delay buffers.
A clock path to a gated register in the drain buffer passed 24 buffers, and
the bank pins saw the edge 1.2 to 1.8 ns after the port. The clock pin of
those placed views also carried 559 fF, the bank's unbuffered clock net.

Diagnosis
---------

With the bank pins taken off the tree builder's view (``pre_cts.tcl``), trial
trees were built in a scratch session on the same placement and the clock
arrival at every register was read at SS.

=====================================  ===========  ===========  ==========
Tree                                   Earliest     Latest       Spread
=====================================  ===========  ===========  ==========
Stock, no insertion delay              452 ps       622 ps       170 ps
Buffers 150 um apart                   483 ps       567 ps       84 ps
=====================================  ===========  ===========  ==========

Buffers 150 um apart cut the spread in half, so the flow now sets
``CTS_BUF_DISTANCE = 150``. The bank itself, whose tree the stock step built,
spreads from 206 to 251 ps at SS (126 to 168 ps at FF), with the SRAM clock
pins on ungated register leaves at 248 to 250 ps.

Bank clock trunk
----------------

The bank pins hang on a trunk of our own (``bank_clocks.tcl``). With views
written from the bank's clock-tree stage (insertion delay 231 ps at SS, clock
pin 11 fF), the trunk from the port reached the rows at 150 to 390 ps against
targets near 300 ps. Starting the trunk in the middle of the spine did not
reach the end rows any sooner, since every 100 um costs a buffer and its wire,
about 45 ps. The far rows are therefore met by delaying the register tree at
its root, and the near rows by delay stages of their own::

   [INFO FLW-0954] Bank rows before delay stages, early (+) or late (-) in ps: -143 -53 -68 -148.
   [INFO FLW-0955] 6 delay stages at the register tree's root.
   [INFO FLW-0956] Bank row 0: 1 delay stages, pins -25 ps from the target.
   [INFO FLW-0956] Bank row 1: 4 delay stages, pins -11 ps from the target.
   [INFO FLW-0956] Bank row 2: 3 delay stages, pins -1 ps from the target.
   [INFO FLW-0956] Bank row 3: 1 delay stages, pins -30 ps from the target.

A negative figure means the bank's registers see the edge after the link
registers. The end rows overshot because the first delay stage was taken as
30 ps and measured about 50. The first stage is now taken as 50 ps.

Hold repair
-----------

Hold repair then found 3,159 endpoints, nearly all of them scan hops from one
flop's QN to the next flop's SI, and ran out of buffers again at 6,116. With
the kit's HB delay cells freed for that step alone it finished::

   [INFO RSZ-0046] Found 3084 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3383 hold buffers.

The same run showed a 1,056 ps setup miss at the first flop of the APB scan
chain, whose ports the SDC had timed against ``clk``. They are now timed
against ``pclk`` in both modes.

Open
----

The register tree is about 650 ps deep at SS once the root stages are in,
which costs hold buffers on every scan hop and puts OCV on a long clock path.
A tree balanced for the spine from the start, with the bank pins as sinks of
known latency, would be shorter. The figures of the tree on the final layout
are in the top's routing record.
