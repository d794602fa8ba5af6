.. ---------------------------------------------------------------------------
.. survivors_l4.rst    Better tests for the derivative's surviving mutants
.. ---------------------------------------------------------------------------

==================================================
Run survivors_l4: tests for the surviving mutants
==================================================

1 Survivors
===========

Run ``first_pass_l4`` left three drawn mutants alive in the derivative, all
within the sign-off's bars. Each now has a better test. No RTL, testbench
file or mutant draw was changed. The survivors are listed below.

====  ============  ==============================================================
Key   Level         Mutant
====  ============  ==============================================================
M1    lsdm_part_l4  ``rtl/lsdm_lookup.sv:162``, ``g_slot[12].interval[6]`` stuck at 0
M2    lsdm_part_l4  ``rtl/lsdm_step.sv:123``, ``step_read`` stuck at 0 in the write
                    grant ``config_grant``
M3    lsdm_top_l4   ``rtl/lsdm_lookup.sv:201``, bit 0 of the value written to
                    ``loaded_mode`` inverted in partition 5
====  ============  ==============================================================

2 Causes and tests
==================

**M1.** Every row of the cases had R0 = 2^19, so the low bits of a loaded
initial interval were never set. A spread of R0 alone is not enough: the
bits of R0 below bit 8 leave u of the first step unchanged and reach the
codeword only when the first step takes the slack amplitude. The model's
case generator now gives the four-lane cases of random payloads (``basic``,
``workload``, ``modeswitch`` and ``uneven``) a different R0 in every row, 139
of them below the row's reach and 117 over [2^19, 2^20), and half of their
blocks a payload that starts with 19 ones (``tests/cases/l4/README.rst``,
section 2). The three-lane cases are unchanged, because M1 is not drawn
there.

**M2.** The top refuses interval writes while a group runs, so no write
meets a step read at a partition. The partition's port allows it, and the
interface specification (section 2.5) states that the step read goes first
and the write waits. A new partition bench,
``tests/benches/lsdm_part_interval_tb.sv``, sweeps interval writes over the
four cycles of a step of a running group and checks that each step read
keeps the old word, that the write waits, and that the new word is stored.
It is an extra bench of ``lsdm_part`` and ``lsdm_part_l4``.

**M3.** The in-flight counts of the top are 4 bits wide and a group is 16
blocks, so a whole group of wrong mode reports wraps back to the right
count. The four-lane ``modeswitch`` case switched at the end of a round,
where every group is whole. It now switches after the group of partition 5
in round 1, and the bench holds block 223, the last context of partition 5,
in flight while it reads ``STATUS``.

3 Each test against its mutant
==============================

Each mutant was planted by hand in a copy of the sources and run with the
new test. All three failed, as listed below.

====  =========================  ================================================
Key   Run                        First failure
====  =========================  ================================================
M1    ``basic``, seed 1          ``case basic beat 1120 (block 140, beat 0 of its
                                 codeword): got 0a561412054495d7, expected
                                 0842054420005997``
M1    ``stalls``, seed 3         ``case uneven beat 7264 (block 908, beat 0 ...):
                                 got 4000001000000003, expected
                                 0000044000000003``
M2    ``interval_write``         ``interval word 19 reads 8046ed29, 8045217c
                                 expected``
M3    ``modeswitch``, seed 4     ``STATUS with block 223 held: still 00000011,
                                 waited for 00000002 under mask 00000002``
====  =========================  ================================================

M1 failed 6 of the 12 bench runs (both ``basic`` runs, ``workload``,
``stalls``, ``backpressure`` and ``reset_window``) and M3 failed 3. The
unmutated bench passed all 12 runs on the new cases, and the new partition
bench passed at three and four lanes.

The sign-off's own mutant check was then run on both derivative levels with
the new cases (``--only lock,design,bench,mutants``, commits f7a6d4b and
cf64968). Its lines are below.

::

   lsdm_top_l4   all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   lsdm_top_l4   control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   lsdm_part_l4  all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   lsdm_part_l4  control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   lsdm_part_l4  note all: 96.7% by the design's own bench alone, which is what binds at a release
   lsdm_part_l4  note control: 95.0% by the design's own bench alone, which is what binds at a release

In the check's own table (``mutants/mutants.csv``), M1 (number 2) was
caught by the ``workload`` run, M2 (number 14) by the partition bench's
``interval_write`` run and M3 (number 26) by ``modeswitch``, seed 4.

At a release only the design's own bench counts. M2 and the mutant that holds
``entry_valid`` at 1 as the condition of the ``loaded_mode`` load (drawn
in release 1.0 too) are caught by the two partition benches alone
(``interval_write`` and ``lookup_mode``), because the top never presents either case, so the release
figures of ``lsdm_part_l4`` stay at 96.7% and 95.0%, above their bars of
85% and 70%.

4 Weaknesses
============

* The locked bench sees a wrong lookup mode only in the partition of the
  block that it holds in flight. The new ``modeswitch`` case covers
  partition 5, ``workload`` and ``mixed`` cover partition 0, and a wrong
  mode in partitions 1 to 4, 6 or 7 is not seen by it. A top-level bench
  that holds a block at a middle context of every partition in turn and
  reads the whole ``STATUS`` was not written.
* The partition bench requires a write that meets a step read to wait
  exactly one cycle, which follows from one read every four cycles and a
  write that waits for the next free cycle. A design that waited longer
  would fail it, although the interface specification does not bound the
  wait. The sign-off runs an extra bench only in its coverage and mutant
  checks, not in ``bench``.
* No model check holds the R0 spread or the switch position. The cases are
  held only by the comparison with the model's output in CI.
* With the new cases the bench's runs took 102 s (top) and 110 s
  (partition) together on a loaded machine, above the sign-off's advice of
  40 s.
