.. ---------------------------------------------------------------------------
.. held_requests.rst    Run record: reset mends, scan pairing, new tops
.. ---------------------------------------------------------------------------

=====================================================
Run held_requests: reset mends and both tops again
=====================================================

1 Faults
========

Four faults were mended in this run, two in the RTL and two in the flow.

**Held request restarted after a reset.** The register port started an
access whenever ``reg_req`` was high and no access or acknowledge was in
progress. It kept no record that the held request had already been
answered, and both resets clear ``reg_ack`` and the request. A host that
held ``reg_req`` after its acknowledge, through a reset of either clock,
therefore got a second access made of whatever stood on the fields, and a
shorter hold let the stray acknowledge answer the host's next access, which
was lost. A flop in the port (``answered``) now records that the held request
was answered. It is set with ``reg_ack``, cleared when ``reg_req`` falls and
by neither reset. No access starts while it is set, and once a reset is over
the held request gets ``reg_ack`` again without an access. The control's
side of the crossing was read for the same fault. After its own reset it
waits for the synchronized request to drop once before it takes one, and it
masks the request while it sees the ``reg_clk`` reset, so a level held
through a reset starts no access there.

**Staging word cleared.** The ``dsp_clk`` reset cleared the ``COMP_LOW``
staging register, so a ``COMP_HIGH`` held through the reset, which is carried
out after it, committed counts of zero (with n3 = 256, a valid row). The
staging register now has no reset and keeps its word through both resets.

**Unpaired synchronizers in the scan chains.** The stitch chose first stages
by the name pattern ``*_sync.stage1*``, which missed the two reset flags of
the register handshake (``u_reset.u_dsp_reset_seen`` and
``u_reset.u_reg_reset_seen``). Their first stages drove another flop's scan
input. The stitch now reads every ``lsdm_sync`` instance of the level from
its RTL, and ``make scan-chains`` checks the written chain lists.

**SRAM derate of flat timing.** The flat sessions read the top's
constraints, which derate every cell by 5% and hold no SRAM, so the SRAMs
carried 5% there instead of the 10% of the partition's constraints. Each
session now applies the partition's SRAM factors of its mode.

The RTL of three lanes also takes the register ``PARITY_SOURCE``, which
release 1.1 added as an ECO on the routed top of 1.0. The mends change the
top's netlist, that ECO works only on the routed 1.0 top, and so both tops
were laid out again from one RTL.

2 Tests before and after
========================

The top bench ``tests/benches/lsdm_reg_reset_tb.sv`` was written from the
interface specification for these faults. It is an extra bench of
``lsdm_top`` and ``lsdm_top_l4``, so the sign-off's coverage and mutant
checks run it in CI and in the whole sign-off, and the ``bench`` check alone
does not. It was run on the RTL before the mend (commit 2a91855) and after it
(commit 59de30a), at three and four lanes, with the results below.

================  ============================================  ==========  =========
Run               Cases                                         Before      After
================  ============================================  ==========  =========
dsp_reset_held    acknowledged request held through a dsp_clk   FAIL, 30    pass
                  reset, fields on READ_PART, CTRL or           errors
                  COMP_HIGH of a loaded row; short holds then
                  a write of 5 to READ_PART
reg_reset_held    the same through a reg_clk reset and through  FAIL, 39    pass
                  both                                          errors
staging           COMP_HIGH held through a dsp_clk reset, and   FAIL, 24    pass
                  a dsp_clk reset between COMP_LOW and          errors
                  COMP_HIGH, at each reset
after_reset       a request cut by each reset, and one raised   pass        pass
                  in the first reg_clk cycle after it
================  ============================================  ==========  =========

Before the mend the first failing line was ``READ_PART: 0003 reads 00000006,
expected 00000000``. Row 123 read ``COMP_LOW`` 0x0000_0000 after the held
``COMP_HIGH``, and the short holds of 4 to 6 cycles (``dsp_clk`` reset) and
6 to 8 cycles (``reg_clk`` reset) lost the write of 5. The failures were the
same at both lane counts.

The scan chain check was run on the chain lists of the old stitch and the
new one, with the results below.

======================  =====================================================  ================
Chain list              Before                                                 After
======================  =====================================================  ================
Bad case                refused: first stage ``u_last.stage1`` ends chain 1    refused
Top, three lanes        2 misses: ``u_reset.u_dsp_reset_seen.stage1`` in       0 misses, 6
                        chain 99 drives ``u_reg_port.u_ack_sync.stage1``,      instances
                        ``u_reset.u_reg_reset_seen.stage1`` in chain 98
                        drives ``u_reset.north_rst_n``
Top, four lanes         2 misses, the same first stages in chains 99 and 96    0 misses
Partitions              no synchronizer                                        no synchronizer
======================  =====================================================  ================

The partitions' stitched and routed files are byte-identical with the new
stitch at both lane counts.

Flat timing was run on the first three-lane layout of the mended RTL,
before the new stitch, with the SRAM factors of 0.95 and 1.05 (a copy of the
partition's constraints) and then with the committed 0.90 and 1.10. The
block's worst paths do not pass through an SRAM and stay as they were
(+28.2 ps setup at SS, +10.1 ps hold at FF). The worst paths from and to the
SRAMs move as listed below. The final layouts give the same SRAM figures.

======  ======  ====================  ====================  ===============
Mode    Corner  SRAM setup, 5% (ps)   SRAM setup, 10% (ps)  SRAM hold (ps)
======  ======  ====================  ====================  ===============
func    slow    +188.3                +177.4                +95.9, both
func    fast    +430.3                +419.4                +16.9, both
======  ======  ====================  ====================  ===============

The worst SRAM hold path ends at an SRAM input, whose hold check the
launching flops' delays set, so the early derate does not move it.

3 Layout
========

Both tops were synthesized, laid out and routed again from the RTL of
commit 59de30a and the stitch of commit 0c5fdb2, at the layout's fixed four
threads. The partitions were laid out again with
the new stitch and came out byte-identical to those of releases 1.0 and 2.0:
at three lanes ``part-frozen`` found 25 of 25 files as in 1.0, and at four
lanes the netlist, DEF and parasitics equal those of the build of commit
2a91855, whose four-lane layouts are those of run ``release_2_0``. The
layout's own figures of the tops are listed below against the last
releases.

========================  ==================  ==================  ==================  ==================
Figure                    Three lanes, 1.1    Three lanes, now    Four lanes, 2.0     Four lanes, now
========================  ==================  ==================  ==================  ==================
Flops of the top          4,550               4,551               4,550               4,551
Routed cells of the top   18,626              19,634              18,968              19,614
Setup slack at SS         +24.0 ps            +84.3 ps            +58.8 ps            +40.8 ps
Hold slack at FF          +12.5 ps            +13.4 ps            +12.5 ps            +12.6 ps
Overflow, global route    0                   0                   0                   0
DRC violations            0                   0                   0                   0
========================  ==================  ==================  ==================  ==================

The slack figures are the sign-off's, with extracted parasitics and the
partitions' timing views (estimates). Those of 1.1 and 2.0 come from runs
``eco_parity`` and ``release_2_0``.
The new flop is the register port's ``answered``. The ``dsp_clk`` chains of
the three-lane top now hold 1,487 flops each instead of 1,481 to 1,498, since
the register of release 1.1 is spread by the stitch rather than added to one
chain. The pins of the west and east edges moved with the new placement of
the top (integration notes, sections 2 and 9.3). The routed tops are shown
below.

.. image:: images/held_requests_top_routed.png
   :width: 600
   :alt: routed three-lane top of run held_requests

.. image:: images/held_requests_top_l4_routed.png
   :width: 600
   :alt: routed four-lane top of run held_requests

4 Sign-off
==========

The sign-off command ran on each level with the command line of ``make
signoff`` (``signoff run signoff/LEVEL.toml -D build=BUILD``), the tops with
``--record``, which wrote their new figures to ``runs/signoff.csv``.

The tops took three runs. The first failed in ``levels`` alone, at both
lane counts:

::

   FAIL  levels       0 of 1 items passed, 0 s
           fail lsdm_part: no run of its own has judged this GDS; see 'signoff help levels'

The partitions had been signed off before the new stitch. Laying them out
again with it gave byte-identical netlists, DEF and parasitics, but the GDS
merge wrote new files, which differ in their time stamps, so the partitions'
runs had judged other GDS files. The partitions were signed off again on the
GDS that the tops merge, and passed.

The second runs of the tops started three minutes after the partitions'
(at a lower priority, so that the partitions would end first) and failed
again. A top's ``levels``, ``power`` and ``ir`` checks take the partition's
run as it stands when the top's run begins, and the partitions' folders were
still empty then. The three-lane top counted its partitions without power
(3.2 mW for the block) and failed ``levels``. The four-lane top failed
``power``, ``ir`` and ``levels`` (``there is no file
build/l4/signoff/lsdm_part_l4/report.json``), and its ``faults`` check,
because the planted faults of ``PARITY_SOURCE`` still patched the ECO's copy
of the control unit, which no design names now, so no bench item went from
pass to fail. A routing tile of the three-lane top's ``routing`` check also
ended with ``openroad exited with -9`` while two partitions, two tops and CI
shared the machine's memory. The fault patches were rewritten for
``rtl/lsdm_control.sv`` and listed for the three-lane top too, ``make
signoff`` now starts a top's sign-off only after its partition's has ended,
and the third runs of the tops, with the partitions' runs complete and the
machine to themselves, gave the verdicts below.

================  ================================================================
Level             Verdict
================  ================================================================
``lsdm_part``     SIGNOFF PASS, 29 checks passed
``lsdm_top``      SIGNOFF PASS, 30 checks passed (``levels``, ``goals`` and the
                  three planted faults among them)
``lsdm_part_l4``  SIGNOFF PASS, 29 checks passed (``goals`` among them)
``lsdm_top_l4``   SIGNOFF PASS, 30 checks passed (``levels``, ``goals`` and the
                  three planted faults among them)
================  ================================================================

The last lines of each level's report were these.

::

   SIGNOFF PASS lsdm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lsdm_part_l4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lsdm_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS lsdm_top_l4: 30 passed; not applicable: frozen, antenna, rebuilt, record

The record check was not applicable to the tops, since ``--record`` wrote
their figures instead of comparing them. The partitions' record check passed
against the committed figures. The figures of the tops are listed below.
They rest on the SRAMs' typical view and on the partitions' timing views,
so they are estimates.

===========================  ==========================  ==========================
Figure                       ``lsdm_top``                ``lsdm_top_l4``
===========================  ==========================  ==========================
Setup at SS                  +84.3 ps                    +40.8 ps
Hold at FF                   +13.4 ps                    +12.6 ps
Power at TT, workload        241.16 mW                   261.29 mW
Static drop (VDD, VSS)       1.73%, 1.65% of 2%          1.39%, 1.41% of 2.2%
Mutants by the own bench     100% and 100%               100% and 100%
Coverage by the own bench    99.7% of lines and          99.7% of lines and
                             branches                    branches
===========================  ==========================  ==========================

The coverage and mutant figures are those of the design's own bench alone,
which binds at a release, against bars of 90% and of 26 of 30 and 14 of 20.
The partitions' figures equal those of releases 1.0 and
2.0 (29.75 and 32.24 mW, +36.8 and +39.8 ps setup).

5 Own checks
============

Every own check of ``make signoff`` ran at both lane counts on the routed
layouts of this run (``make -k OWN_CHECKS`` at each lane count), each after
refusing its bad cases. The first call of each lane count ran
``pin-order`` before the hand-off views had been built, which ``make
signoff`` builds first, and stopped with ``cannot read
build/views/lsdm_top/lsdm_top.lef``; it passed once ``make views`` had run.
The results are listed below.

=====================  ==========================================  ==========================================
Check                  Three lanes                                 Four lanes
=====================  ==========================================  ==========================================
``check-floorplan``    partition 17 of 17, top 22 of 22 items      partition 17 of 17, top 22 of 22 items
``check-256x64``       no 256x64 macro in 26 files                 no 256x64 macro in 27 files
``slvt-share``         8.2% of 332,746 cells                       8.0% of 442,582 cells
``scan-check-part``    12 chains, 11,813 of 11,813 flops shifted   11 chains, 15,407 of 15,407 flops shifted
``scan-check-top``     100 chains, 99,055 of 99,055 flops shifted  100 chains, 127,807 of 127,807 flops
                                                                   shifted
``scan-chains``        6 ``lsdm_sync`` instances, 0 misses         6 ``lsdm_sync`` instances, 0 misses
``reset-x-final``      0 of 7 partition and 0 of 3 top control     0 of 7 partition and 0 of 3 top control
                       outputs unknown after reset                 outputs unknown after reset
``flat-timing``        setup +28.2 ps at SS, hold +10.1 ps at FF   setup +29.8 ps at SS, hold +10.4 ps at FF
``clock-slew``         61.7 ps at SS (partition), 56.2 ps in the   57.8 ps at SS (partition), 55.1 ps in the
                       top, limit 75 ps                            top, limit 75 ps
``latency``            4 cycles on 192 lookups, 6 on 16 swaps      4 cycles on 256 lookups, 6 on 16 swaps
``views-check``        LEF, Liberty, SDC and GDS read back         LEF, Liberty, SDC and GDS read back
``pin-order``          420 top and 320 partition pins agree        420 top and 318 partition pins agree
``part-frozen``        25 of 25 partition files as in 1.0          not applicable
``ir-split``           0.496% and 1.732%, 2.228% of 3.0%                                  0.467% and 1.414%, 1.881% of 3.0%
=====================  ==========================================  ==========================================

The protocol assertions, which ``make signoff`` runs at four lanes, ran at
both lane counts in the CI run of commit 84f21fa (run ``ci_time``, section
6): all planted faults caught and every bench run passed with the
assertions bound, ``assertions`` and ``assertions_l4`` both passing.

The flat timing of both lane counts printed these tables.

::

   three lanes
   mode   corner       WNS         TNS     WNS x       WNS       TNS     WNS x      fail/x    fail/x
   func   slow        28.2         0.0      69.1      18.2       0.0      90.3         0/0       0/0
   func   fast       254.7         0.0     421.3      10.1       0.0      34.0         0/0       0/0
   shift  slow       236.3         0.0    5468.2      18.2       0.0      90.3         0/0       0/0
   shift  fast       582.9         0.0    5680.3      10.1       0.0      34.0         0/0       0/0

   four lanes
   mode   corner       WNS         TNS     WNS x       WNS       TNS     WNS x      fail/x    fail/x
   func   slow        29.8         0.0      66.4      24.8       0.0     101.1         0/0       0/0
   func   fast       223.6         0.0     414.0      10.4       0.0      36.9         0/0       0/0
   shift  slow       154.5         0.0    5411.8      24.8       0.0     101.1         0/0       0/0
   shift  fast       564.8         0.0    5673.0      10.4       0.0      36.9         0/0       0/0

6 Worst paths
=============

The worst paths of both levels and of the flat timing were generated by
``python3 scripts/path_table.py`` from this run's sign-off reports and flat
timing, at each lane count.

.. include:: held_requests.paths.rst

7 Not run and open
==================

* One whole ``make signoff`` from a clean checkout was not run on this
  commit. The levels were signed off one by one with the command lines of
  ``make signoff``, whose order was then mended so that a top's sign-off
  starts only after its partition's has ended.
* The weaknesses that this run's tests and checks showed are listed in the
  README, section 6: the top bench does not require the second ``reg_ack``,
  ``port_hold_stable`` has no planted fault that it sees first, the staging
  register's undefined word after power-up, the text reading of the RTL for
  the stitch, and the overflow count of global routing.

8 Items closed
==============

The items below were closed in this run.

============================================  ==============================================
Item                                          Outcome
============================================  ==============================================
A request held through a reset after its      never carried out again; ``reg_ack`` rises
acknowledge started a new access              again for it (interface specification,
                                              section 2.1); the top bench fails before the
                                              mend and passes after it at both lane counts
``COMP_LOW`` staging cleared by a             kept through both resets; the same bench
``dsp_clk`` reset                             checks the held and the late ``COMP_HIGH``
Two synchronizers' first stages unpaired in   every ``lsdm_sync`` instance paired, checked
the scan chains                               on the written chain lists by ``scan-chains``
Flat timing derated the SRAMs by 5%           the partition's 10% in every flat session
Checks of the register crossing, the          14 checks restored as bound assertions, 13
control's access and counters and the         of them first on a fault of their own
splitter's buffer removed                     (run ``assertions``, section 7)
CI time against its aim of 20 minutes         15 minutes 35 seconds alone on the machine,
                                              on commit b2d878e (run ``ci_time``, section 6)
Document corrections                          the mode's sampling point, idle beats at
                                              three lanes, reserved bits, the reset length
                                              in cycles, and parity errors of words never
                                              written
============================================  ==============================================

The mend of the first item set the register port's ``answered`` flop in a
cycle where the port's own reset held ``reg_ack`` low, so a request cut by a
``reg_clk`` reset in the first cycle of its access was lost when a
``dsp_clk`` reset followed. Run ``cut_request`` mends it.
