.. ---------------------------------------------------------------------------
.. first_synthesis_l4.rst    First synthesis of the four-lane derivative
.. ---------------------------------------------------------------------------

=============================================
First synthesis of the four-lane derivative
=============================================

1 Run
=====

Both levels of derivative 2.0 were synthesized at the slow corner by
``make LANES=4 synth-part synth-top`` on commit 6a341a1, the top first
without the partition's timing view (``PART_VIEW_SLOW=``) and then, in the
layout of run ``first_pass_l4``, against the routed partition's slow view.
The RTL is that of release 1.1 with ``LSDM_LANES=4``. The figures below come
from the synthesis figures of each level (``synth.figures``), beside those
of release 1.0 (run ``release``).

============================  ============  ============  ============  ============
Figure                        lsdm_part     lsdm_part_l4  lsdm_top      lsdm_top_l4
============================  ============  ============  ============  ============
Standard cells                30,341        39,834        10,909        10,974
Flops                         11,813        15,407        4,534         4,550
SLVT cells                    3,375         4,671         121           134
Cell area (um2)               5,610.5       7,369.0       2,083.2       2,093.2
Macro area (um2)              1,719.9       1,719.9       partitions    partitions
Ceiling on cells              45,000        45,000        26,000        26,000
============================  ============  ============  ============  ============

The four-lane partition holds 39,834 cells against the estimate of about
39,700 (design review, item D2), 31% more than at three lanes, and the
flops grow by the same third as the contexts. The top's own logic does not
grow with the lane count: its 16 further flops are those of
``PARITY_SOURCE``. Both levels stay below their ceilings, which the
sign-off's size check holds to 1.5 times on the synthesized netlist; the
size check of ``lsdm_part_l4`` passed in run ``first_pass_l4``. The top's
figures without the partition's view were 10,969 cells and 2,091.8 um2.

A trial synthesis at four lanes with the partition's twelve scan chains of
three lanes gave 40,238 cells. The chain plan of the derivative (eleven
chains a partition, twelve for the top, specification section 12.7) changes
the partition's scan ports, and the count moved by 404 cells with them,
which is within the spread that synthesis settings alone give.

2 Worst paths
=============

The worst setup path of each synthesized netlist, timed with ideal clocks
and no wires (``make LANES=4 synth-paths``), is listed below.

.. include:: first_synthesis_l4.paths.rst

The synthesized netlist leaves high-fanout nets unbuffered, which placement
repairs, so these slacks say little about the lanes. Placement timing is the
judge (run ``first_placement_l4``).
