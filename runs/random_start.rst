.. ---------------------------------------------------------------------------
.. random_start.rst    Run record: bench runs from random starts
.. ---------------------------------------------------------------------------

===============================================
Run random_start: bench runs from random starts
===============================================

1 Fault
=======

The fault below, in the reset distribution of the top, passed every test of
CI at commit ee303ed. Line 52 of ``rtl/lsdm_reset.sv``, ``spine_reset <=
dsp_reset_root;``, becomes an empty statement. That leaves ``spine_reset``
undriven, and with it the synchronous reset of the pipeline registers of both
spine rows (``lsdm_spine_row``).

The sign-off's bench and mutant checks build the RTL in Verilator from a
start of zeros, so the undriven reset reads low there. The simulator's runs
of the protocol assertions are four-state, and the reset reads X there. An
``if`` on X takes its ``else`` branch, so the spine's registers behave as with
a low reset in both. No check of CI started the RTL from any other state.

2 Why a start of zeros hides it
===============================

The spine's registers (``blk_valid``, ``word_credit``, ``slot_credit``,
``amp_credit`` and ``row_valid`` of each row) load their source in every
cycle, and the reset only forces them to zero. Without the reset a register
can therefore differ only in the cycle after one in which ``spine_reset``
would have been high. The reset generator's outputs are registered from the
synchronized pin (s) and its registered copy (r), as listed below, with t
counting ``dsp_clk`` cycles.

=================================  =====================================
Signal in cycle t                  Value
=================================  =====================================
``splitter_reset``                 r(t-1) or not s(t-1)
``assembler_reset``                r(t-1) or not s(t-1)
``spine_reset``                    r(t-1)
reset inside each partition        r(t-2)
r                                  not s(t-1)
=================================  =====================================

A spine register can differ in cycle t only if r(t-2) is high, that is if
s(t-3) is low. Its consumers then see the following.

* ``blk_valid`` and ``amp_credit`` never differ. Their sources are the
  splitter's ``bus_valid`` and the assembler's ``credit`` in cycle t-1,
  which are reset registers and were cleared, because ``splitter_reset`` and
  ``assembler_reset`` were high in cycle t-2.
* ``word_credit`` and ``slot_credit`` go to the splitter, and ``row_valid``
  to the assembler. Both are still in reset in cycle t, and take no input,
  unless s was high in cycles t-2 and t-1, so that s rose in cycle t-2 and
  the reset has just ended. The sources are then the partitions' output
  registers in cycle t-1. These have a reset, and a partition's reset in
  cycle t-2 was r(t-4), which is high because a reset of at least 34
  ``dsp_clk`` cycles (specification, section 7.2) held s low through cycle
  t-5. The sources were zero, so the registers load zero, as the reset would
  have forced them to.
* The assembler's ``input_data`` register has no reset and is enabled by
  ``row_valid``, so it can take a word in reset. It is read only through a
  queue entry or ``input_valid``, both cleared by the reset, and the next
  word that arrives after the reset overwrites it first.

From a start of zeros, with every reset at least as long as the
specification requires, every port of ``lsdm_top`` therefore gives the same
values in every cycle with the fault as without it. This follows from the
RTL as read and was not proved by a tool. The sign-off's mutant check
replaces a mutant by a proof of this kind only with the partitions cut out,
and their outputs are then free, so it cannot set this one aside.

3 Test
======

A run from a random start shows the fault. There the undriven
``spine_reset`` keeps its start value, and a high start holds both spine rows
in reset, so that no block word reaches a partition and no beat leaves the
block. The new check ``make random-start`` (``tests/random_start/``) runs
every run of the top's sign-off benches, 12 of the locked testbench and 5 of
the bench of held requests, on the RTL from four seeded start states. Every
register and memory of the top and its partitions starts from the drawn
values. Its bad case is the fault above.

The check and the fault were run on the tree of commit 7810f58 with
``RANDOM_START_JOBS=3``. The fault was also run by hand, with the same
simulator options, over all 17 runs from each start and from a start of
zeros, at three lanes. The results are listed below.

=======================================  =====  ============================================  ======
Run                                      Lanes  Result                                        Time
=======================================  =====  ============================================  ======
``make random-start``, design            3      68 of 68 runs passed                          33 s
``make random-start``, design            4      68 of 68 runs passed                          46 s
bad case, ``basic`` seed 1               3, 4   starts 1, 2 and 4 failed, start 3 passed      \-
fault, all 17 runs, starts 1, 2 and 4    3      9 of 17 failed from each start                \-
fault, all 17 runs, start 3              3      17 of 17 passed                               \-
fault, all 17 runs, start of zeros       3      17 of 17 passed                               \-
=======================================  =====  ============================================  ======

The times of ``make random-start`` include its bad case. Each failing run
stopped on the testbench's watchdog, as below.

::

   BENCH FAIL at 37860.194 ns, dsp cycle 40235: no beat for 12000 cycles with
   map_ready high, 0 of 1536 beats out, 16 of 1036 words in

The runs that passed from the starts 1, 2 and 4 with the spine held in reset
are the locked testbench's two ``resets`` runs and its ``registers`` run,
and the five runs of the bench of held requests. None of them requires an
output beat.

4 Sign-off from a clean checkout
================================

``make signoff SIGNOFF_JOBS=6 OWN_JOBS=2`` ran in a fresh clone of commit
60e24b9 beside the folder of the locked limits, with an empty build folder,
alone on the machine from 02:01 to 05:42 (3 hours 40 minutes). It rebuilt both levels at both lane
counts to GDS and their views, ran the sign-off command on every level and
every own check at both lane counts, ``random-start`` among them, and ended
with exit status 0. The verdicts are listed below.

================  ==========================================================
Level             Verdict
================  ==========================================================
``lsdm_part``     SIGNOFF PASS, 29 passed
``lsdm_top``      SIGNOFF PASS, 31 passed
``lsdm_part_l4``  SIGNOFF PASS, 29 passed
``lsdm_top_l4``   SIGNOFF PASS, 31 passed
================  ==========================================================

The ``lock`` check applied this time, because the clone lay beside the
locked limits, and it passed at every level. Every figure of the four
sign-off reports equals the record of run ``cut_request``
(``runs/signoff.csv``), so the layouts rebuilt from the clean checkout give
the same results, and the layout pictures of run ``cut_request``
(``runs/images/cut_request_top_routed.png`` and
``runs/images/cut_request_top_l4_routed.png``) show them. The sign-off and
the own checks printed these lines among others.

::

   SIGNOFF PASS lsdm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lsdm_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS lsdm_part_l4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lsdm_top_l4: 31 passed; not applicable: frozen, antenna, rebuilt
   random_start: lsdm_top, 3 lanes: 68 runs from start states 1 to 4, 68 passed, 0 failed, 0 without a verdict
   random_start: lsdm_top, 4 lanes: 68 runs from start states 1 to 4, 68 passed, 0 failed, 0 without a verdict
   ir-split: 2.228% of 3.0% over 2 levels, 0 misses

The run was not made with the release bars, so it is not a release.

5 Not covered
=============

* The check catches a lost reset only from starts in which the register
  differs from its reset value. For the spine's reset that is three of the
  four seeds, and for another single bit about half of them.
* CI on this machine took 30 minutes 7 seconds with the new steps, against
  29 minutes 37 seconds without them, both above the aim of 20 minutes
  (run ``ci_time``).
