.. ---------------------------------------------------------------------------
.. first_placement.rst    Both levels placed at full size
.. ---------------------------------------------------------------------------

=================================
First placement of both levels
=================================

1 Runs
======

Both levels were built from synthesis to detailed placement by
``make place-part place-top check-floorplan pictures`` on an empty build
folder. The first top run used commit 98f8b4e, and the second commit a49a71b,
which changed the splitter's bit-count read. Slack is at SS with the
committed constraints, 28 ps of setup uncertainty, 5% derates and ideal
clocks, on placement parasitics. The figures below come from each level's
placement report.

==========================  ==============  ==============  ==============
Figure                      Partition       Top, 98f8b4e    Top, a49a71b
==========================  ==============  ==============  ==============
WNS (ps)                    +9.2            -88.9           +32.7
TNS (ps)                    0               -2,059.5        0
Global-route overflow       0               0               0
Cells                       30,852          12,950          12,838
Cell area (um2)             6,302           2,586           2,588
Utilization                 53.9%           \-              \-
SLVT share                  12.7%           2.4%            1.7%
==========================  ==============  ==============  ==============

The partition figures are from commit a49a71b. At commit 0bbeaf4 the
partition placed at +8.3 ps. The floorplan check passed 17 of 17 items on the
partition and 22 of 22 on the top.

2 Partition
===========

The three worst endpoints are all in the lanes.

::

   g_lane[1].u_lane.stage2_unit[14]   required 871.0  arrival 861.7  slack  9.2
   g_lane[2].u_lane.stage3_bound2[19] required 870.9  arrival 856.2  slack 14.7
   g_lane[1].u_lane.stage2_unit[16]   required 871.0  arrival 858.2  slack 15.3

The worst path is the stage-1 multiply of the interval by the reciprocal,
from ``stage1_interval`` through two full-adder levels and the final carry
chain into ``stage2_unit``. It is the critical loop that the plan expected,
and it meets the period on ideal clocks without the carry-save form. The
margin is small, so clock skew at the lane registers must be kept low.

.. image:: images/lsdm_part_placed.png
   :width: 400
   :alt: placed partition, macros along the north edge

3 Top
=====

At commit 98f8b4e the top missed by 88.9 ps. The worst paths ran from the
splitter's prefix register through the first level of the 256 x 9 bit-count
read, a 64:1 select for each bit with weak AND4 and AND5 gates on 10 to
12 fF nets across the 60 um splitter region (981 ps of arrival). Two smaller
groups missed as well: the splitter's credit check before each emit
(-57 ps) and the selection of read data across eight partitions (-46 ps).
The read was rebalanced to a 32:1 first level into eight clock-gated
candidates and an 8:1 second level, in the same two cycles, the credit check
was registered one cycle ahead, and the read data is now picked by each
partition's done pulse. The splitter's outputs stay cycle-identical, and the
top placed at +32.7 ps.

.. image:: images/lsdm_top_placed.png
   :width: 600
   :alt: placed top, two rows of four partitions around the spine

4 Not checked
=============

Clock trees, routing and parasitic extraction were not run, so the slack
above leaves out skew, and hold was not timed. The paths into and out of the
partitions were timed at the top only where the partition's Liberty view
existed, which was not the case in these runs.
