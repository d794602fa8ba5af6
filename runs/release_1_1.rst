.. ---------------------------------------------------------------------------
.. release_1_1.rst    Run record: release 1.1 from a clean checkout
.. ---------------------------------------------------------------------------

==============================
Run release_1_1: release 1.1
==============================

1 Run
=====

``make signoff SIGNOFF_JOBS=7 OWN_JOBS=2 SIGNOFF_FLAGS=--release`` was run
in a fresh clone of commit a053d76 with an empty build folder. It started
at 08:12:54 and ended at 11:34:33 (3 h 22 min) with exit status 0. It
rebuilt the partition and the 1.0 top from the unchanged 1.0 scripts, ran
the ECO on the routed top, built the hand-off views of 1.0 and 1.1, ran
the sign-off command with its release bars on the partition and then on
the top and the ECO'd top side by side, and ran every own check of both
releases.

Every level gave SIGNOFF PASS with the release bars, as listed below.

==============  =====================================================================
Level           Verdict
==============  =====================================================================
lsdm_part       SIGNOFF PASS, 29 checks passed, record 17 of 17
lsdm_top        SIGNOFF PASS, 30 checks passed, record 19 of 19
lsdm_top_eco    SIGNOFF PASS, 32 checks passed (frozen, levels, goals and faults
                among them), record 19 of 19
==============  =====================================================================

The last lines of each level's report were these.

::

   SIGNOFF PASS lsdm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lsdm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  frozen       7 of 7 items passed, 220 s
           note: clock_tree: frozen.except allows 16 changes
   PASS  equiv        6 of 6 items passed, 1258 s
   PASS  drc          3 of 3 items passed, 5700 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       3 of 3 items passed, 1111 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lsdm_top_eco: 32 passed; not applicable: antenna, rebuilt

The netlists, DEF files and parasitics of all three levels, and the ECO's
synthesized netlist, are byte-identical to those of the development build
of run ``eco_parity``, so the figures and worst paths of that record hold
for this run. The ECO level's record gives setup +24.0 ps, hold +12.5 ps,
240.96 mW and 18,626 cells, as in run ``eco_parity``.

The picture below shows the spine of the ECO'd top around the new cells.
It was drawn by ``make picture-eco`` from the DEF of run ``eco_parity``,
which is byte-identical to this run's.

.. image:: images/lsdm_top_eco_spine.png
   :width: 600
   :alt: spine of the ECO'd top with the new cells and rerouted nets

2 Own checks
============

Every own check of both releases passed in the run, each after refusing
its bad cases. The figures that they printed are listed below.

======================  ==================================================
Check                   Result
======================  ==================================================
check-floorplan         partition 17 passed, top 22 passed, 0 failed
check-256x64            no 256x64 macro in 26 files of 1.0, 3 of 1.1
slvt-share              8.2% of all cells, in 1.0 and in 1.1
scan-check-part         12 chains, 11,813 flops, 0 faults
scan-check-top          100 chains, 99,038 flops, 0 faults
scan-check-eco          100 chains, 99,054 flops, 0 faults
reset-x-final           0 of 7 (partition) and 0 of 3 (top) control
                        outputs unknown after reset
reset-x-eco             0 of 3 control outputs unknown after reset
flat-timing             setup +14.9 ps (func, SS), hold +10.1 ps (FF)
flat-timing-eco         setup +14.5 ps (func, SS), hold +10.1 ps (FF)
clock-slew              worst 62.6 ps at the top, 61.7 ps in the
                        partition, limit 75 ps
clock-slew-eco          as clock-slew, over 123,440 pins of the flat top
latency                 192 lookups and 16 swaps as specified
latency-eco             192 lookups and 16 swaps as specified
views-check             LEF, Liberty, SDC and GDS read back
views-check-eco         LEF, Liberty, SDC and GDS read back
pin-order               every pin order agrees with its DEF, LEF, netlist
pin-order-eco           420 signal pins, order equal to 1.0
part-frozen             25 of 25 partition files as in 1.0
ir-split, ir-split-eco  0.496% + 1.732% = 2.228% of 3.0%
======================  ==================================================

The ECO's flat timing printed this table.

::

   mode   corner       WNS         TNS     WNS x       WNS       TNS     WNS x      fail/x    fail/x
   func   slow        14.5         0.0      88.1      22.5       0.0     101.1         0/0       0/0
   func   fast       205.9         0.0     423.1      10.1       0.0      36.7         0/0       0/0
   shift  slow       151.6         0.0    5395.1      22.5       0.0     101.1         0/0       0/0
   shift  fast       543.8         0.0    5682.1      10.1       0.0      36.7         0/0       0/0

3 Worst paths
=============

The worst paths of release 1.1 are those of run ``eco_parity``
(``runs/eco_parity.rst``, section 4), since the run's netlists and
parasitics are byte-identical to that build's.

4 First attempt
===============

The same command was first run on commit c5fc18c, from 05:05. It gave
SIGNOFF PASS for ``lsdm_part`` and ``lsdm_top``, and 30 checks of
``lsdm_top_eco`` passed with none failed, but the end of the session
stopped it while the ECO level's planted faults and record check and the
ECO's own checks were still running. Commits after c5fc18c changed the
assertion runs, which ``make signoff`` does not call, and records and
documents, so the complete run above was made on the landed commit
unchanged.

5 Not run
=========

The run does not call the assertion runs or the CI lanes. It took
3 h 22 min, longer than the 2 h 40 min expected, because the ECO's
own checks run one at a time after those of 1.0.
