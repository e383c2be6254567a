Counters ECO: size of the change at synthesis
=============================================

``make eco-counters-size`` synthesizes the patched copy of the RTL
(``eco/counters/counters.patch``) with the top's own synthesis stage and
compares its cell report with release 1.2's synthesis of ``rtl/``. Both ran
on the same bank views (release 1.2's routed bank) with the same tools, on
the working tree of the commit that adds this record.

.. code-block:: text

   Kind                             1.2     1.3   added  area um2
   logic                          10101   10422    +321   +35.399
   buffers and inverters           3505    3661    +156   +11.023
   registers                       3909    3909      +0    +0.000
   all                            17515   17992    +477   +46.422

The change adds 477 cells and 46.4 um2 (1% of the top's logic) and no
register. Synthesis is not local, so the difference by cell is spread over
the whole top: the threshold-voltage mix of untouched logic moves with the
new paths (for example 294 fewer ``OA211x2_ASAP7_75t_R`` and 244 more
``OA211x2_ASAP7_75t_SL``), and the count by kind is the figure that means
something. The saturation and the write each need a gate at every value
bit, which is where most of the 321 logic cells go (62 ``AO221x1`` and 89
``AOI221x1`` more over all flavours).

The ECO's cell target follows from it: at most twice the synthesized
difference, 954 cells, counted as logic, buffers and hold cells. The ECO's
own hand count is about 490 logic cells before buffering, with two AO21
cells at each value register (the plan, section Release 1.3 ECO).
