.. ---------------------------------------------------------------------------
.. first_placement_l4.rst    First placement of the four-lane derivative
.. ---------------------------------------------------------------------------

=============================================
First placement of the four-lane derivative
=============================================

1 Runs
======

Both levels of derivative 2.0 were built from synthesis to detailed
placement by ``make LANES=4 place-part place-top`` on commit 6a341a1, with
the 1.x floorplan, grid and placement scripts and the derivative's settings
(``flow/*_l4.tcl``). The partition's outline follows from its synthesized
area (specification, section 12.4). The top was placed against the routed
partition's abstract and slow view. Slack is at SS with the committed
constraints, scan flops, clock gates, 28 ps of setup uncertainty, 5% derates
and ideal clocks, on placement parasitics. The figures come from each
level's placement report, beside those of release 1.0 (run ``release``).
The top's utilization counts the partitions with its own cells.

==========================  ==============  ==============  ==============  ==============
Figure                      lsdm_part       lsdm_part_l4    lsdm_top        lsdm_top_l4
==========================  ==============  ==============  ==============  ==============
WNS (ps)                    +15.2           -13.0           +61.8           +54.7
TNS (ps)                    0               -24.8           0               0
Global-route overflow       0               0               0               0
Cells                       32,633          42,864          15,770          15,849
Cell area (um2)             6,710           8,755           2,823           2,859
Utilization                 54.13%          54.18%          79.4%           80.9%
SLVT share                  17.1%           13.3%           3.6%            2.2%
==========================  ==============  ==============  ==============  ==============

The partition's floorplan gives a core of 145.15 x 133.92 um and 53.35% at
the start, after the scan swap. The top's floorplan gives a block of
637.20 x 336.96 um (1.89:1) with the spine at 51.84 um and channels of
11.664 um. The floorplan check passed 17 of 17 items on the partition and
22 of 22 on the top (``make LANES=4 check-floorplan``).

2 Worst paths
=============

The worst setup path of each placed level is listed below.

.. include:: first_placement_l4.paths.rst

The partition misses by 13.0 ps, within the 5% of the 941 ps period (47 ps)
that placement timing must reach, on two endpoints: the read pointer of one
context's bit store, set by how many payload bits the lane takes in a step.
The path starts at the lane's word count (``stage1_words``), 16 cells to
``read_pointer``. The lane recurrence itself (risk 1 of the change) follows
at +10.6 ps (``stage2_sums`` to ``stage3_bound2``) and +17.3 ps
(``stage1_interval`` to ``stage2_unit``), so the shared interval read and the
fourth lane cost the loop about 5 ps against three lanes. The top's worst
path is in the splitter (+54.7 ps). ``map_ready`` into the assembler (risk
2) is not among its five worst paths with ideal clocks, and is judged on the
routed top in run ``first_pass_l4``.

No RTL change was made. The repair of the clock tree stage closed the
partition at +21.6 ps and the routed partition at +29.8 ps (run
``first_pass_l4``), so the bit-store pointer path was left as it is.

.. image:: images/lsdm_part_l4_placed.png
   :width: 400
   :alt: placed four-lane partition, macros along the north edge

3 Not checked
=============

Clock trees, routing and extraction are in run ``first_pass_l4``. Hold was
not timed at placement.
