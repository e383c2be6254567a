Top-level placement with the bank's placed views
================================================

The top level was taken through synthesis, floorplan and placement with
``make top-place top-place-report top-check-floorplan`` (``NUM_CORES=4``), on
the bank's abstract and one-corner Liberty views written from the placed bank
at queue depth 40 (``vue_bank-place.rst``). The RTL includes the scan-port
gating, the crossbar head and the drain output stage that the stand-in run
before it called for.

The die follows from the bank's LEF. With a bank of 74.736 x 149.04 um the
sums give 2 x 74.736 + 30 = 179.5 um by 30 + 4 x 149.04 + 3 x 6 + 20 = 664 um,
snapped to the site and row grid::

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 179.496 664.200 ) um

Results
-------

============================== ===========================================
Figure                         Value
============================== ===========================================
Top cells after synthesis      21,613 (eight bank macros not counted)
Top cells after placement      23,009 (taps, 6,801, and macros not counted)
Flops, clock gates             5,163, 38
SLVT share of placed cells     8.9%
Core utilization               78.1% with the banks, cells and taps
Setup WNS, TNS (slow)          -26.5 ps, -1,304 ps
Hold (fast)                    +1.1 ps
============================== ===========================================

Setup at placement is within 5% of the period, which is the goal before the
clock tree. The worst endpoints are the drain output registers, from the
``drn_ready`` input with its 445 ps budget::

   drn_ready (input)                    u_drain_output.drn_data[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  -26.49
   drn_ready (input)                    u_drain_output.drn_data[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  -26.11

``drn_ready`` fans out to the 64 data bits and the buffer's read pointer, so
the 417 ps left after the budget go into a buffer tree from the north-edge
pin. The fix is a flow one first: place the output stage against the drain
pins and let the clock-tree step's repair size the tree. The top's own cells
come to 23,009 against the plan's 18,000, most of the difference in the drain
buffer (1,361 flops) and the eight bank links (1,288 flops), which the plan
did not count in full.

The floorplan check passes every item: the eight banks in four rows, the
east column mirrored, channels of 4.3 to 6.5 um, a 30 um spine, every pin
group on its edge, no signal above M7, VDD and VSS on M8 and M9, and M7
straps on 13.9% of the tracks.

Not checked
-----------

The bank views come from a placed bank with an ideal clock, so they carry no
clock latency, and the bank timing inside the top's run is an estimate. No
clock tree, routing, IR drop, flat timing or full sign-off was run. The layout
picture shows the floorplan with the fences and the reserved M6 bands over the
banks.

A change to the top's make fragment made the stage hashes differ and reran
the whole top flow (30 minutes). The hashes cover the fragment as a whole,
report targets included.
