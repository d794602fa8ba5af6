.. ---------------------------------------------------------------------------
.. first_route.rst    Partition to GDS, top to global route
.. ---------------------------------------------------------------------------

=====================================
First route of the partition and top
=====================================

1 Partition
===========

The partition of commit a49a71b was taken from placement to GDS by
``make final-part TOOL_THREADS=8``: scan stitching, clock tree, global and
detailed routing, fill and decap, the merged GDS, the abstract and the three
timing views. The stages gave the figures below, each the worse of the slow
and fast corners on the flow's own extraction.

=========  =======  ====  =======  ========  ==========  ======  ==========
Stage      WNS ps   TNS   Hold ps  Overflow  Router DRC  Cells   Area um2
=========  =======  ====  =======  ========  ==========  ======  ==========
5_placed   15.3     0     \-       0         \-          30,820  6,299.6
6_scan     0.6      0     -1.3     \-        \-          30,732  6,283.6
7_cts      20.5     0     10.0     \-        \-          34,621  6,745.8
8_grt      21.7     0     9.9      0         \-          35,482  6,811.9
9_route    26.4     0     8.5      \-        0           35,482  6,811.9
final      26.4     0     8.5      \-        0           35,482  6,811.9
=========  =======  ====  =======  ========  ==========  ======  ==========

Twelve chains of 920 or 921 flops were stitched by location, and the scan
shift check moved a pattern through all 11,045 flops. The check refused a
netlist with two chains joined (1,840 flops on one input) and one with a
chain cut. Two faults were found on the way. The stacked SRAMs first abutted,
and three M4 spacing markers stood at the lowest pin of the upper macro, so
the macros of a column now stand apart by both halos (2.16 um). Hanging each
SRAM clock pin on a register leaf gave 15 clock pins of 69.6 ps slew at the
typical corner against 60 ps, so each SRAM now has its own clock buffer fed
from the nearest leaf net.

The sign-off checks of slack, electrical rules, clocks and routing then gave
these lines.

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       10 of 10 items passed
   setup_slack_ns=0.034598 hold_slack_ns=0.007869

2 Top
=====

The top's stages stop at global routing while it overflows. The partition
abstract closes M1 to M6 over each partition, so every horizontal top wire
runs in the spine, and about 1,200 wires cross its middle. The runs below
changed one thing each, with the same netlist and views.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow after repair
     - WNS after repair (ps)
   * - spine 23.76 um
     - as planned
     - 53,338 edges (302,106 tracks at the first route)
     - -127.5
   * - spine 45.36 um
     - spine height
     - 25
     - +34.5
   * - M2 adjustment 0.35
     - M2 capacity, from 0.45
     - 7
     - -8.9
   * - spine 49.68 um
     - spine height, M2 at 0.35
     - 3
     - +14.7

The remaining edges lie beside the west edge of the control region at the
bottom of the spine and at the east edge of the splitter region. Their nets
are the scan and register nets that enter through the middle south channel
and turn west. Two further trials, M4 at 0.15 and the spine regions spread to
a third of their area, left four and five edges and were not kept. Placing
the scan pins of each column under its own channel, and gathering the read
data and output words along each row, are the next steps. A trial with a
45 um spine whose last edges were left to the detailed router ended with no
router violation and +40.8 ps, which shows the order of the remaining work,
but detailed routing is not started on an overflowing global route.

.. image:: images/lsdm_top_spine24_global_route.png
   :width: 600
   :alt: top global route with the 24 um spine, congestion along the spine
