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

4 Worst paths
=============

The worst setup and hold path of each level and of flat timing, in both
modes, is listed below. The table was generated by
``scripts/path_table.py --build BUILD --run release`` from this run's
reports: the sign-off's ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``
of each level at SS, TT and FF, and the flat timing's ``MODE.slow.rpt`` and
``MODE.fast.rpt``. Each row is the worst over the corners. Levels count the
cells between the launching register or port and the endpoint, and the
largest stages include the launching register's clock-to-output.

.. Generated by scripts/path_table.py from the reports of run release.

=========  =====  ===========  =====================================================  =======================================================  ==========  ======  ===============================================
Level      Mode   Check        Startpoint                                             Endpoint                                                 Slack (ps)  Levels  Largest stages (ps)
=========  =====  ===========  =====================================================  =======================================================  ==========  ======  ===============================================
lsdm_part  func   setup, SS    g_lane[1].u_lane.stage1_interval[7]                    g_lane[1].u_lane.stage2_unit[13]/D                       +36.8       24      XNOR2x2 57.7, FAx1 51.4, SDFHx4 clock-to-Q 50.6
lsdm_part  func   hold, FF     g_lane[1].u_lane.stage1_interval[17]                   g_lane[1].u_lane.stage4_interval[0]/SI                   +9.8        0       SDFHx4 clock-to-Q 30.7
lsdm_part  shift  setup, SS    cfg_wdata[43]                                          config_high_data[11]/D                                   +5725.4     3       BUFx4 70.0, BUFx2 58.7, BUFx2 26.8
lsdm_part  shift  hold, FF     g_lane[1].u_lane.stage1_interval[17]                   g_lane[1].u_lane.stage4_interval[0]/SI                   +9.8        0       SDFHx4 clock-to-Q 30.7
lsdm_top   func   setup, SS    map_ready                                              u_assembler.queue_count[1]/D                             +25.0       9       BUFx2 43.9, BUFx4 43.8, AO32x1 41.7
lsdm_top   func   hold, FF     u_reset.u_reg_sync.stage1                              u_reset.u_reg_sync.stage2/SI                             +12.5       0       SDFHx4 clock-to-Q 26.3
lsdm_top   shift  setup, SS    u_reg_port.hold_wdata[6]                               u_control.config_word[31]/D                              +214.8      9       FAx1 105.8, FAx1 95.4, SDFHx1 clock-to-Q 93.6
lsdm_top   shift  hold, FF     u_reset.u_reg_sync.stage1                              u_reset.u_reg_sync.stage2/SI                             +12.5       0       SDFHx4 clock-to-Q 26.3
flat       func   setup, slow  map_ready                                              u_assembler.queue_count[1]/D                             +14.9       9       BUFx2 43.5, BUFx4 43.4, AO32x1 42.5
flat       func   hold, fast   g_part[0].u_part/g_lane[1].u_lane.stage1_interval[17]  g_part[0].u_part/g_lane[1].u_lane.stage4_interval[0]/SI  +10.1       0       SDFHx4 clock-to-Q 31.0
flat       shift  setup, slow  u_reg_port.hold_wdata[6]                               u_control.config_word[31]/D                              +203.5      9       FAx1 108.0, FAx1 96.1, SDFHx1 clock-to-Q 94.2
flat       shift  hold, fast   g_part[0].u_part/g_lane[1].u_lane.stage1_interval[17]  g_part[0].u_part/g_lane[1].u_lane.stage4_interval[0]/SI  +10.1       0       SDFHx4 clock-to-Q 31.0
=========  =====  ===========  =====================================================  =======================================================  ==========  ======  ===============================================

The paths are limited as follows.

* Partition setup, ``func``: the first multiply of the lane's step, the
  interval times the reciprocal into ``stage2_unit``. It is one stage of
  the lane's four-cycle recurrence (specification, section 6.1), 24 cells
  of a carry-save tree and its final adder, mostly SLVT.
* Partition setup, ``shift``: an input port against its 4 ns budget at the
  100 MHz shift clock, far from any limit.
* Partition hold, both modes: a scan connection from
  ``stage1_interval[17]`` straight to the scan input of
  ``stage4_interval[0]``, with no cell between. The scan input is timed in
  both modes, so the figure is the same.
* Top setup, ``func``: ``map_ready`` against its 470 ps input budget, which
  is counted from the mean clock arrival. The constraints take it at the
  register nearest that mean (``u_splitter.g_buffer[0].word[10]``, 663.9 ps
  in the report), and the assembler's queue counter is clocked at 564.1 ps,
  so the path loses about 100 ps to the counter's early clock. It also
  carries the input buffer and two hold buffers (``hold6794`` and
  ``hold6793``, 71.9 ps together).
* Top setup, ``shift``: the 941 ps maximum delay of the ``reg_clk`` to
  ``dsp_clk`` crossing, on the parity bit (``config_word[31]``) that the
  control unit forms from the written word through full-adder sums. The maximum delay does not
  change with the shift clock.
* Top hold, both modes: the scan connection from the first to the second
  stage of the ``reg_clk`` reset synchronizer, with no cell between.
* Flat setup, ``func``: the same ``map_ready`` path, 10.1 ps worse than in
  the top's own sign-off, since the counter's clock arrives at 554.8 ps in
  the flat run.
* Flat setup, ``shift``: the same crossing as in the top.
* Flat hold, both modes: the partition's lane scan connection, in every
  partition at +10.1 ps.

5 Netlist proofs
================

The sign-off's ``equiv`` and ``rtl`` checks passed at both levels. Their
items, from each level's ``report.json``, are below.

::

   lsdm_part equiv  11813 of 11813 registers' next states proved equal to the synthesised netlist
                    277 of 277 macro inputs proved equal to the synthesised netlist
   lsdm_part rtl    11609 of 11813 registers' next states proved equal to the RTL
                    0 differences from the RTL in 64 random runs of 20000 cycles
                    not a full proof: 204 of 35854 compare points rest on 20000 random cycles
   lsdm_top  equiv  4534 of 4534 registers' next states proved equal to the synthesised netlist
                    1360 of 1360 macro inputs proved equal to the synthesised netlist
   lsdm_top  rtl    4534 of 4534 registers' next states proved equal to the RTL
                    1360 of 1360 macro inputs proved equal to the RTL

Every check notes that it compared only with ``scan_en`` at 0. The 204
points in the partition's ``rtl/points.txt`` are all undecided register
next states: ``stage2_unit`` bits 19 to 0 and ``stage3_bound1`` to
``stage3_bound3`` bits 19 to 4 in each of the three lanes. The
``points.txt`` of the other three checks are empty. The README, section
5.1, gives what each proof covers.

6 Not run
=========

No chip-level router placed the abstracts. Sign-off was not run on the
hand-off views themselves. The stand-alone constraints were compared with
the project's on the final netlists, as run ``views`` describes.
``make signoff`` does not run ``make equiv-part``, so this run did not
prove the synthesized or placed partition netlists with it. CI's run of
the same commit beside it did (run ``ci_time``).
