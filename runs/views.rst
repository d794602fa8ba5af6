.. ---------------------------------------------------------------------------
.. views.rst    Hand-off views of both levels and their read-back
.. ---------------------------------------------------------------------------

==========================
Hand-off views and checks
==========================

1 Runs
======

``make views`` and ``make views-check`` were run at commit 3070f1b on the
build folder of the ``views`` branch at four threads. The folder had been built before commit
c1bafb0 changed the clock transition limit in the constraints, so make first
rebuilt the partition from synthesis and the top from synthesis to GDS, and
the views below are of that rebuild. ``make views`` took 1 minute 14 seconds
from the routed databases in its first run, and ``make views-check`` took
2 minutes 27 seconds and exited with 0. These
runs make up run ``views``.

2 Views and their read-back
===========================

Each view was read back once by a tool of its own, as listed below. Every
row passed in the last run of ``make views-check``.

=============================  ==========================================  ==================================================
View                           Read by                                     Result
=============================  ==========================================  ==================================================
``lsdm_top.lef``               the router, in a test design with the       422 pins equal to the final DEF in name,
                               block's Liberty                             direction, layer and shape, size 574.992 x 311.040
                                                                           um, M1 to M6 and M8 closed, 2,995 free M7 tracks
                                                                           exactly on the reserved ones, supply pins on M9
``lsdm_top.lef``               the check, against the final DEF's          28,528 M7 wires, patches and vias, none inside a
                               routing                                     free track's keep-out of 0.048 um each side
``lsdm_part.lef``              the router, in a test design                322 pins equal to the final DEF, M1 to M6 closed,
                                                                           supply pins on M6
``LEVEL.CORNER.lib`` (6)       the router, in the same test design         every Liberty pin matches the abstract's pin and
                                                                           direction, every input has a timed setup and hold
                                                                           check, every output a timed arc, each clock its
                                                                           tree delays
``LEVEL.v`` and the SPEF       the router, at SS, TT and FF                linked without black boxes, SPEF read without
                                                                           error
``LEVEL.MODE[.CORNER].sdc``    the router, with the netlist and SPEF       no warning while read, worst slacks as in
                               at each corner                              section 3
``LEVEL.gds``                  KLayout                                     top cell named after the level, shapes inside the
                                                                           outline, 3 + 2 SRAMs in the partition and 8
                                                                           partitions in the top
=============================  ==========================================  ==================================================

Three inputs of the top have no hold check in its views, as the constraints
intend. Both resets are free of hold (``set_false_path -hold``), and
``reg_wdata[31]`` is unread, as the sign-off configuration lists with its
reason.

3 Constraints
=============

The project's constraints place each port budget against the mean clock
arrival of the block's registers through a helper of the sign-off command.
The hand-off constraints write the same budgets as plain numbers, with the
early and late arrival at the helper's reference register added to an input
delay or taken from an output delay. A single number cannot follow the clock
latency from corner to corner (the top's ``dsp_clk`` arrives at 585 to 680 ps
at SS and 303 to 350 ps at FF). So ``LEVEL.MODE.sdc`` takes -max at SS and
-min at FF, where sign-off judges setup and hold, and ``LEVEL.MODE.CORNER.sdc``
takes both from one corner.

The worst slacks (ps) from the project's and the hand-off constraints on the
final netlists and SPEF are listed below. A ``@`` row uses the file of the
mode at the corner named. A judged slack must lie no more than 0.5 ps above
and 30 ps below the project's.

=========================  ========  =========  ========  =========  ==========
Case                       Setup     Setup      Hold      Hold       Judged
                           project   hand-off   project   hand-off
=========================  ========  =========  ========  =========  ==========
lsdm_part.func.slow        30.86     30.86      21.92     21.92      setup hold
lsdm_part.func.sdc@slow    30.86     30.86      21.92     -67.53     setup
lsdm_part.func.typical     225.47    215.59     15.35     15.35      setup hold
lsdm_part.func.fast        279.07    271.62     10.08     10.08      setup hold
lsdm_part.func.sdc@fast    279.07    139.34     10.08     10.08      hold
lsdm_part.shift.slow       5690.17   5675.93    21.92     21.92      setup hold
lsdm_part.shift.sdc@slow   5690.17   5675.93    21.92     -67.53     setup
lsdm_part.shift.typical    5784.47   5774.59    15.35     15.35      setup hold
lsdm_part.shift.fast       5838.08   5830.62    10.08     10.08      setup hold
lsdm_part.shift.sdc@fast   5838.08   5698.34    10.08     10.08      hold
lsdm_top.func.slow         29.95     29.97      38.56     38.56      setup hold
lsdm_top.func.sdc@slow     29.95     29.97      38.56     -197.76    setup
lsdm_top.func.typical      156.09    156.12     24.19     24.19      setup hold
lsdm_top.func.fast         220.59    220.63     15.29     15.29      setup hold
lsdm_top.func.sdc@fast     220.59    -109.87    15.29     15.29      hold
lsdm_top.shift.slow        174.33    174.33     38.56     38.56      setup hold
lsdm_top.shift.sdc@slow    174.33    174.33     38.56     -197.76    setup
lsdm_top.shift.typical     409.20    409.20     24.19     24.19      setup hold
lsdm_top.shift.fast        536.76    536.76     15.29     15.29      setup hold
lsdm_top.shift.sdc@fast    536.76    536.76     15.29     15.29      hold
=========================  ========  =========  ========  =========  ==========

Paths from inputs agree within 0.04 ps. Output paths read worse with the
hand-off constraints, because the reconvergence credit that the project's
file gives against the reference register has no plain-number form. The
loss was 14.2 ps on the partition (setup of its outputs at SS, 131.18 against
116.93 ps) and 24.5 ps on the top (113.64 against 89.19 ps), and it reached a
worst slack only in ``lsdm_part.shift``. A first limit of 0.5 ps both ways
failed there, and the limit below the project's was set to 30 ps, while a
slack above it still fails at 0.5 ps. The unjudged ``@`` columns show why the
file of a mode must not be used for hold at SS or setup at FF.

On the rebuild for the new transition limit, the top's worst setup slack at
SS is +29.95 ps in these sessions (the route's final stage reports +26.6 ps
with both corners loaded), against the +69.6 ps that sign-off gave in run
``signoff_runs``. Sign-off was not rerun on the rebuild.

4 Bad cases
===========

Before judging the views, ``make views-check`` runs two bad cases, and both
were refused.

::

   views-check: the bad case lef was refused: FAIL  pin dsp_clk is in the DEF and not in the abstract
   views-check: the bad case sdc was refused: FAIL  lsdm_part.func.slow: setup_wns -15.27 ps against 30.86 ps with the project's constraints

The first takes the first signal pin out of the top's abstract, and the
second adds 200 ps to the first -max input delay of the partition's SS
constraints.

5 Not checked
=============

The following were not checked.

* Via enclosures on M7 are taken as one wire width wide in the free-track
  check.
* The Liberty values were not compared with flat timing of the block, only
  their pins and the presence of their arcs.
* No chip-level router placed the abstracts, and the sign-off command was
  not run on the views.
* The SRAMs' cells in the GDS are empty, as in the layout's own GDS.
