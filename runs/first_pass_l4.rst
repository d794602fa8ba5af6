.. ---------------------------------------------------------------------------
.. first_pass_l4.rst    First full pass of the four-lane derivative
.. ---------------------------------------------------------------------------

=============================================
First full pass of the four-lane derivative
=============================================

1 Runs
======

Both levels of derivative 2.0 were built from synthesis to GDS and their
hand-off views by ``make LANES=4 final-part final-top views`` in
``build/l4``, with scan chains, clock trees, routing and the hold ECO of the
1.x flow. Each level was then signed off in both modes at SS, TT and FF
(``signoff run signoff/lsdm_part_l4.toml`` and ``lsdm_top_l4.toml``, with
``--record``), and every own check of 1.x was run at four lanes
(``make LANES=4`` with the targets of README section 2). The RTL is that of
commit 6a341a1.

=====  ========  ============  =====================================================
Run    Commit    Level         Result
=====  ========  ============  =====================================================
1      6a341a1   lsdm_part_l4  27 of 28 checks passed, ``record`` had no row yet
2      6a341a1   lsdm_part_l4  SIGNOFF PASS, 27 checks, figures recorded
3      6a341a1   lsdm_top_l4   ``electrical`` failed on one slew, stopped after 16
                               checks
4      6e5b760   lsdm_top_l4   SIGNOFF PASS, 30 checks, figures recorded
=====  ========  ============  =====================================================

Runs 1 and 2 signed off the same partition database. The partition took
87 minutes in run 1 at six jobs and 65 minutes in run 2 at ten, and the top
105 minutes in run 4 at eight, each beside other work (CI among it).

2 Partition
===========

The partition routed with no router violation, at +29.8 ps at SS and
+10.4 ps hold at FF in the layout's own timing, with 52,871 cells. Run 2
ended as follows.

::

   PASS  slack        36 of 36 items passed, 383 s
   PASS  coverage     3 of 3 items passed, 1602 s
   PASS  bench        15 of 15 items passed, 2192 s
   PASS  drc          3 of 3 items passed, 2501 s
   PASS  ir           2 of 2 items passed, 3781 s
   PASS  mutants      2 of 2 items passed, 3783 s
   PASS  gatesim      24 of 24 items passed, 3914 s
   SIGNOFF PASS lsdm_part_l4: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its main figures are setup +39.8 ps at SS and hold +9.7 ps at FF in both
modes, 32.26 mW at TT in the workload (of which 22.44 mW are the SRAMs),
and a static drop of 0.467% against the partition's share of 0.8%. Lines and
branches are covered to 100%. The mutant check caught 28 of 30 drawn
mutants, and 19 of 20 in control logic by the top-level bench alone (20 of
20 with the partition's lookup bench), against bars of 26 and 14. Two
mutants survived, and they stay open (section 5). The ``rtl`` check left 274 of 46,636 compare points to 20,000
random cycles, the lane product registers as at three lanes.

3 Top
=====

The first sign-off of the top (run 3) failed its ``electrical`` check on
one pin at SS in both modes, and was stopped once the failure was read.

::

   FAIL  electrical   11 of 13 items passed, 608 s
           fail slew/func/SS: 1 pins over; worst hold9595/A 0.3313 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst hold9595/A 0.3313 ns (at most 0.32)

The pin is the input of the hold buffer in front of ``scan_out[62]``, the
output of chain 7 of partition 5. The partition's scan output leaves its pin
at the spine, and the top's output buffer there (``output6021``, BUFx2)
drives about 190 um of wire to the hold buffer beside the port on the south
edge, 31.6 fF. The layout's extraction gave this net 278 ps at SS, under the
limit, and the sign-off's own extraction 331 ps, about a fifth more, so no
stage of the flow had repaired it. Commit 6e5b760 adds a scripted stage
after the hold ECO of the routed top (``flow/eco_slew.tcl``, stage
``11_slew``) that repairs every net within 20% of its slew limit at SS on
the extraction. It resized the one driver to the SLVT BUFx2 (207 ps in the
layout) and left every other cell and the timing of the top unchanged
(setup +46.1 ps, hold +12.7 ps in the layout). The partitions and every
stage before it are byte-identical to those of run 3.

Run 4 signed off the repaired top. Its checks ended as follows.

::

   PASS  electrical   13 of 13 items passed, 250 s
   PASS  slack        36 of 36 items passed, 252 s
   PASS  bench        16 of 16 items passed, 1953 s
   PASS  ir           2 of 2 items passed, 2790 s
   PASS  drc          3 of 3 items passed, 5350 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 965 s
   SIGNOFF PASS lsdm_top_l4: 30 passed; not applicable: frozen, antenna, rebuilt, record

Its main figures are setup +58.8 ps at SS and hold +12.5 ps at FF in both
modes (estimates, on the partition's views), 261.46 mW for the block at TT in the workload with each partition at the
32.26 mW of run 2, of which the top's own cells take 3.37 mW, and a static
drop of 1.39% (VDD) and 1.41% (VSS) against the top's share of 2.2%
(estimates). The closer M7 straps brought the top's drop down from 1.73% at
three lanes. The three planted faults of the 1.1 control unit were all
caught. The top-level
bench measured 32.00 amplitudes a cycle with ``map_ready`` held high in the
workload run (goal ``bench_amps_per_cycle`` at least 32) and four lanes from
``INFO`` (goal ``bench_lanes``). The bench runs took 82 seconds together,
above the sign-off's advice of 40 seconds, which makes its gate simulations
and mutants slow. Lines and branches are covered to 100%. The mutant check
caught 29 of 30 drawn mutants. The one survivor inverts ``loaded_mode`` of
one partition's lookup, which only the partition's lookup bench sees, as in
release 1.0 (README, section 6).

The worst paths of both levels and of flat timing are listed below. The
table was generated by ``scripts/path_table.py --build build/l4 --run
first_pass_l4 --part lsdm_part_l4 --top lsdm_top_l4`` from the sign-off's
timing reports of runs 2 and 4 and the flat timing of the own checks.

.. include:: first_pass_l4.paths.rst

The partition's setup is limited by the lane's first multiply,
``stage1_interval`` times the reciprocal into ``stage2_unit``, as at three
lanes, at +39.8 ps against +36.8 ps in release 1.0. The top's setup is
limited by ``map_ready`` into the assembler (risk 2 of the change), at
+58.8 ps against +25.0 ps at three lanes, now into the slot count
``available`` and not the queue count. Flat timing is limited by the same
lane path in partition 1 at +29.8 ps. Hold in every case is a scan
connection with no cell between two flops.

.. image:: images/lsdm_top_l4_routed.png
   :width: 600
   :alt: routed four-lane top, two rows of four partitions around the spine

.. image:: images/lsdm_part_l4_routed.png
   :width: 400
   :alt: routed four-lane partition

4 Own checks
============

Every own check of 1.x ran at four lanes and passed, each after refusing its
bad case. The figures are listed below.

=====================  ======================================================  ==============
Check                  Result at four lanes                                    Limit
=====================  ======================================================  ==============
``check-floorplan``    partition 17 of 17, top 22 of 22 items; start 53.35%,   53% +- 1,
                       channels 11.664 um, spine 51.84 um, 1.89:1              12 um, 2:1
``check-256x64``       no 256x64 in the 27 netlists and DEF files              none
``slvt-share``         7.9% of 441,936 cells of eight partitions and the top   35%
``scan-check-part``    11 chains, 15,407 of 15,407 flops shifted               every chain
``scan-check-top``     100 chains, 127,806 of 127,806 flops shifted            every chain
``reset-x-final``      0 of 7 partition and 0 of 3 top control outputs         0
                       unknown after reset, routed netlists
``flat-timing``        setup +29.8 ps at SS, hold +10.4 ps at FF, both modes   0
``clock-slew``         67.4 ps at SS in the top, 57.8 ps in the partitions,    75 ps
                       52.1 ps at TT, 45.9 ps at FF
``latency``            4 cycles on 256 lookups, 6 on 16 swaps, as the model    5 and 8
``views-check``        every view of both levels read back                     \-
``pin-order``          420 top and 318 partition pins agree with DEF, LEF      \-
                       and netlist
``ir-split``           0.467% and 1.415%, 1.882% over both levels              3%
=====================  ======================================================  ==============

The checks of the top were run again on the repaired top of run 4, with the
same results. The three hash checks of releases 1.0 and 1.1 passed on a
rebuild of both from commit 6e5b760 (README, section 8).

5 Open
======

Both levels passed their sign-off in this pass, and no row stands in
``signoff/pending``. What the pass leaves open is listed below.

* The two passes were separate runs of the command and of the own checks,
  not one ``make signoff`` from a clean checkout, which has not been run
  with the derivative.
* The outlines are not yet locked as die-area goals.
* Two drawn mutants of the partition survive. ``g_slot[12].interval[6]``
  of the lookup stuck at 0 is not seen because every row of the cases has
  R0 = 2^19, so bits below 19 of a loaded interval are never set, and a case
  with other values of R0 in [2^19, 2^20) is needed. ``step_read`` stuck at 0
  in the interval table's write grant is not seen because the top refuses
  interval writes while any group runs, so no write meets a step read at the
  partition. One top mutant survives, the lookup's ``loaded_mode``, which
  only the partition's lookup bench sees, as in release 1.0.
* The bench's runs take 82 (top) and 92 (partition) seconds together at four lanes, above the
  sign-off's advice of 40 seconds.
* The layout's extraction gave the top's long net a fifth less slew than the
  sign-off's. The top's slew stage covers it with a margin of 20%, and the
  partition has no such stage.
* The ``rtl`` check of the partition rests 274 of its 46,636 compare points
  on random simulation, the lane product registers as at three lanes.
* Every power, IR and SRAM timing figure is an estimate, as in release 1.x.
