.. ---------------------------------------------------------------------------
.. release_2_0.rst    Run record: release 2.0 from a clean checkout
.. ---------------------------------------------------------------------------

==============================
Run release_2_0: release 2.0
==============================

1 Run
=====

``make signoff SIGNOFF_JOBS=6 OWN_JOBS=2 SIGNOFF_FLAGS=--release`` was run
in a fresh clone of commit cf64968 with an empty build folder. It started
at 19:24:03 and ended at 23:57:23 (4 h 33 min) with exit status 0. It
rebuilt the partition and the top of release 1.0 from the unchanged 1.0
scripts, ran the ECO of release 1.1 on the routed top, and, beside these
from the start, built both levels of derivative 2.0 in ``build/l4``. It
built the hand-off views of all three releases, ran the sign-off command
with its release bars on each partition and then on the three tops side by
side, and ran every own check of 1.0, 1.1 and 2.0, the three hash checks
and the protocol assertions at four lanes among them.

Every level gave SIGNOFF PASS with the release bars, as listed below.

==============  =====================================================================
Level           Verdict
==============  =====================================================================
lsdm_part       SIGNOFF PASS, 29 checks passed, record 17 of 17
lsdm_top        SIGNOFF PASS, 30 checks passed, record 19 of 19
lsdm_top_eco    SIGNOFF PASS, 32 checks passed (frozen, levels, goals and faults among
                them), record 19 of 19
lsdm_part_l4    SIGNOFF PASS, 29 checks passed (goals among them), record 17 of 17
lsdm_top_l4     SIGNOFF PASS, 31 checks passed (levels, goals and faults among
                them), record 18 of 18
==============  =====================================================================

The last lines of each level's report were these.

::

   SIGNOFF PASS lsdm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lsdm_part_l4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lsdm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lsdm_top_eco: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS lsdm_top_l4: 31 passed; not applicable: frozen, antenna, rebuilt

The sign-off of ``lsdm_part`` took 72 minutes and that of ``lsdm_part_l4``
111 minutes, side by side. The three tops then ran side by side, and their
DRC decks, which run on windows of the die, were most of their time
(122 minutes for ``lsdm_top``, 130 for ``lsdm_top_eco`` and 135 for
``lsdm_top_l4``).

The netlists, DEF files and parasitics of both derivative levels are
byte-identical to those of run ``first_pass_l4``, so its worst paths and
pictures hold for this run (sections 3 and 4). Only the GDS files differ,
in their time stamps. The 1.0 and 1.1 levels matched their recorded hashes
(``part-frozen``, ``top-frozen``, ``eco-frozen``).

2 Figures of derivative 2.0
===========================

The main figures of the derivative's release are listed below. Those that
rest on the SRAMs' typical view or on the partition's timing view are
estimates.

===============================  ==========================  ============================================
Figure                           Required                    Measured in run ``release_2_0``
===============================  ==========================  ============================================
Setup, partition                 slack >= 0 at SS            +39.8 ps, both modes (estimate)
Hold, partition                  slack >= 0 at FF            +9.7 ps, both modes (estimate)
Setup, top                       slack >= 0 at SS            +58.8 ps, both modes (estimate)
Hold, top                        slack >= 0 at FF            +12.5 ps, both modes (estimate)
Setup and hold, flat             slack >= 0                  +29.8 ps at SS, +10.4 ps at FF
Outline, partition               20,700 um2 at most          20,663 um2 (149.47 x 138.24 um)
Outline, block                   214,800 um2 at most         214,711 um2 (637.20 x 336.96 um)
Throughput                       32 amplitudes a cycle       32.00 with 4 lanes
Power at TT, workload            none                        32.24 mW partition, 261.26 mW block
                                                             (estimate)
Static IR drop                   0.8% and 2.2%               0.467% and 1.414% (estimate)
Mutants, partition, release      26 of 30, 14 of 20          29 of 30, 19 of 20 by the design's bench
Mutants, top, release            26 of 30, 14 of 20          30 of 30, 20 of 20
Coverage, partition              90% lines and branches      100% of 362 lines and 131 branches
===============================  ==========================  ============================================

The partition's two release survivors are the interval write meeting a step
read and the lookup's ``entry_valid`` held at 1 for ``loaded_mode``, which
only the partition benches present (run ``survivors_l4``). The power of the
partition moved from 32.26 to 32.24 mW with the new cases, within the 2%
of the record.

3 Own checks
============

Every own check of the three releases passed in the run, each after
refusing its bad cases. The figures of derivative 2.0 are listed below.
Those of 1.0 and 1.1 equal the ones of run ``release_1_1``.

=====================  ======================================================
Check                  Result at four lanes
=====================  ======================================================
``check-floorplan``    partition 17 of 17, top 22 of 22 items
``check-256x64``       no 256x64 macro in 27 netlists and DEF files
``slvt-share``         7.9% of 441,936 cells
``scan-check-part``    11 chains, 15,407 of 15,407 flops shifted
``scan-check-top``     100 chains, 127,806 of 127,806 flops shifted
``reset-x-final``      0 of 7 partition and 0 of 3 top control outputs
                       unknown after reset
``flat-timing``        setup +29.8 ps at SS, hold +10.4 ps at FF, both modes
``clock-slew``         67.4 ps at SS in the top, 57.8 ps in the partitions,
                       limit 75 ps
``latency``            4 and 6 cycles, as the model, after refusing the
                       model shifted by one cycle
``views-check``        LEF, Liberty, SDC and GDS of both levels read back
``pin-order``          420 top and 318 partition pins agree with DEF, LEF and
                       netlist
``assertions``         15 of 15 planted faults caught by their own
                       assertion, 12 of 12 bench runs passed with them
                       bound, 12 of 12 in the simulator
``ir-split``           0.467% and 1.414%, 1.881% of 3.0% over both levels
=====================  ======================================================

The flat timing of the derivative printed this table.

::

   mode   corner       WNS         TNS     WNS x       WNS       TNS     WNS x      fail/x    fail/x
   func   slow        29.8         0.0      47.0      24.8       0.0     116.7         0/0       0/0
   func   fast       216.1         0.0     411.9      10.4       0.0      43.3         0/0       0/0
   shift  slow       154.9         0.0    5392.2      24.8       0.0     116.7         0/0       0/0
   shift  fast       552.1         0.0    5670.9      10.4       0.0      43.3         0/0       0/0

4 Worst paths
=============

The worst paths of both derivative levels and of the flat timing were
generated by ``python3 scripts/path_table.py --build build/l4 --run
release_2_0 --part lsdm_part_l4 --top lsdm_top_l4`` from this run's sign-off
reports and flat timing. They equal those of run ``first_pass_l4``.

.. include:: release_2_0.paths.rst

The pictures below were drawn by ``make LANES=4 pictures`` from this run's
layouts, and are byte-identical to those committed with run
``first_pass_l4``.

.. image:: images/lsdm_top_l4_routed.png
   :width: 600
   :alt: routed four-lane top, two rows of four partitions around the spine

.. image:: images/lsdm_part_l4_routed.png
   :width: 400
   :alt: routed four-lane partition

5 Not run
=========

The run does not call the CI lanes or the protocol assertions at three
lanes, which CI runs.
