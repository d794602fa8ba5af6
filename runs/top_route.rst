.. ---------------------------------------------------------------------------
.. top_route.rst    Top from global route to GDS, and the ECO stage
.. ---------------------------------------------------------------------------

=========================
Route of the top
=========================

1 Cause
=======

The top of run ``first_route`` stopped at global routing. Its stage script
then counted the overflow from a congestion report that an incremental route
after repair had not rewritten, so the 3 edges that it gave were those of the
first route. Routed again from scratch after repair, the same database left
11 gcell edges over their adjusted capacity. The overflow came from four
causes, found in the congestion report's nets and the placement.

* The router's repair buffered every net over the partitions against
  crosstalk, which no limit asks for: 6,717 buffers at the first global
  route. The top's database now turns that repair off (``tools/``).
* The partitions' pins bunched inside their groups (64 amplitude pins in
  6 um), and their wires met the spine at a few gcells. The pins are now
  spread evenly over each group, one M5 track apart at least.
* The 192 scan wires of the partitions came through the middle south channel
  and along the spine's lower edge. The scan ports of each partition now
  stand below its column and reach it on M7 over the south partition.
* The output words and the read data of each partition run along the
  spine's edges from its pins to the row and read selects, and cells placed
  against the edges took the tracks that they need. Cells now keep 5.4 um
  off both long edges, and the spine is 51.84 um.

The spine fences were found empty on the way: the scan swap rebuilds every
flop, and the rebuilt flops had lost their fence, so only 285 of 4,494 cells
were still fenced. Kept in their fences, the splitter's registers stood apart
from its numbered gates, which synthesis names without the module's name,
and the global route overflowed by over 12,000 edges. The fences were
dropped (review item C2).

2 Global route runs
===================

The table lists the runs that decided the floorplan, each judged by the
fresh global route after repair. They ran the flow's scripts with the
settings named changed in a scratch copy of the settings, and only the last
row is the committed floorplan (commit 45551cb).

====================================================  ==================
Run                                                   Edges over
====================================================  ==================
first_route, counted from a fresh route               11
Crosstalk buffering off                               4
Scan ports below columns, pins spread                 4
Fences kept through the scan swap                     12,534
Fences at 0.30 and 0.20 of the spine's area           12,624 and 13,008
Fences with numbered gates joined by neighbours       4,545
No fences                                             12
No fences, 1.08 and 2.16 um bands                     12 and 11
Spine 51.84 um, or M2 adjustment 0.30                 6 and 6
Spine 51.84 um and 4.32 um bands                      0
Spine 51.84 um and 4.32 um bands, new partition       1
Spine 51.84 um and 5.4 um bands, new partition        0
====================================================  ==================

3 ECO stage
===========

Flat timing of the first routed top found ``scan_in[97]`` to a splitter
flop 6.4 ps short of hold at the fast corner, and the top alone at that
corner gave the same path at -6.8 ps, while the flow's own report said
+2.5 ps. With both corners in one session, the port budgets' reference
register was picked over both corners and moved the port's hold by 9 ps. A
new stage, ``10_eco``, therefore repairs hold on the routed database's
extraction at the fast corner alone, with the fillers taken out for the hold
cells and put back before detailed routing. The later stages read the
extraction once for each corner.

The stages of commit 45551cb gave the figures below, each the worse of the
slow and fast corners in one session, apart from ``10_eco``, which is timed
at the fast corner alone.

=========  =======  ====  =======  ========  ==========  ======  ========
Stage      WNS ps   TNS   Hold ps  Overflow  Router DRC  Cells   Area um2
=========  =======  ====  =======  ========  ==========  ======  ========
5_placed   43.2     0     \-       0         \-          15,023  2,768.7
7_cts      42.1     0     10.0     \-        \-          16,126  2,918.6
8_grt      96.8     0     10.0     0         \-          17,546  3,108.2
9_route    100.3    0     10.1     \-        0           17,546  3,108.2
10_eco     \-       0     13.4     \-        0           18,702  3,198.5
final      100.3    0     13.4     \-        0           18,702  3,198.5
=========  =======  ====  =======  ========  ==========  ======  ========

On the partition the same stage raised the fast corner's hold from 8.6 to
10.0 ps with 722 hold buffers (36,751 cells). The partition's final figures
are +23.1 ps of setup and no router violation.

4 Ten-word partition
====================

The bit store was then deepened to ten words a context (review item C3), and
both levels were rebuilt from synthesis at commit f20df5b. The partition
grew to 30,341 synthesized cells and a die of 133.92 x 125.28 um, and the top
to 574.99 x 311.04 um. The stages gave the figures below, read as in the
table above.

=========  =========  =======  ====  =======  ========  ==========  ======
Level      Stage      WNS ps   TNS   Hold ps  Overflow  Router DRC  Cells
=========  =========  =======  ====  =======  ========  ==========  ======
lsdm_part  5_placed   17.5     0     \-       0         \-          32,624
lsdm_part  8_grt      24.2     0     9.9      0         \-          38,332
lsdm_part  9_route    27.9     0     2.6      \-        0           38,332
lsdm_part  10_eco     \-       0     10.1     \-        0           39,054
lsdm_part  final      28.0     0     10.1     \-        0           39,054
lsdm_top   5_placed   37.0     0     \-       0         \-          15,654
lsdm_top   8_grt      28.0     0     10.5     0         \-          17,282
lsdm_top   9_route    38.5     0     9.7      \-        0           17,282
lsdm_top   10_eco     \-       0     12.1     \-        0           18,093
lsdm_top   final      38.5     0     12.1     \-        0           18,093
=========  =========  =======  ====  =======  ========  ==========  ======

5 Not covered
=============

The fences' removal moves the splitter from the spine's west end to just
west of the centre (x = 150 to 314 um for most of its cells). The whole
sign-off of both levels is recorded in ``signoff_runs``.
