.. ---------------------------------------------------------------------------
.. clock_tree.rst    Run record: clock trees under the transition limit
.. ---------------------------------------------------------------------------

=========================================
Run clock_tree: clock transition limit
=========================================

1 Change
========

The constraints of both levels now limit the transition on every clock
path to 75 ps (specification, section 7.4). The layouts of run
``make_signoff`` were probed at SS with the router's timer, reading the
slew at every pin of each clock network. The figures below are from those
probes, and from the stage reports of each layout named.

==============================  ==========  ===============================
Layout                          Worst pin   Pin
==============================  ==========  ===============================
Partition, make_signoff         61.3 ps     trunk buffer input
Top, make_signoff               143.6 ps    ``clkbuf_0_dsp_clk/A``
==============================  ==========  ===============================

The top's roots stood in the spine, about 133 um of wire from the clock
pins on the south edge, and that wire was driven by the pin's BUFx2 alone.

2 Runs and fixes
================

The partition was rebuilt with the limit in its constraints. The tree
builder then took the limit as its aim, and the trunk came within it, but
each SRAM clock pin was driven by a copy of its nearest leaf buffer, now a
BUFx4, which gave the macro pins 104 ps. Each macro clock buffer is now a
BUFx12, and the partition's worst clock pin fell to 50.7 ps at SS.

The top was tried in these steps, each judged at global route.

==  ========================================  =====================================
#   Change                                    Result
==  ========================================  =====================================
1   buffers on the pin's wire, placed at the  legalized into the spine, since the
    pin                                       channels have no rows; 215 ps
2   eight entry rows at the channel's foot    roots placed there, 30 um from the
                                              pins; one gcell edge over at the
                                              channel's mouth
3   less M4 reserve at the mouth only         the region setting cuts capacity
                                              further; 15 edges over
4   routability-driven placement              one edge over, placement changed
5   lower target density, 0.40                two edges over
6   no rows, as before (reference)            no overflow, 143 ps at the root
7   entry rows blocked until the tree,        no overflow; worst clock pin 81 ps
    M2 and M4 reserve 0.3 and 0.15, trunk     (``reg_clk`` first branch, 160 um
    at twice the width                        up the channel)
8   as 7, trunk at three times the width      78 ps; the wire's vias and its
                                              taper near the pins set the edge
9   as 7, a trunk buffer at the mouth         overflow at the mouth
10  as 7, trunk rows halfway up the channel   no overflow, no router violation,
    with a BUFx16f on each trunk              worst clock pin 62.6 ps at SS
==  ========================================  =====================================

Step 10 is the committed flow. The rows and their blockages are in the top
floorplan, the trunk buffers and the wide rule in the tree stage, and the
lower M2 and M4 reserve in the top's route settings. A rule in the tree
stage stops the flow if a root stands more than 50 um from its pin.

3 Figures
=========

The stage reports of the committed flow give the figures below, before
extraction-based sign-off (setup at SS, hold at FF, in ps).

==========  ====================  ====================
Stage       Partition             Top
==========  ====================  ====================
Tree        +26.5 / +9.5          +15.0 / +10.0
Final       +28.2 / +10.1         +20.9 / +12.6
Overflow    0                     0
DRC         0                     0
==========  ====================  ====================

The flat clock transition check (``clock-slew``) and the whole sign-off of
both levels on this flow are recorded in run ``release``.
