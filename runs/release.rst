.. ---------------------------------------------------------------------------
.. release.rst    Run record: release 1.0 from a clean checkout
.. ---------------------------------------------------------------------------

==========================
Run release: release 1.0
==========================

1 Run
=====

``make signoff SIGNOFF_JOBS=8 OWN_JOBS=3 SIGNOFF_FLAGS=--release`` was run
in a fresh clone of commit dcbecf5 with an empty build folder. It started
at 22:05 and ended at 00:10 (2 hours 5 minutes), with CI's run of the same
commit beside it for its first 18 minutes. It rebuilt both levels, the
GDS, the abstracts and every hand-off view, ran the sign-off command with
its release bars on the partition and then on the top, and ran every own
check beside the top's sign-off. It exited 0.

::

   SIGNOFF PASS lsdm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lsdm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   ir-split: 2.228% of 3.0% over 2 levels, 0 misses

An earlier start on commit e358068 was stopped after four minutes, when
CI's run of the commit before it showed that the sign-off's mutant check
could not build the assertion bench (run ``ci_time``). That bench was taken
out of the sign-off configurations before this run.

2 Changes since run make_signoff
================================

The classes of change that this run rests on are listed below, each with
its own record.

==============================  ===========================================  ===============
Change                          Effect                                       Record
==============================  ===========================================  ===============
Die-area goals in the limits    both outlines within their goals             this run
Clock transition limit, 75 ps   new tree structure at the top, fixed SRAM    clock_tree,
                                clock buffers in the partition               clock_slew
Protocol assertions             15 assertions, each caught its own fault     assertions
Estimates marked                README, specification, integration notes     this run
CI in four lanes                18 min 22 s, from 38 to 57 min               ci_time
Hand-off views and pin order    every view read back, pin order checked      views
Placed netlist proved           the globally placed partition netlist        ci_time
==============================  ===========================================  ===============

The figures before and after are listed below (setup at SS, hold at FF,
extracted, in ps).

====================================  ==================  ==================
Figure                                make_signoff        release
====================================  ==================  ==================
Partition setup / hold                +37.9 / +9.9        +36.8 / +9.8
Top setup / hold                      +69.6 / +13.2       +25.0 / +12.5
Flat setup / hold                     +27.9 / +10.1       +14.9 / +10.1
Worst clock pin, flat top, SS         143.6 (not met)     62.6
Partition cells routed                39,054              39,139
Top cells routed                      18,922              18,517
IR drop, partition / top              0.50% / 1.75%       0.50% / 1.73%
Power, partition / block (mW)         30.04 / 243.4       29.75 / 240.9
SLVT share, routed                    10.4%               8.2%
Top DRC check time (s)                3,863               4,451
====================================  ==================  ==================

The top lost 45 ps of setup slack and flat timing 13 ps. The top's clock
roots now stand at the foot of the middle channel with a buffer halfway up
each trunk, and the tree and its repair are built from the arrivals that
this gives. Both still meet the period with the 28 ps uncertainty and 5%
OCV taken.

3 Own checks
============

Every own check refused its bad cases first and then passed on the build.

==================  =================================================================
Check               Result
==================  =================================================================
check-floorplan     17 and 22 passed, 0 failed; 53.16% at the start, channels 11.664 um
check-256x64        none in 26 netlists and DEFs
slvt-share          8.2% of 331,629 cells
scan-check-part     12 chains, 11,813 of 11,813 scan flops, 0 faults
scan-check-top      100 chains, 99,038 of 99,038 scan flops, 0 faults
reset-x-final       0 control outputs unknown after reset at both levels
flat-timing         met in both modes at SS and FF
clock-slew          PASS, worst 62.6 ps at SS, 0 pins over 75 ps
latency             4 cycles on 192 lookups, 6 cycles on 16 swaps
views-check         every view of both levels read back; LEF, Liberty, SDC, GDS pass
pin-order           420 and 320 signal pins, 0 misses
ir-split            2.228% of 3%
==================  =================================================================

4 Not run
=========

No chip-level router placed the abstracts. Sign-off was not run on the
hand-off views themselves. The stand-alone constraints were compared with
the project's on the final netlists, as run ``views`` describes.
