.. ---------------------------------------------------------------------------
.. assertions.rst    Protocol assertions and their planted faults
.. ---------------------------------------------------------------------------

=====================
Protocol assertions
=====================

1 Assertions
============

The protocol invariants are SystemVerilog assertions in ``tb/assertions/``,
one module for each RTL module that they watch, bound to that module type.
The RTL is unchanged. Every check is held off while the module's reset is
asserted and until a first reset of four cycles or more has ended. Several
modules keep shadow counts of their own (blocks in flight, words stored,
words of the running block, unread banks), so that a check does not rest on
the counter that it judges. The assertions are listed below.

================================================  =================================================================  ================================================================
Assertion                                         Bound to                                                           Invariant
================================================  =================================================================  ================================================================
``splitter_word_credits``                         ``lsdm_splitter``                                                  word credits of each partition at most 8
``splitter_slot_credits``                         ``lsdm_splitter``                                                  blocks started against a partition's slots within 0 to 12
``assembler_output_credits``                      ``lsdm_assembler``                                                 free output credits at most 10
``buffer_word_credits``                           input buffer                                                       words in the partition's input buffer at most 8
``store_word_space``                              ``lsdm_bit_store``                                                 words in a context's bit store at most 10
``lookup_slot_credits``                           ``lsdm_lookup``                                                    a pending slot is loaded only when empty
``reorder_output_credits``                        ``lsdm_reorder``                                                   output credits held by a partition at most 10
``reorder_bank_unread``                           ``lsdm_reorder``                                                   no bank written while it holds an unread group or is read
``group_start_blocks_whole``                      ``lsdm_part``                                                      at a group start every context holds its whole block
``lane_within_stored_bits``                       ``lsdm_part``                                                      a lane reads and frees only stored words of its own block
``control_row_write_idle``                        ``lsdm_control``                                                   no row accepted for the active mode or one with blocks in flight
``control_interval_write_idle`` ``lsdm_control``  no interval entry accepted while enabled or with blocks in flight
``part_interval_write_idle``                      ``lsdm_part``                                                      no interval entry written while a block is held or a group runs
``lookup_latency``                                ``lsdm_part``                                                      context load exactly 4 cycles after the first word at the port
``swap_latency``                                  ``lsdm_top``                                                       first beat on ``map_data`` exactly 6 cycles after a swap
================================================  =================================================================  ================================================================

``swap_latency`` is judged on swaps where the partition holds an output
credit, ``map_ready`` is high and no earlier word is anywhere between the
reorder banks and ``map_data``, the case that the specification, section 5,
defines. It reads the partitions' reorder state through the bind's port
list.

2 Where they run
================

The assertions name internal signals, so they join only RTL runs.

=============================  ===================================================================
Run                            Assertions
=============================  ===================================================================
``make bench``                 compiled in, all twelve runs
``make assertions`` (CI step)  planted faults, then ``make bench``, then the simulator
Sign-off, both levels          not compiled in (see below)
Sign-off gate simulation       not compiled in (netlists)
=============================  ===================================================================

The sign-off's mutant check builds every extra bench on the RTL as
synthesis reads it, flattened, where the scopes that the binds name do not
exist. An extra bench with the assertions therefore stopped the mutant
check of both levels ("Can't find definition of scope/variable:
'u_assembler'", CI on commit add6e0b), and was taken out of both sign-off
configurations. The assertions run in ``make bench`` and in CI's
``assertions`` step.

3 Runs
======

The runs below were made on commit 027bf59, whose RTL, bench, assertions
and scripts are those of this record, with three build jobs on a machine
shared with other work, so the times are rough.

==============================================  ===========  ===============================
Run                                             Time         Result
==============================================  ===========  ===============================
``make assertions``, planted faults             389 s        15 of 15 caught, build 356 s
``make assertions``, bench with assertions      about 5 min  10 of 10 pass, runs 31.5 s
``make assertions``, simulator                  25 s         bad case caught, 10 of 10 pass
Sign-off of the top, ``--only design,bench``    347 s        design 14 of 14, bench 14 of 14
Sign-off of the top, ``--only coverage``        683 s        3 of 3 items pass
Sign-off of the partition, ``--only coverage``  676 s        3 of 3 items pass
==============================================  ===========  ===============================

The whole of ``make assertions`` took about 14 minutes, most of it the two
Verilator builds, and it runs as one CI step.

In the coverage runs of both levels the extra bench built with all nine
assertion files, and each of its ten runs ended with BENCH PASS and no
failed assertion. Lines and branches stay at 100%. The mutants check was
not run at either level.

The ten runs took 31.5 s with the assertions, against 33.3 s for the same
runs built without them earlier on the same machine, so the assertions cost
little simulation time. The sign-off's bench check noted 51 s for the ten
runs of the design's own bench, over its 40 s guide, on the loaded machine.
The design check passed with the assertion files in the configuration, and
the bench check does not build them.

With ``+assertion_counts`` the top's bench prints how many swaps
``swap_latency`` judged: 5 in ``basic`` seed 1, 5 in ``workload``, 19 in
``stalls`` and 4 in ``backpressure``.

4 Planted faults
================

``tests/assertions/run_faults.py`` copies ``rtl/`` into the build folder and
plants fifteen faults, one for each assertion. Each fault is a small edit
behind a select that only its own run turns on (``+fault=N``), so that one
build serves every fault. The copy with no fault selected must first pass a
bench run with no failed assertion. A fault counts as caught when its run
fails on its own assertion first and on no other. The faults and their
runs are listed below.

========================================================================================  ===========================================================  ==================
Assertion                                                                                 Planted fault                                                Bench run
========================================================================================  ===========================================================  ==================
``splitter_word_credits``                                                                 the splitter starts with nine word credits                   basic, seed 1
``splitter_slot_credits``                                                                 the splitter starts a block without a free slot              stalls, seed 3
``assembler_output_credits``                                                              a slot is freed when a word leaves and a credit goes out     basic, seed 1
``buffer_word_credits``                                                                   the input buffer returns a credit when a word arrives        workload
``store_word_space``                                                                      the bit store takes an eleventh word                         workload
``lookup_slot_credits``                                                                   a lookup of context 1 also loads the slot of context 0       basic, seed 1
``reorder_output_credits``                                                                the reorder keeps the credit of each word it reads           basic, seed 1
``reorder_bank_unread``                                                                   the reorder reports a bank ready while one waits to swap     modeswitch, seed 4
``group_start_blocks_whole``                                                              a group starts on loaded slots without the whole payload     stalls, seed 3
``lane_within_stored_bits``                                                               a lane reads on past the last word of its block              basic, seed 1
``control_row_write_idle``                                                                a row is accepted for a mode with blocks in flight           modeswitch, seed 4
``control_interval_write_idle`` an interval entry is accepted while enabled or in flight  registers, seed 11
``part_interval_write_idle``                                                              an interval entry is accepted while a partition is busy      modeswitch, seed 4
``lookup_latency``                                                                        the lookup reports its load one cycle early                  basic, seed 1
``swap_latency``                                                                          the assembler queues every word, one cycle more to map_data  basic, seed 1
========================================================================================  ===========================================================  ==================

The fault run ended as follows.

::

   build 356 s
   PASS   no fault                          5.1 s  +test=basic +seed=1
   CAUGHT splitter_word_credits             0.0 s  +test=basic +seed=1           splitter starts with nine word credits
   CAUGHT splitter_slot_credits             3.1 s  +test=stalls +seed=3          splitter starts a block without a free slot
   CAUGHT assembler_output_credits          2.0 s  +test=basic +seed=1           assembler frees a slot when a word leaves and a credit goes out together
   CAUGHT buffer_word_credits               1.5 s  +test=workload                input buffer returns a credit when a word arrives
   CAUGHT store_word_space                  1.3 s  +test=workload                bit store takes an eleventh word
   CAUGHT lookup_slot_credits               1.9 s  +test=basic +seed=1           lookup of context 1 also loads the slot of context 0
   CAUGHT reorder_output_credits            1.9 s  +test=basic +seed=1           reorder keeps the credit of each word it reads
   CAUGHT reorder_bank_unread               1.9 s  +test=modeswitch +seed=4      reorder reports a bank ready while the next one waits to swap
   CAUGHT group_start_blocks_whole          1.8 s  +test=stalls +seed=3          group starts on loaded slots without the whole payload
   CAUGHT lane_within_stored_bits           1.8 s  +test=basic +seed=1           lane reads past the last word of its block
   CAUGHT control_row_write_idle            1.8 s  +test=modeswitch +seed=4      control accepts a row of a mode with blocks in flight
   CAUGHT control_interval_write_idle       1.3 s  +test=registers +seed=11      control accepts an interval entry while enabled or with blocks in flight
   CAUGHT part_interval_write_idle          2.8 s  +test=modeswitch +seed=4      control accepts an interval entry while a partition is busy
   CAUGHT lookup_latency                    1.8 s  +test=basic +seed=1           lookup reports its load one cycle early
   CAUGHT swap_latency                      2.4 s  +test=basic +seed=1           assembler queues every word, one cycle more to map_data
   faults took 389 s with the build
   run_faults: every fault caught by its own assertion

The first choices of bench run missed five faults. A fault that no run
reaches passes, so each was moved to the run that reaches it (stalls for
the slot credits, workload for the buffer and the bit store, modeswitch for
the unread bank, registers for the control's interval refusal). The first
slot check compared the lookup's context code and not the slot's write
enable, so a decode fault passed it, and the first lane check judged only
the words that a lane frees, so a lane that read a few bytes past its block
passed it. Both now watch the RTL's own enables through the bind's port
list. The first assembler fault, eleven credits from reset, was spent in
the first cycle after reset, before the checks then started, so the checks
now start in that cycle. An interval write check in the step saw no write in any run, because
the control refuses every write while a partition holds a block. It was
replaced by ``part_interval_write_idle``, which counts held blocks as well.

5 Limits
========

* Verilator stops at the first failed assertion, so each fault run ends
  there. Run on with a raised error limit, twelve faults fire their own
  assertion alone. ``splitter_slot_credits`` is then followed by
  ``lookup_slot_credits`` and ``group_start_blocks_whole``, and
  ``assembler_output_credits`` by ``reorder_output_credits``, because the
  extra block or credit reaches the partition later.
* Verilator 5.046 refuses repetition (``[*N]``) and sequences after ``|->``,
  so both latencies are Boolean properties over history registers.
* ``lookup_latency`` takes ``blk_lookup``, which the lookup raises in the
  first cycle in which the slot holds the entry, as the load. Its fault
  moves that report, because a load one cycle earlier in the copy also
  loads a stale context and fires ``lookup_slot_credits`` first.
* ``lane_within_stored_bits`` judges a read by its word. It compares the
  byte pointer of each lane's stage 1 with shadow counts of the block's
  words, taken from the slot at the load, and of the store's words, and
  does not read the store's pointers.
* ``part_interval_write_idle`` counts the pending slots, input buffer, bit
  stores and step. The gather and reorder stages, which never read the
  interval table, are left out.
* The depth of 10 output credits is a constant in two assertion modules,
  because the assembler's slot count is a local parameter that a bind
  cannot read.
* A reset counts once it has been high for four cycles, because a random
  start state can pulse the synchronized resets for fewer.
* The sign-off runs the extra bench in coverage and mutants, which adds
  ten runs to each. The mutants check was not run with it.

6 Four lanes
============

``make LANES=4 assertions`` runs the same three parts on the four-lane
derivative. Each part takes the derivative's design file: the RTL of
``rtl/`` with the control unit of release 1.1 from the patched copy, the
define ``LSDM_LANES=4``, the release 1.1 bench of the patched copy with its
assertions, and the cases of ``tests/cases/l4``. Every fault run adds
``+cases=tests/cases/l4`` to its plusargs. The bench with the assertions
runs in a copy made as for ``make LANES=4 bench``, with the twelve runs of
the 1.1 bench (``parity_source`` included), and the simulator runs the same
twelve lines. The target depends on the patched copy, so a make call beside
one of 1.x must be given ``ECO_SRC_READY=1``. The derivative's ``make
signoff`` runs the target after its own checks, and its failure fails the
sign-off without stopping it.

The parts took the times below, with two heavy jobs on the shared machine,
so the times are rough. The first part failed there (see below), so the bench and
simulator figures come from the recipe's two later commands, run alone.

=====================  =====================  =====================  =====================================
Part                   ``ASSERTION_JOBS=2``   ``ASSERTION_JOBS=4``   Result
=====================  =====================  =====================  =====================================
Planted faults         522 s, build 479 s     558 s, build 505 s     13 of 15 caught, 2 missed (first
                                                                     runs, see below)
Bench with assertions  535 s, runs 54.7 s     509 s, runs 58.3 s     12 of 12 pass
Simulator              33 s                   36 s                   bad case caught, 12 of 12 pass
=====================  =====================  =====================  =====================================

The three-lane run with ``ASSERTION_JOBS=4`` gave, for comparison, 421 s
for the faults (build 375 s, 15 of 15 caught), 421 s for the bench (11 of
11 pass, runs 33.5 s) and 27 s for the simulator (11 of 11 pass).

A copy of the fault script with the edit of ``lookup_latency`` made a
no-op, run at four lanes with ``--only lookup_latency``, reported the fault
``MISSED`` (run passed) and exited with 1.

Two faults are missed at four lanes, and ``make LANES=4 assertions``
therefore fails in its first part.

::

   MISSED buffer_word_credits               3.7 s  +test=workload +cases=tests/cases/l4  run passed
   MISSED store_word_space                  3.9 s  +test=workload +cases=tests/cases/l4  run passed
   run_faults: 2 faults not caught by their own assertion

Both runs end with ``BENCH PASS``. The four-lane workload case does not
fill an input buffer or a bit store, so the extra credit and the extra word
of the two faults are never spent. The same build run by hand on ``stalls``,
seed 3, stops on each fault's own assertion.

::

   [42514000] %Error: lsdm_part_input_buffer_assertions.sv:29: Assertion failed in lsdm_tb.dut.g_part[3].u_part.u_buffer.u_assertions.buffer_word_credits: ASSERTION buffer_word_credits: 9 words held
   [42507000] %Error: lsdm_bit_store_assertions.sv:30: Assertion failed in lsdm_tb.dut.g_part[3].u_part.g_store[4].u_store.u_assertions.store_word_space: ASSERTION store_word_space: 11 words used

``basic`` seed 7, ``modeswitch`` seed 4, ``backpressure`` seed 12 and
``parity`` seed 14 pass with either fault.

The faults' edits stay as they are, and at four lanes these two faults now
take ``stalls``, seed 3, in place of the workload (the field
``derivative_plusargs`` of the fault table). Their three-lane runs are
unchanged. With the same build, every fault was then caught by its own
assertion.

::

   CAUGHT buffer_word_credits               4.0 s  +test=stalls +seed=3 +cases=tests/cases/l4  input buffer returns a credit when a word arrives
   CAUGHT store_word_space                  3.8 s  +test=stalls +seed=3 +cases=tests/cases/l4  bit store takes an eleventh word
   faults took 58 s with the build
   run_faults: every fault caught by its own assertion

That rerun reused the build of the failed run (``--no-build``), so the
whole ``make LANES=4 assertions`` with the new runs had not been run in one
piece when this record was written.

7 Restored checks
=================

Fourteen checks that were taken out of the RTL had no bound counterpart in
``tb/assertions/``. They are restored as bound assertions in
``tests/assertions/bound/``, one module for each RTL module that they watch,
and the files of ``tb/`` are unchanged. They cover the crossing of the held
access and the read data, which the top's sign-off configurations waive as
qualified, the control's table access, in-flight counts and lookup strobes,
and the splitter's prefix position and word buffer. Each module has the reset
guard of section 1, on the reset of the module that it is bound to, so the
two checks of the register port follow the ``reg_clk`` reset and the others
the ``dsp_clk`` reset of their module. The checks are listed below.

===============================  =================  ==============================================================
Assertion                        Bound to           Invariant
===============================  =================  ==============================================================
``port_hold_stable``             ``lsdm_reg_port``  held access unchanged while ``request`` stays up
``port_read_data_stable``        ``lsdm_reg_port``  ``read_data`` unchanged in the two cycles before ``ack_seen`` rises
``control_hold_before_request``  ``lsdm_control``   held access unchanged in the two cycles before ``request_sync`` rises
``control_hold_while_request``   ``lsdm_control``   held access unchanged while ``request_sync`` stays up
``control_read_data_stable``     ``lsdm_control``   ``read_data`` unchanged while ``ack`` stays up
``control_access_time``          ``lsdm_control``   a table access ends within 32 cycles
``control_read_one_partition``   ``lsdm_control``   during a read only the partition read raises ``cfg_done``
``control_done_pending``         ``lsdm_control``   outside a read only a pending partition raises ``cfg_done``
``control_inflight_wrap``        ``lsdm_control``   no in-flight count of a mode counts up from 15
``control_inflight_underflow``   ``lsdm_control``   no in-flight count of a mode counts down from 0
``control_lookup_one_hot``       ``lsdm_control``   ``blk_lookup`` one-hot or zero
``splitter_position_stale``      ``lsdm_splitter``  no extract and no pending prefix while ``position_stale`` is set
``splitter_stored_words``        ``lsdm_splitter``  ``stored`` at most 8 words
``splitter_payload_distance``    ``lsdm_splitter``  ``payload_distance`` at most 8 words
===============================  =================  ==============================================================

The bound of 32 cycles lies inside the shortest reset of 34 ``dsp_clk``
cycles (specification, section 7.2), so that a request which a ``reg_clk``
reset cuts is never answered after the reset. The two partition checks split
the removed pair into a read and everything else, so that a fault can fire
one of them alone. The in-flight checks take the control's own increment
and decrement of each mode through the bind's port list.

7.1 Where they run
------------------

The restored checks join every run that builds the bound assertions, at
both lane counts, as listed below.

===================================  ==========================================================
Run                                  Restored checks
===================================  ==========================================================
``make bench``                       compiled in, all twelve runs of the release 1.1 bench
``make assertions``, faults          compiled in, thirteen planted faults of their own
``make assertions``, bench           compiled in, all twelve runs
``make assertions``, simulator       compiled in, one planted fault and all twelve runs
Sign-off, gate simulation            not compiled in (section 2)
===================================  ==========================================================

``make bench`` runs at both lane counts through ``scripts/bench_copy.py``
on the design file of the lane count, whose bench is the release 1.1 bench
of the patched copy. The script adds the files of
``--assertions`` to the copy's assertion folder, so that the bench's own
``run_bench.sh`` builds them. All three parts of ``make assertions`` take
the design file at both lane counts. The designs name the patched copy
``build/eco/src``, and every script reads it from the make file's
``ECO_SRC`` (``--eco-src``), so a run in another build folder reads its own
copy.

7.2 Planted faults
------------------

``tests/assertions/run_faults.py`` plants one fault for each restored check
but ``port_hold_stable`` (section 7.4), beside the fifteen of section 4 and
in the same build. The faults and their runs are listed below. They take the
same run at both lane counts.

===============================  ===============================================================  ==================
Assertion                        Planted fault                                                    Bench run
===============================  ===============================================================  ==================
``port_read_data_stable``        the control clears ``read_data`` in a ``dsp_clk`` reset          resets, seed 5
``control_hold_before_request``  the control synchronizes the request in one stage                basic, seed 1
``control_hold_while_request``   the port loads the held access whenever ``reg_req`` is low       resets, seed 5
``control_read_data_stable``     the control reloads ``read_data`` while ``ack`` is up            basic, seed 1
``control_access_time``          the interval table is granted only between groups                basic, seed 1
``control_read_one_partition``   the control sends a table read to every partition                basic, seed 1
``control_done_pending``         the control waits on one partition for a table write             basic, seed 1
``control_inflight_wrap``        the in-flight count never counts down                            basic, seed 1
``control_inflight_underflow``   a lookup counts down every mode                                  basic, seed 1
``control_lookup_one_hot``       the spine also sends the first words of partitions 0 and 4 to    basic, seed 1
                                 partitions 1 and 5
``splitter_position_stale``      the splitter reads the prefix position while a descriptor waits  basic, seed 1
``splitter_stored_words``        the head is taken one word before a pending prefix               stalls, seed 3
``splitter_payload_distance``    the input register's word counts as stored for the payload       stalls, seed 3
===============================  ===============================================================  ==================

The fault of ``port_read_data_stable`` is the one that the comment on
``read_data`` in the control warns of. It is caught where a ``dsp_clk``
reset meets an acknowledge that is still in the port's synchronizer.

7.3 Runs
--------

The runs were made on the RTL of commit 3107aec, which holds the mended
register port and control and the ``PARITY_SOURCE`` register, with the
assertion files, scripts and make targets of this section. Each lane
count ran ``make assertions`` from an empty build folder with
``ASSERTION_JOBS=4``, one after the other, on a machine shared with other
work, so the times are rough.

=============================  ======================  ======================
Part                           Three lanes             Four lanes
=============================  ======================  ======================
Planted faults                 28 of 28 caught, 338 s  28 of 28 caught, 304 s
                               (build 314 s)           (build 272 s)
Bench with the assertions      12 of 12 pass,          12 of 12 pass,
                               runs 19.1 s             runs 22.0 s
Simulator                      2 bad cases caught,     2 bad cases caught,
                               12 of 12 pass           12 of 12 pass
Whole target                   695 s, exit 0           561 s, exit 0
=============================  ======================  ======================

``make bench`` from an empty bench folder passed 12 of 12 at both lane
counts, with runs of 17.1 s at three lanes and 19.6 s at four. The
four-lane fault run ended as follows. The three-lane lines are the same but
for the case root and the times.

::

   CAUGHT port_read_data_stable             0.1 s  +test=resets +seed=5 +cases=tests/cases/l4  control clears read_data in a dsp_clk reset
   CAUGHT control_hold_before_request       0.0 s  +test=basic +seed=1 +cases=tests/cases/l4  control synchronizes the request in one stage
   CAUGHT control_hold_while_request        0.1 s  +test=resets +seed=5 +cases=tests/cases/l4  port loads the held access whenever reg_req is low
   CAUGHT control_read_data_stable          0.1 s  +test=basic +seed=1 +cases=tests/cases/l4  control reloads read_data while ack is up
   CAUGHT control_access_time               1.3 s  +test=basic +seed=1 +cases=tests/cases/l4  interval table granted only between groups
   CAUGHT control_read_one_partition        1.0 s  +test=basic +seed=1 +cases=tests/cases/l4  control sends a table read to every partition
   CAUGHT control_done_pending              0.2 s  +test=basic +seed=1 +cases=tests/cases/l4  control waits on one partition for a table write
   CAUGHT control_inflight_wrap             1.4 s  +test=basic +seed=1 +cases=tests/cases/l4  in-flight count never counts down
   CAUGHT control_inflight_underflow        1.3 s  +test=basic +seed=1 +cases=tests/cases/l4  a lookup counts down every mode
   CAUGHT control_lookup_one_hot            1.4 s  +test=basic +seed=1 +cases=tests/cases/l4  spine sends the first word of a block to the next partition too
   CAUGHT splitter_position_stale           1.2 s  +test=basic +seed=1 +cases=tests/cases/l4  splitter reads the prefix position while a descriptor waits
   CAUGHT splitter_stored_words             0.9 s  +test=stalls +seed=3 +cases=tests/cases/l4  splitter takes the head one word before a pending prefix
   CAUGHT splitter_payload_distance         0.9 s  +test=stalls +seed=3 +cases=tests/cases/l4  splitter counts the word in its input register as stored
   faults took 304 s with the build
   run_faults: every fault caught by its own assertion

The simulator's second bad case is the fault of
``control_hold_before_request``, which it stopped on that assertion at both
lane counts. Each of the thirteen restored faults, run to the end in the
simulator by hand at both lane counts, fired its own assertion first.

Verilator stops at the first failed assertion. Run on past it, with
Verilator's error limit raised and in the simulator, five of the restored
faults also fire later assertions, the same in both, as listed below.

===============================  ==================================================================
Planted fault of                 Later assertions
===============================  ==================================================================
``control_hold_while_request``   ``port_hold_stable``
``control_inflight_wrap``        ``control_inflight_underflow``
``control_lookup_one_hot``       ``splitter_word_credits``, ``lookup_slot_credits``,
                                 ``group_start_blocks_whole``, at three lanes also
                                 ``buffer_word_credits``
``splitter_position_stale``      ``splitter_stored_words``
``control_read_one_partition``   ``control_done_pending``, at four lanes only
===============================  ==================================================================

Run on the same way in Verilator, the faults of section 4 set off the later
assertions named in section 5 at three lanes. At four lanes
``splitter_slot_credits`` is followed by ``lookup_slot_credits`` alone,
``assembler_output_credits`` by ``reorder_output_credits``, and
``lookup_slot_credits`` by ``group_start_blocks_whole``.

With ``+assertion_counts`` the bench prints how often the crossing and
access checks were judged. Over the twelve runs each lane count checked
between 294 and 853 acknowledges and between 301 and 858 requests a run,
and up to 463 table accesses. The longest table access was 6 cycles at
either lane count, against the bound of 32. The two ``resets`` runs make no
table access, so ``control_access_time`` is judged there on none.

The table below compares the checks before and after this change.

==========================================  ===========  ===========
Protocol checks                             Before       After
==========================================  ===========  ===========
Bound assertions                            15           29
Of these, seen to fire first on a fault     15           28
Removed checks with no bound counterpart    14           0
Planted faults at each lane count           15           28
==========================================  ===========  ===========

7.4 The held access at the port
-------------------------------

No planted fault makes ``port_hold_stable`` fire first. The held access
is loaded from the host's bus, so a fault can only give it a new value under
a live request where the host changes its bus, which the bench does only
when a ``reg_clk`` reset cuts the request. While
the control is out of reset its ``request_sync`` is up within three
``dsp_clk`` cycles of the request, and ``control_hold_while_request``
samples the same registers 8.5 times as often, so it fires first. The port's
check alone sees a change while the control is in reset, when both resets
cut the request, and in every run that does so a cut by the ``reg_clk``
reset alone comes first. The fault of ``control_hold_while_request``, run on
with Verilator's error limit raised in ``resets``, seed 5, shows both.

::

   [2515000] ASSERTION control_hold_while_request: held access 800000000002 changed to f7039507f5e7 while re...
   [2522000] ASSERTION port_hold_stable: held access 800000000002 changed to f7039507f5e7 while the request ...
   reset 22: dsp_rst_n 0, reg_rst_n 1, 32.000 ns, ended at 4660.130 ns
   [4818000] ASSERTION port_hold_stable: held access 800000000004 changed to 7c9850db97fe while the request ...
   reset 23: dsp_rst_n 1, reg_rst_n 1, 32.000 ns, ended at 4830.684 ns

The run fired ``control_hold_while_request`` 10 times, each followed by
``port_hold_stable`` one ``reg_clk`` cycle later, in the cuts by the
``reg_clk`` reset alone, and ``port_hold_stable`` 9 times more on its own in
the cuts by both resets. The run still ended with ``BENCH PASS``, because
the cut request is repeated, so only the assertions see this fault.

7.5 First choices that failed
-----------------------------

The first fault of ``splitter_stored_words`` held the head at the prefix
during the two cycles of the lookup. It only fires the check if the buffer
is full in those cycles with the prefix a word behind the payload. It
passed ``stalls``, seed 3, and eight other runs, and the fault run reported
it ``MISSED`` and failed. While no prefix is pending, ``stored`` and
``payload_distance`` are the same count, so a fault that moves the payload
position fires both at once. The fault now moves the head alone while a
prefix is pending.

The fault of ``splitter_payload_distance`` first took ``workload``. At four
lanes the early read gave wrong beats there before either count left the
buffer, so the bench failed with no assertion fired, and the four-lane fault
run reported ``MISSED`` and failed. ``stalls``, seed 3, fills the
buffer at both lane counts and is now the fault's run.

7.6 Limits
----------

* ``port_hold_stable`` has no planted fault of its own (section 7.4).
* The checks name internal signals of the three modules (``request_sync``,
  ``table_busy``, ``pending``, ``g_inflight[m].increment``,
  ``position_stale``, ``stored`` and others). A renamed signal stops the
  build, which fails every part of the target.
* The splitter's buffer of 8 words is a constant in the assertion module,
  because it is a local parameter that a bind cannot read.
* ``lane_within_stored_bits`` of section 1 takes the byte strobes of lanes 0
  to 2 through its bind. At four lanes the strobe of lane 3 reads as 0, so
  for contexts 12 to 15 the test that a byte read finds a word of its block
  left is made only in the first step.
