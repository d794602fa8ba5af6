.. ---------------------------------------------------------------------------
.. make_signoff.rst    make signoff from a clean checkout
.. ---------------------------------------------------------------------------

==================================
make signoff from a clean checkout
==================================

1 Runs
======

``make signoff SIGNOFF_JOBS=8 OWN_JOBS=3`` was run in a fresh clone with an
empty build folder, with the layout at its usual four threads. It rebuilds
both levels from synthesis to GDS, runs the whole sign-off of the partition
and of the top, and then the project's own checks. These runs make up run
``make_signoff``.

=====  ==========  ========  ===============================================
Run    Commit      Folder    Result
=====  ==========  ========  ===============================================
1      a9bee88     clone     stopped by make after 3 minutes, no sign-off
2      978aa14     clone     SIGNOFF PASS at both levels, own checks pass
=====  ==========  ========  ===============================================

2 Build order
=============

Run 1 failed before its first sign-off.

::

   bash: line 1: build/lsdm_part/logs/gds.log: No such file or directory
   make[1]: *** [flow/layout.mk:233: build/lsdm_part/final.gds] Error 1
   sha256sum: build/lsdm_part/lsdm_part.fast.lib: No such file or directory
   make[1]: *** [flow/layout.mk:222: build/lsdm_top/6_scan.stamp] Error 1

The rule for the final DEF, netlist and parasitics had no prerequisite, so
make took them as made and merged the GDS before the partition was laid out.
The top's route stages named the partition's views only in their content
stamps and not as prerequisites, and the slow view's name was set after the
layout rules had been expanded, so it was left out of those stamps. The top's
synthesis and layout also read the slow view only where an earlier build had
left one, so a clean build would have given a different top from the build
of the targets table.

Commit 978aa14 makes the final files depend on the final database, each
route stage on its input files, and the top's synthesis and layout on the
slow view, which is now set before the layout rules. CI does not route the
partition, so it builds the top with the view left empty. The same commit
passed CI on a fresh clone, 14 passed and 0 failed.

3 Sign-off
==========

Both levels ended as follows in run 2.

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lsdm_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

   PASS  drc          3 of 3 items passed, 3863 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lsdm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared each level's figures with the recorded ones of run
``signoff_runs`` and found them within its tolerance. The lock check, which
was not applicable in the runs of ``signoff_runs``, passed at both levels.
The partition's mutant check reads 19 of 20 control mutants caught by the
top-level bench alone and 20 of 20 with the partition's lookup bench, as
before. The partition took 47 minutes and the top 64 minutes at eight jobs,
and the whole of ``make signoff`` took 2 hours 54 minutes and exited with 0.

4 Comparison with the targets table
===================================

The netlists, DEF files and parasitics of both levels, and the partition's
three timing views and abstract, are byte-identical to those of the build of
the targets table (commit 1ea85ab). The partition's GDS differs only in its
time stamps, and a layout comparison of the two files finds them identical.
The figures of the targets table and of the own checks of run
``signoff_runs`` are compared below with those of run 2.

==============================  ========================  ===================
Target                          Builds of 1ea85ab         Run 2 (978aa14)
==============================  ========================  ===================
Setup and hold, partition       +37.9 ps, +9.9 ps         +37.9 ps, +9.9 ps
Setup and hold, top             +69.6 ps, +13.2 ps        +69.6 ps, +13.2 ps
Flat setup and hold             +27.9 ps, +10.1 ps        +27.9 ps, +10.1 ps
Utilization, start and placed   53.16%, 53.92%            53.16%, 53.92%
Channels                        11.664 um                 11.664 um
SLVT share, routed              10.4% of 331,354 cells    10.4% of 331,354
SLVT share, placed              13.5% and 2.4%            13.5% and 2.4%
IR drop, partition              0.49%, 0.50%              0.49%, 0.50%
IR drop, top                    1.75%, 1.67%              1.75%, 1.67%
IR split                        2.245% of 3%              2.245% of 3%
Scan chains, partition          12, 11,813 flops          12, 11,813 flops
Scan chains, block              100, 99,038 flops         100, 99,038 flops
Control outputs unknown         0 of 7, 0 of 3            0 of 7, 0 of 3
No 256x64                       26 files                  26 files
Latencies                       192 lookups, 16 swaps     192 lookups, 16 swaps
Throughput                      24.00 a cycle             24.00 a cycle
Power, top                      243 mW                    243 mW
==============================  ========================  ===================

Every own check refused its bad case before its verdict counted.
