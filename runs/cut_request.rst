.. ---------------------------------------------------------------------------
.. cut_request.rst    Run record: request cut by both resets
.. ---------------------------------------------------------------------------

============================================
Run cut_request: request cut by both resets
============================================

1 Fault
=======

The register port's ``answered`` flop, added in run ``held_requests``,
records that a held request has been acknowledged, so that no reset starts
it again. It was set whenever the access finished (``finish``), also in the
first cycle of the port's own ``reg_clk`` reset, where the reset branch holds
``reg_ack`` low. A request whose access had started in the cycle before
``reg_rst_n`` fell finished in exactly that cycle, about four ``reg_clk``
cycles later, when its acknowledge came back through the synchronizer. The
host never saw ``reg_ack``, and yet the port took the request as answered.
If a ``dsp_clk`` reset then cleared the control before the port answered
again, the port raised ``reg_ack`` after both resets with no access. A write
was lost (``READ_PART`` read 0 instead of 2, ``CTRL`` stayed 0 after a write
of 5, and ``FLAGS.unmapped`` stayed clear), and a read returned the data of
before the reset. The interface specification (section 2.1) requires a
request that was not acknowledged before a reset to be carried out from its
start after it.

The flop is now set only with ``finish && !reset``, in the cycle where
``reg_ack`` itself rises (commit 3e03f39). The flop was the only place where
a record of an acknowledge could be taken without the acknowledge. The
control's side of the crossing clears its acknowledge and its ``armed`` flag
in its own reset branch.

2 Test before and after
=======================

The top bench of held requests (``tests/benches/lsdm_reg_reset_tb.sv``) has
a fifth run, ``cut_request``. A request is raised 0.3 ns after a ``reg_clk``
edge, one of a write of 2 to ``READ_PART``, a write of 5 to ``CTRL``, a
write to the unmapped address 0x336E and a read of ``READ_PART``.
``reg_rst_n`` falls 0.5 to 37.9 ns after it in steps of 1.7 ns, and
``dsp_rst_n`` falls 3.1 to 49.1 ns after that, both for the minimum of 32
ns. The host holds ``reg_req`` until ``reg_ack``. Each of the 92 cases
checks that ``reg_ack`` rises once, and reads back ``READ_PART``, ``CTRL``
and ``FLAGS``. An access acknowledged after the ``dsp_clk`` reset must have
taken effect after it, and a read must return the value after the resets.
An access acknowledged earlier must leave the values that the reset leaves.

The bench was built with Verilator, as the sign-off's bench checks build it,
and run with ``+period_ns=0.941`` on the RTL before the mend (commit
dbc5b4d) and after it (commit 3e03f39), with the results below.

==============  =====  ===========================  ===========  ============
Run             Lanes  Before                       After        Time, after
==============  =====  ===========================  ===========  ============
cut_request     3      FAIL, 16 errors              pass         1.1 s
cut_request     4      FAIL, 16 errors              pass         1.4 s
dsp_reset_held  3, 4   pass                         pass         0.4, 0.5 s
reg_reset_held  3, 4   pass                         pass         0.5, 0.6 s
staging         3, 4   pass                         pass         0.3, 0.4 s
after_reset     3, 4   pass                         pass         0.2, 0.3 s
==============  =====  ===========================  ===========  ============

The first failing line was the same at both lane counts::

   BENCH FAIL at 1364.370 ns: unmapped write, reg_clk reset 0.5 ns after the
   request, dsp_clk reset 21.5 ns later, FLAGS: 0002 reads 00000000,
   expected 00000010

Each of the four accesses failed in four cases. A finer sweep on the old RTL,
not kept, showed the window: ``reg_rst_n`` falling up to 7.5 ns after the
request, and ``dsp_rst_n`` from about 6 to 14 ns up to 50 to 60 ns after
that. Twenty of the 92 cases lie in it. On the mended RTL, 21 cases are
acknowledged after the resets and 71 before the ``dsp_clk`` reset ends.

3 Layout
========

Both tops were laid out again from the mended RTL. The partitions have no
register port, and their netlists, DEF files and parasitics are
byte-identical to those of releases 1.0 and 2.0.

The three-lane top routed with its settings unchanged. The four-lane top,
with the place density of 0.55 that both tops had used, stopped at its final
global route::

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   M4             1439022        277452           19.28%             1 /  0 /  1
   [INFO GRT-9011] Tightest area (329.5, 150.5) (331.7, 152.8) um: 101% of what detailed routing can fill
   Error: route_global.tcl, 69 Global route: 1 gcell edges over capacity

The edge, at x 304.4 um and y 151.1 um, lies in the first rows above the
spine's lower edge band, east of the middle of partition 5. Its 21 nets run
horizontally on M4 between the south row's output words and their spine
multiplexers (``AO332`` and ``AO221`` cells at x 303 to 356 um), most of
them through inverters that the first repair had put 20 to 100 um away
in the same rows. An earlier layout of the four-lane top in development
had its tightest area at the same place (96%). A trial of the placer's
routability mode at 0.55 ended with the same congestion figures and was
not kept. The
four-lane top now places at a density of 0.45, so that those cells spread
over more rows (``flow/top_settings_l4.tcl``). The three-lane top keeps 0.55.
The results are listed below.

==========================  ==================  ==================
Figure, four-lane top       Density 0.55        Density 0.45
==========================  ==================  ==================
Overflow, final route       1 edge              0
Tightest area               101%                96%
Setup at the first route    -24.6 ps            -7.1 ps
Setup at sign-off           not routed          +10.9 ps
==========================  ==================  ==================

The layout's own figures of the tops are listed below against run
``held_requests``. The slack figures are the sign-off's, with extracted
parasitics and the partitions' timing views, so they are estimates.

========================  ====================  ==================  ====================  ==================
Figure                    Three lanes, before   Three lanes, now    Four lanes, before    Four lanes, now
========================  ====================  ==================  ====================  ==================
Flops of the top          4,551                 4,551               4,551                 4,551
Routed cells of the top   19,634                19,023              19,614                19,617
Cell area of the top      3,270 um2             3,196 um2           3,267 um2             3,291 um2
Setup slack at SS         +84.3 ps              +89.1 ps            +40.8 ps              +10.9 ps
Hold slack at FF          +13.4 ps              +12.5 ps            +12.6 ps              +13.9 ps
Overflow, global route    0                     0                   0                     0
DRC violations            0                     0                   0                     0
========================  ====================  ==================  ====================  ==================

The four-lane top's worst setup path now runs from ``map_ready`` to
``u_assembler.available[0]`` (+10.9 ps, +2.8 ps flat). The routed tops are
shown below.

.. image:: images/cut_request_top_routed.png
   :width: 600
   :alt: routed three-lane top of run cut_request

.. image:: images/cut_request_top_l4_routed.png
   :width: 600
   :alt: routed four-lane top of run cut_request

The west and east pins of both tops moved with the new placement, and the
pin orders of the integration notes were written again from these layouts.

4 Sign-off record
=================

The record check holds the main figures of each level within 2% of
``runs/signoff.csv`` (a slack within 2% of the period). The four-lane top's
setup slack fell by 29.9 ps and the three-lane top's cell area by 2.2%, so
the figures of both tops were written again (commit e35e691) with
``--record`` and ``--only size,placement,routing,power,slack,constrained,exceptions``
on the development build of the same layouts. There the partitions had been
laid out again after their runs, so the tops' power check counted them
without power (3.09 mW for the three-lane block), and the four-lane run
found no patched bench for its power check. The power figures of run
``held_requests`` were kept. The whole run below compared every figure
against this file and passed.

5 Sign-off
==========

``make signoff SIGNOFF_JOBS=6 OWN_JOBS=2`` was run in a fresh clone of
commit e35e691 with an empty build folder. It started at 15:58:00 and ended
at 18:05:58 (2 h 8 min) with exit status 0. It built both levels at both
lane counts to GDS and their views, ran the sign-off command on each
partition and then on each top, and ran every own check of both lane
counts, the protocol assertions at four lanes among them. An earlier start
on commit 3ca678b was stopped after eight minutes, when the record figures of
section 4 were found out of bounds.

Every level gave SIGNOFF PASS, as listed below. The clone did not lie beside
the folder of the locked limits, so its ``lock`` check was not applicable.
The ``lock`` check was run on its own on the same commit in the working
checkout, and passed at all four levels (3 of 3 items each).

================  ====================================================================
Level             Verdict
================  ====================================================================
``lsdm_part``     SIGNOFF PASS, 28 checks passed
``lsdm_top``      SIGNOFF PASS, 30 checks passed (``levels``, ``goals``, ``faults``
                  and ``record`` among them)
``lsdm_part_l4``  SIGNOFF PASS, 28 checks passed (``goals`` among them)
``lsdm_top_l4``   SIGNOFF PASS, 30 checks passed (``levels``, ``goals``, ``faults``
                  and ``record`` among them)
================  ====================================================================

The last lines of each level's report were these.

::

   SIGNOFF PASS lsdm_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lsdm_part_l4: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lsdm_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   SIGNOFF PASS lsdm_top_l4: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The main figures of the tops are listed below. They rest on the SRAMs'
typical view and on the partitions' timing views, so they are estimates.
The partitions' figures equal those of releases 1.0 and 2.0.

===========================  ==========================  ==========================
Figure                       ``lsdm_top``                ``lsdm_top_l4``
===========================  ==========================  ==========================
Setup at SS                  +89.1 ps                    +10.9 ps
Hold at FF                   +12.5 ps                    +13.9 ps
Power at TT, workload        241.06 mW                   261.26 mW
Static drop (VDD, VSS)       1.73%, 1.65% of 2%          1.39%, 1.41% of 2.2%
Mutants by the own bench     100% and 100%               100% and 100%
Coverage by the own bench    99.7% of lines and          99.7% of lines and
                             branches                    branches
===========================  ==========================  ==========================

6 Own checks
============

Every own check of ``make signoff`` passed at both lane counts in the same
run, each after refusing its bad cases, as listed below.

=====================  ==========================================  ==========================================
Check                  Three lanes                                 Four lanes
=====================  ==========================================  ==========================================
``check-floorplan``    partition 17 of 17, top 22 of 22 items      partition 17 of 17, top 22 of 22 items
``check-256x64``       no 256x64 macro in 26 files                 no 256x64 macro in 27 files
``slvt-share``         8.4% of 332,135 cells                       7.9% of 442,585 cells
``scan-check-part``    12 chains, 11,813 of 11,813 flops shifted   11 chains, 15,407 of 15,407 flops shifted
``scan-check-top``     100 chains, 99,055 of 99,055 flops shifted  100 chains, 127,807 of 127,807 flops
                                                                   shifted
``scan-chains``        6 ``lsdm_sync`` instances, 0 misses         6 ``lsdm_sync`` instances, 0 misses
``reset-x-final``      0 of 7 partition and 0 of 3 top control     0 of 7 partition and 0 of 3 top control
                       outputs unknown after reset                 outputs unknown after reset
``flat-timing``        setup +28.2 ps at SS, hold +10.1 ps at FF   setup +2.8 ps at SS, hold +10.4 ps at FF
``clock-slew``         61.7 ps at SS (partition), 56.2 ps in the   57.8 ps at SS (partition), 61.7 ps in the
                       top, limit 75 ps                            top, limit 75 ps
``latency``            4 cycles on 192 lookups, 6 on 16 swaps      4 cycles on 256 lookups, 6 on 16 swaps
``views-check``        LEF, Liberty, SDC and GDS read back         LEF, Liberty, SDC and GDS read back
``pin-order``          420 top and 320 partition pins agree        420 top and 318 partition pins agree
``part-frozen``        25 of 25 partition files as in 1.0          not applicable
``assertions``         not run by ``make signoff``                 every planted fault caught by its own
                                                                   assertion, every bench run passed
``ir-split``           0.496% and 1.732%, 2.228% of 3.0%           0.467% and 1.414%, 1.881% of 3.0%
=====================  ==========================================  ==========================================

The flat timing of both lane counts printed these tables.

::

   three lanes
   mode   corner       WNS         TNS     WNS x       WNS       TNS     WNS x      fail/x    fail/x
   func   slow        28.2         0.0      71.0      22.5       0.0      84.7         0/0       0/0
   func   fast       236.4         0.0     436.2      10.1       0.0      34.8         0/0       0/0
   shift  slow       164.8         0.0    5450.7      22.5       0.0      84.7         0/0       0/0
   shift  fast       571.6         0.0    5695.2      10.1       0.0      34.8         0/0       0/0

   four lanes
   mode   corner       WNS         TNS     WNS x       WNS       TNS     WNS x      fail/x    fail/x
   func   slow         2.8         0.0      42.8      24.8       0.0     102.7         0/0       0/0
   func   fast       200.9         0.0     421.9      10.4       0.0      37.4         0/0       0/0
   shift  slow       170.6         0.0    5448.1      24.8       0.0     102.7         0/0       0/0
   shift  fast       543.4         0.0    5680.9      10.4       0.0      37.4         0/0       0/0

The four-lane block's flat setup slack is the ``map_ready`` path of section
3. It is met by 2.8 ps, the least margin of any level.

7 Worst paths
=============

The worst paths of both levels and of the flat timing were generated by
``python3 scripts/path_table.py`` from this run's sign-off reports and flat
timing, at each lane count.

.. include:: cut_request.paths.rst

CI was run on commit e35e691 alone on the machine after the sign-off and
passed all 26 steps in 18 minutes 11 seconds (run ``ci_time``, section 6).

8 Not run and open
==================

* The new run of the bench lands 20 of its 92 cases in the window of the
  fault, with one request phase and one ``dsp_clk`` period (section 2). It
  has no ``reg_clk`` reset alone and no ``STATUS`` read under traffic.
* The four-lane block meets setup by 2.8 ps in flat timing and by 10.9 ps
  at its own sign-off, on the ``map_ready`` input.
* The four-lane stages do not take the content of the three-lane settings
  files that their own settings source into their stamps. The stamp of the
  four-lane top's placement lists ``flow/top_settings_l4.tcl`` but not
  ``flow/top_settings.tcl``, which it sources. A build from an empty folder
  is not affected.
* The other weaknesses are listed in the README, section 6.
