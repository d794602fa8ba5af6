.. ---------------------------------------------------------------------------
.. design_review.rst    Review findings against the plan
.. ---------------------------------------------------------------------------

==============================
Lumpsucker-DM design review
==============================

1 Findings
==========

The plan was reviewed against the requirements before design work, by readers
who had no part in it. They worked concrete cases through the plan and
recomputed its budgets. Each finding below gives the failing case, its
severity, the fix that the specification now carries and the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Counts (3, 3, 0, 0) at n = 6 and W = 24: B2 = B3, so a V in the
       truncation slack [B3, R) selects amplitude 3, whose count is zero. The
       count wraps and R' needs more shift than planned. A zero R0 fails
       alike.
     - high
     - The highest amplitude with a nonzero count takes the top of the
       interval, and boundaries above it are masked (specification 3.2).
       Rows with counts above 256 or R0 outside [2^19, 2^20) are refused.
     - Bench case ``slack``, composition check of every codeword in the
       model, refused-write runs.
   * - R2
     - With small k or long ``map_ready`` back-pressure, the header of group
       g+2 reaches a partition while group g still runs, and its context
       load overwrites a running codeword.
     - high
     - Each context has a pending slot that the ring takes at a group start.
       The splitter starts a block only against a free slot
       (specification 2.3, 2.5).
     - Bench cases ``smallk`` (k = 0) and long back-pressure runs.
       Assertions ``splitter_slot_credits`` and ``lookup_slot_credits``.
   * - R3
     - Mode A runs, a block cut with A's k waits for a credit, the host
       selects B and rewrites row {A, 5}. The waiting block reads the new
       row, unflagged. An interval write during a stall changes the
       remaining steps of a group.
     - high
     - Blocks are counted in flight for their mode, and writes to a mode
       that is active or in flight, and interval writes while enabled, busy
       or in flight, are refused and flagged (interface 2.3).
     - Bench runs with a mode switch under back-pressure and an interval
       write during a stall. Assertions ``control_row_write_idle``,
       ``control_interval_write_idle`` and ``part_interval_write_idle``.
   * - R4
     - The staging queue drains the group's last words until about 16
       cycles after the last step, so a swap at the group end collides with
       writes to the same bank.
     - medium
     - The swap is the cycle after the queue writes the group's last word
       (specification 4.2).
     - Fixed-latency probe, and the testbench's check of every output beat,
       which a bank read and written in one cycle would corrupt. Assertions
       ``reorder_bank_unread`` and ``swap_latency``.
   * - R5
     - A header cycle plus ceil(k/64) words a block costs 9 cycles at
       k = 457 against 8, and an 8-word bit store delays the next group.
     - medium
     - Header fields travel as side-band bits of the first word, and the bit
       store has nine words a context, ten since change C3 (specification
       2.3, 2.6).
     - Bench workload at the top-rate mode (k of 490 or more) with its
       throughput figure.
   * - R6
     - With ``LANES`` = 3, dealing fixed at 16 contexts sends blocks to
       contexts that do not exist.
     - medium
     - Block n goes to partition (n div C) mod 8 and context n mod C, with
       C = 4 x ``LANES`` (specification 2.2). The advice to keep
       ``LANES`` = 4 is not adopted, because the requirements let the lane
       count follow trial synthesis.
     - Bench and model at the chosen ``LANES``, output order check.
   * - R7
     - The flops alone of the first estimate exceed its 27,000 cells and
       its outline.
     - high
     - The outline is derived from the first synthesis, and utilization is
       counted as sign-off counts it.
     - First-synthesis cell count and derived floorplan, recorded in the
       run table.
   * - R8
     - A 24 x 31 multiply at SS needs about 868 ps against 866 ps after
       uncertainty and OCV.
     - medium
     - W is 20, and u may pass to the next stage in carry-save form.
     - Placed timing of the partition at SS.
   * - R9
     - The size check allows 1.5 times the locked cell count, three times
       the planned cells.
     - medium
     - Kept. The locked count is a ceiling, and the sizing rule of
       specification 6.1 with the recorded counts holds the design to its
       planned size.
     - Cell counts recorded at each synthesis.

2 Second review
===============

A second reading of the plan found the cases below. Each was entered into the
specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - W = 20, counts (251, 5, 0, 0), R0 = 2^19. The slack widens the
       intervals of amplitude 1 until one holds 253 payloads while only 252
       codewords follow, so two payloads give one codeword. Composition
       checks still pass.
     - high
     - k obeys the bound of specification 3.3, which the table generator
       applies. The model's inverse matcher checks the all-zero, all-one
       and random payloads of every row.
     - Model self-check over every row.
   * - S2
     - k = 500 and the input pauses for 600 cycles after two words of the
       last context. The group starts on loaded slots alone, and the lane
       runs out of payload after about 54 steps and shifts in stale bits.
     - high
     - A group starts only when every context holds all words of its block
       (specification 4.1). The nine-word depth was rechecked for k of 449
       to 460, which needs eight words but frees them late. The model's
       estimate is 23.78 of 24 amplitudes a cycle there at ``LANES`` = 3
       (23.43 with eight words), while the top-rate mode keeps 24.00. A
       tenth word removes the shortfall (change C3).
     - Bench run with long ``fec_valid`` gaps, model bit-store estimate.
       Assertions ``group_start_blocks_whole`` and
       ``lane_within_stored_bits``.
   * - S3
     - ``map_ready`` stays low after a swap. The next group ends, the swap
       follows and the following group overwrites the unread bank, or the
       staging queue overflows if the swap is delayed.
     - high
     - A group starts only when the bank that it will write holds no unread
       word (specification 4.1).
     - Bench run with long ``map_ready`` back-pressure. Assertion
       ``reorder_bank_unread``.
   * - S4
     - The splitter has sampled mode 0 and looked up k, waiting for a free
       slot. The host selects mode 1, sees mode 0 drained and rewrites row
       {0, p}. The partition then loads a composition that does not match
       the cut.
     - high
     - A block counts in flight from the cycle after the splitter samples
       its mode until its lookup, for refusals and for ``STATUS``
       (interface 2.3).
     - Bench run that switches mode under back-pressure and rewrites the
       old mode at once. Assertion ``control_row_write_idle``.
   * - S5
     - ``dsp_rst_n`` is asserted alone during a table write. Acknowledging
       reports a lost write, and returning to idle hangs a host that holds
       ``reg_req``.
     - high
     - ``reg_ack`` stays low during a ``dsp_clk`` reset, and a request
       still held is carried out from its start when the reset ends
       (specification 7.2).
     - Bench runs with resets in each phase of a register transfer.

3 Changes after review
======================

The changes below were made after the reviews, from layout runs. They have
not yet been reviewed by readers outside the design work.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - The partitions close M1 to M6 over their outlines, so every
       horizontal top wire runs in the spine. About 1,200 wires cross its
       middle, and the 24 um spine of the plan overflowed global routing by
       302,106 tracks.
     - high
     - The spine is about 50 um tall, 51.84 um since change C2, and the
       outline 1.85:1 (specification 8.2). Fewer spine wires, for example read data and output words
       gathered along each row, would let it shrink again.
     - Run ``first_route``, floorplan check.
   * - C2
     - Fences kept the splitter, the register port and the assembler at the
       west end, the centre and the east end of the spine. Only registers
       and clock gates keep their module's name in the flat netlist, so the
       gates of the splitter's bit-count copy were placed outside its fence,
       and its register outputs crossing the fence's edge overflowed the
       global route by 12,534 gcell edges.
     - high
     - The top's cells are placed by their connections with no fence. The
       splitter lies in the western half of the spine and the assembler
       east of the centre, cells keep 5.4 um off the spine's long edges,
       and the spine is 51.84 um (specification 8.2).
     - Run ``top_route``, floorplan check.
   * - C3
     - With nine words a context, mode 2 of the model's tables (k of 451 to
       460) runs at 23.78 of 24 amplitudes a cycle, because a block of eight
       words waits for the running codeword to free its word 6.
     - medium
     - The bit store has ten words a context (specification 2.6). The model
       check holds every mode to the full rate.
     - Model check ``bit store``, partition synthesis and layout.
       Assertion ``store_word_space``.

4 Review of the changes
=======================

Changes C1 and C2 were reviewed against the requirements and the plan by a
reader outside the design work, from the documents alone. The findings and
their answers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - V1
     - The cell-free bands along the spine's edges hold no cells, so each
       partition output that runs along them must drive its whole run. At a
       cut at x = 275 um the north band carries 268 wires of the two western
       north partitions against about 253 free tracks, and a run of 311 um
       loads a partition output with 53 fF, where the partition was closed
       for 4 fF.
     - medium
     - The blockages are soft, so repair may still buffer in the bands, and
       the global route that follows the repair is clean. The partitions'
       timing views carry the real load at the top, whose sign-off times
       slew, capacitance and slack on them. Flat timing times every
       partition output with its routed top net. The band width itself was
       found by global routes (run ``top_route``), not by a cut count.
     - Top sign-off electrical and slack checks, flat timing.
   * - V2
     - The 1,200 spine wires of C1 are the total of every spine wire, not
       the count at any one cut, which is at most about 850. The 24 um
       overflow was measured with the fences in place, and no fence-free
       route at a smaller spine is recorded. The outline aspect and the
       margins were not derived.
     - low
     - Fence-free global routes at 49.68 um left 2 to 12 edges over capacity
       and one at 51.84 um none (run ``top_route``). A spine below 49.68 um
       was not tried. The margins and the aspect are now derived in the
       specification, section 8.2.
     - Run ``top_route``, floorplan check of the spine and outline.
   * - V3
     - No document said which row and column each partition occupies, so
       the positions of the scan ports could not be worked out.
     - low
     - The specification, section 8.2, lists every partition's row, column,
       orientation, origin and scan port range.
     - Floorplan check of partition rows, scan shift check.

5 Assertions without a finding
==============================

The protocol assertions of the testbench are bound to the RTL modules in
the RTL runs of ``make bench`` and ``make assertions``. Most of them are named above beside the finding
that they cover. The assertions below cover no finding. They hold each
credit counter to its depth and the lookup latency to the specification,
section 5.

==============================  ==============================================
Assertion                       Invariant
==============================  ==============================================
``splitter_word_credits``       no partition has more than 8 word credits
``buffer_word_credits``         the input buffer holds at most 8 words
``assembler_output_credits``    at most 10 output credits are free
``reorder_output_credits``      a partition holds at most 10 output credits
``lookup_latency``              a context load 4 cycles after its first word
==============================  ==============================================

6 Review of release 1.1
=======================

The change of release 1.1, the register ``PARITY_SOURCE`` as an ECO on the
routed top (specification, section 11), was reviewed against the
requirements by one reader who had no part in it. The findings and their
answers are listed below. The reader also recomputed the budgets that the
change touches and found them held: the top's ``dsp_clk`` chains stay within
1,500 flops with all 16 new flops on one chain, and the new flops' paths
from the partition pins are no longer than the 1.0 paths into ``FLAGS``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - ``read_data[15:0]`` of the patched RTL also loads the read select of
       all eight partitions, and the unmapped-write decode feeds
       ``FLAGS.unmapped``. Copying the resynthesized fan-in cones of those
       registers into the layout leaves about 160 cells of 1.0 dead (the
       AND-OR trees and their hold buffers). Sweeping them breaks the frozen
       placement and the bound on cells added, and replaces a read path that
       1.0 rebalanced for timing.
     - high
     - The patch only adds gates. The new read bits are ORed into the old D
       inputs of ``read_data[15:0]``, whose 1.0 logic gives zero at 0x0005,
       the D input of ``FLAGS.unmapped`` keeps the flag on a write to
       0x0005, and the 16 flops, their W1C logic and the decode are new.
       No 1.0 cell is removed, so ``except`` lists only the new clock sinks.
     - The ECO level's ``frozen``, ``equiv`` and ``rtl`` checks and its
       goals on cells added, removed and moved (run ``eco_parity``).
   * - E2
     - The block forms the parity bit of every word that it writes, so no
       port sequence raises ``cfg_parity``. A control unit that sets bit p
       from partition (p + 4) mod 8, or swaps the two fields, passes a bench
       without error injection, and no 1.0 run sets ``FLAGS`` bits 2 and 3.
     - medium
     - One documented fault injection flips one stored bit of one
       partition's table copy through the bench's model of the 256x32 SRAM,
       in the RTL and the netlist runs (test cases, section 5, "Table bit
       flip").
     - Bench runs ``parity`` (every level) and ``parity_source`` (ECO
       level), on the RTL and in the sign-off's gate simulation, and the
       ECO level's planted faults ``parity_source_rotated``,
       ``parity_source_swapped`` and ``parity_source_clear_wins``.
   * - E3
     - Partition 3 errs (``FLAGS`` = 0x04, ``PARITY_SOURCE`` = 0x0008), the
       firmware reads both, partition 5 errs, and the firmware writes
       0x0008 to ``PARITY_SOURCE`` and 0x04 to ``FLAGS``. ``FLAGS`` reads
       clear while ``PARITY_SOURCE`` holds 0x0020, so firmware that polls
       ``FLAGS`` misses the second error.
     - low
     - The interface states the clearing order: clear the ``FLAGS`` bit
       first, then read ``PARITY_SOURCE`` and write back exactly the bits
       read (interface specification, section 2.4).
     - Bench run ``parity_source``: the failing order with an error between
       the two clears, and the stated order, which keeps the second error
       visible.

7 Review of derivative 2.0
==========================

The change of derivative 2.0, four lanes in each partition (specification,
section 12), was reviewed against the requirements. The findings and their
answers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - The bench and cases of release 1.x cannot measure four lanes. A
       round is then 1,024 beats, and the released workload case has 480
       blocks (3,840 beats), so the bench counts three rounds, stops on its
       minimum of four and never prints ``FIGURE amps_per_cycle``. The
       uneven case has 1,548 blocks, 96 groups of 16 and 12 more. The last
       group of partition 0 waits for four pending slots that never fill,
       and 96 beats never arrive. The 1.0 bench also expects a write to
       0x0005 to set ``FLAGS.unmapped``, which ``PARITY_SOURCE`` ends.
     - high
     - The derivative runs the locked bench of release 1.1 unchanged, with
       cases of its own in ``tests/cases/l4`` that the model generates at
       four lanes. They hold whole groups of 16 blocks, a sustained
       workload of at least four output rounds of 1,024 beats, and uneven
       contexts chosen again (specification, section 12.3).
     - The sign-off's bench on ``lsdm_part_l4`` and ``lsdm_top_l4`` with the
       l4 cases, and the top's goal ``bench_amps_per_cycle`` >= 32.
   * - D2
     - Read as a bound on the routed netlist, the ceiling of 45,000 cells
       a partition fails at four lanes. Release 1.x grew from 30,341 synthesized to 39,139 routed partition
       cells (1.29 times, run ``release``), so a four-lane partition of
       about 39,700 cells at synthesis would be about 51,000 routed, above
       the ceiling.
     - low
     - The ceilings of 45,000 a partition and 26,000 for the top's own
       logic bound the synthesized netlist, and the sign-off's size check
       allows 1.5 times (specification, section 12.3). About 10,240
       bit-store flops each carry a polarity inverter, since the scan flop
       has an inverted output only. Writing the stores from one inverted
       copy of their shared write bus would save most of them, and this is
       left as area recovery.
     - Cell count at the first synthesis of each derivative level (run
       ``first_synthesis_l4``), and the sign-off's size check.
   * - D3
     - A count of 22 blocks at three lanes divides the chip's 512
       amplitudes a cycle by 24 a block and rounds up. Each stream is served by blocks
       of its own, so a stream of 128 amplitudes a cycle needs six blocks
       (5.33 rounded up) and the chip 24. The derivative then saves eight
       blocks, not six.
     - low
     - Blocks are counted for each stream, 24 at three lanes and 16 at four
       (specification, sections 1 and 12.2).
     - The README's comparison table of three and four lanes.
   * - D4
     - CI took 21 min 22 s with releases 1.0 and 1.1, above its aim of 20
       minutes, and its time is set by the top's function checks (1,250 s,
       run ``ci_time``). The derivative's function checks and layout steps
       added to the same lanes would lengthen it further.
     - low
     - The derivative's steps run in CI lanes of their own, beside those of
       releases 1.0 and 1.1.
     - CI's derivative lanes, and the CI time of the first landing with the
       derivative (run ``ci_time``).
