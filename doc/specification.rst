.. ---------------------------------------------------------------------------
.. specification.rst    Lumpsucker-DM block specification
.. ---------------------------------------------------------------------------

============================
Lumpsucker-DM specification
============================

1 Design
========

Lumpsucker-DM is the probabilistic-shaping distribution matcher of a 1.2T
coherent DSP. It cuts the bit stream of the FEC encoder into blocks and turns
each block into a codeword of 256 two-bit amplitude indices whose composition
is exactly one of 64 multisets of the active rate mode. The chip shapes
136 GBd dual-polarization PCS-64QAM as four streams of 128 amplitude indices
a cycle, and each stream is served by blocks of its own. A block of three
lanes gives 24 amplitudes a cycle, and a stream needs six of them (5.33
rounded up), 24 in the chip. The four-lane derivative of section 12 gives
32, which makes exactly four blocks a stream and 16 in the chip. Sign bits
bypass the block.

The block is implemented in ASAP7 at 1.0625 GHz (941 ps) and contains eight
identical hardened partitions (``lsdm_part``) under a top (``lsdm_top``) whose
own logic sits in a central spine. Each partition holds five SRAM macros of
the shapes 256x32 and 128x64, 40 in the block. The 256x64 shape is withdrawn
in this memory release and is never instantiated.

The ports, the register map and the handshakes are given in the interface
specification. This document gives the function, the schedule, the clocks and
resets, and the physical plan.

1.1 Main figures
----------------

The main figures of the block are listed below. ``LANES`` is the number of
arithmetic-coding lanes in each partition (section 6.1).

============================  =====================  ==========================
Figure                        Value                  Note
============================  =====================  ==========================
Clock ``dsp_clk``             1.0625 GHz (941 ps)    136 GBd over 128 symbols
Clock ``reg_clk``             125 MHz                asynchronous
Partitions                    8                      two rows of four
Lanes per partition           ``LANES``              3 or 4, a build parameter
Contexts per partition        4 x ``LANES``          one codeword each
Codeword length               256 amplitudes         2 bits each
Throughput                    8 x ``LANES`` ampl.    per ``dsp_clk`` cycle
Interval width W              20 bits
Reciprocal width              31 bits                scale 2^30
SRAM macros                   40                     five per partition
============================  =====================  ==========================

1.2 RTL freeze
--------------

The RTL is frozen at commit 07a266b. At that commit both levels reach 100%
of lines and branches with the testbench of commit 352c2c3, every drawn
mutant is caught, and both levels are routed to GDS. A later change to
``rtl/`` needs a reason from a sign-off report, a review item or a failing
test, which its commit message names. Two such changes followed, listed in
the README, section 4: the register ``PARITY_SOURCE`` taken into the RTL,
and the mends of requests held through a reset (section 7.2).

The outline is frozen with the RTL. The partition's die is 133.92 x
125.28 um (16,777 um2) and the block's 574.99 x 311.04 um (178,846 um2)
(section 8), against limits of 16,800 um2 and 179,000 um2 on the die area
that sign-off checks as goals at each level.

2 Data flow
===========

2.1 Input stream and blocks
---------------------------

The input is a stream of bits carried 64 at a time on ``fec_data``. Bit
``fec_data[0]`` of a word comes first in the stream. The stream is cut into
blocks that follow each other with no gap. A block holds a 6-bit prefix
followed by a payload of k bits. The first bit of the block is bit 0 of the
prefix. The prefix and the active mode select one multiset (row
``64 * mode + prefix`` of the composition table), and the row gives k, so a
block is 6 + k bits long. k is at most 511. Full rate needs 6 + k <= 512,
because a block is due every 8 cycles at ``LANES`` = 4, so the table generator
keeps k at 506 or less.

Blocks are numbered n = 0, 1, 2, ... from the end of a ``dsp_clk`` reset.
The mode is sampled once for each block, when the prefix splitter reads its
prefix, once the first word of the block before it has been sent. This can be
before the block's pending slot is free. A change of ``CTRL.mode`` therefore
takes effect at a block boundary. ``CTRL.enable`` is sampled at the same point,
so a block whose mode has been sampled is always completed.

2.2 Dealing
-----------

Each partition runs ``LANES`` lanes, and each lane interleaves four codewords,
so a partition holds C = 4 x ``LANES`` contexts. Block n is dealt to
partition (n div C) mod 8 and to context n mod C there. Each partition
therefore takes C consecutive blocks in turn. A group is one codeword in each
context of a partition. All contexts of a partition start a group together and
then advance one amplitude every four cycles, so a group lasts 1,024 cycles.

2.3 Prefix splitter
-------------------

The splitter in the top reads the prefix of each block, samples the mode,
looks up k in its own copy of the bit counts (256 rows of 9 bits, written
together with the composition table) and advances by 6 + k bits. It sends the
block to its partition as max(1, ceil(k / 64)) payload words. Payload bit i is
bit i mod 64 of word i div 64, and bits past k in the last word are zero. The
mode, the prefix and the context travel as side-band fields of the first word,
so a block costs no header cycle.

The splitter sends the first word of a block only when the block's context has
a free pending slot in its partition (section 2.5), and sends a word only against a credit
for the partition's input buffer. A pending slot is free from the group start
that took its previous contents.

2.4 Output
----------

The output is a stream of 64-bit beats on ``map_data``. Each beat holds 32
amplitudes, and amplitude i of a beat is ``map_data[2i+1:2i]``. The codewords
leave in block order, each as eight consecutive beats, and beat j of a
codeword holds its amplitudes 32j to 32j + 31. The frame assembler takes the
partitions in turn, 32 x ``LANES`` beats from each, with no idle cycle between
partitions while ``map_ready`` is high and the next partition has a group
ready.

2.5 Multiset lookup and pending slots
-------------------------------------

The first word of a block starts a lookup of the composition table at address
``{mode, prefix}``. The entry is written into the pending slot of the block's
context. The ring of the lanes takes all pending slots at a group start, so a
lookup never disturbs a running codeword. Register accesses to the table use
only cycles with no lookup, so the lookup latency is fixed (section 5).

2.6 Bit store
-------------

Each context keeps the payload words of its blocks in a circular store of ten
64-bit words. Nine words held the full rate in the top mode but not at k of
451 to 460, where a block of eight words can bring its last word only after
the running codeword has freed its word 6. A word is freed when its last bit has entered the lane's bit
window. The words
of the next block are written while the current codeword consumes the earlier
ones. A lane that has used all payload bits of its block shifts in zeros, and
the last step frees every word of the block that the codeword left unread.

3 Arithmetic coding
===================

3.1 Composition entry
---------------------

A composition entry holds the counts n0, n1 and n2 of amplitudes 0 to 2, the
payload length k and the initial interval R0. The count of amplitude 3 is
n3 = 256 - n0 - n1 - n2. A valid entry has n0 + n1 + n2 <= 256 and
2^19 <= R0 < 2^20. The register port refuses any other entry (interface
specification, section 4).

3.2 Step
--------

The state of a codeword is its interval R (W = 20 bits), its offset V
(20 bits) and its remaining counts c0 to c3. It starts with R = R0, counts
n0 to n3, and V holding a zero followed by the first 19 payload bits, the
first payload bit as the most significant. The invariant V < R holds
throughout.

Step t (t = 0 to 255) has m = 256 - t amplitudes left and uses the interval
table entry ``recip[t]``, which holds floor(2^30 / m). It runs as follows.

1. u = floor(R x recip[t] / 2^30).
2. B0 = 0, B1 = u x c0, B2 = u x (c0 + c1), B3 = u x (c0 + c1 + c2).
3. h is the highest amplitude whose remaining count is nonzero. The amplitude
   s is the highest j <= h with Bj <= V. The top of its interval is R when
   s = h and B(s+1) otherwise.
4. V' = V - Bs and R' = top - Bs. The count cs is reduced by one.
5. R' is shifted left by its leading zeros z within W bits, so that it lies in
   [2^19, 2^20). V' is shifted left by the same z, and the next z payload bits
   enter at the bottom, the earliest as the most significant.
6. s is the amplitude of step t.

Because the truncation slack, the part of R above u x m, always goes to an
amplitude that still has a count, no count wraps and every codeword meets its composition exactly.
With R >= 2^19 and recip[t] >= 2^22, u is at least 2^11, so z is at most 8.

3.3 Decodability and the payload length
---------------------------------------

Truncation widens the interval of the slack amplitude h. If the widest final
interval of a multiset could hold two payloads, two payloads would give the
same codeword. The payload length k of every table row therefore satisfies

   k <= log2(256! / (n0! n1! n2! n3!)) - sum over a of log2(F_a)

with F_a = product over j = 1 to n_a of (1 + M_a^2 (2^-19 + 2^-30) / j) and
M_a = n0 + ... + n_a, the most amplitudes left while a is the slack amplitude.
F_a bounds the growth of every interval in which amplitude a takes the slack,
so the bound holds for every codeword. A multiset with a single codeword gets
k = 0, where the bound itself is negative. The reference model's table generator
applies it, and its inverse matcher recovers the payload of random blocks and
of the all-zero and all-one payloads of every row.

4 Group schedule
================

4.1 Group start
---------------

A partition starts a group when all four conditions hold:

* the previous group has run its 256 steps;
* every context has its pending slot loaded;
* every context has all payload words of its block in its bit store;
* the reorder bank that the group will write holds no unread word.

The conditions are judged only in every fourth cycle of the partition,
counted from the first cycle after its own reset ends (its cycles 4m + 1),
and the group starts in the first such cycle in which all four hold. Its
first step follows three cycles later. The step schedule is therefore in a
fixed phase with the end of the reset.

Waiting for the whole payload keeps a lane from shifting in stale bits when
the input pauses. Waiting for the bank keeps output back-pressure from
overwriting a group that has not been read. At full rate all four conditions
are met before the previous group ends.

4.2 Reorder store and swap
--------------------------

The partition holds two 128x64 banks used as a double buffer. The lanes write
one bank while the output reads the other, and no bank is read and written in
the same cycle. A word holds 32 amplitudes of one codeword, and codeword c of
a group occupies words 8c to 8c + 7. All contexts complete a word within four
cycles, and the write port takes one word a cycle. The gather register of
lane l is therefore l amplitudes longer than a word, so it still holds its
completed word when the port takes it, and the gather registers together
serve as the staging queue of C words. The swap is the cycle after the last
word of a group is written, C + 1 cycles after the group's 1,024 cycles, or the cycle
after the read bank's last word is read if that is later.

5 Fixed latencies
=================

Two latencies are fixed and equal in the RTL and the reference model. Cycles
are ``dsp_clk`` cycles.

==============================================  ========  ===========
Latency                                         Value     Required
==============================================  ========  ===========
Prefix at the partition port to context load    4         5 at most
Buffer swap to first amplitude at map_data      6         8 at most
==============================================  ========  ===========

The first is counted from the cycle in which the first word of a block is on
the partition's ``blk_`` port to the first cycle in which its pending slot
holds the entry. Its stages are the input register, the SRAM read, the output
register and the slot write.

The second is counted from the cycle in which the read bank changes to the
cycle in which ``map_valid`` is high with the first beat of that group, when
the assembler is waiting for this partition with its credits granted, the
output is idle and ``map_ready`` is high. Its stages are the read address, the
SRAM read, the partition's output register, the spine register, the
assembler's input register and the ``map_data`` register. It is the same for
every partition.

6 Partition
===========

6.1 Lanes
---------

A lane is a four-stage ring, and each codeword's state travels with it. The
four stages are the four parts of the step in section 3.2: the multiply by
the reciprocal, the boundaries, the selection and the renormalization. The
recurrence has exactly four cycles and is the block's critical loop. The step
counter of the partition drives one read of the interval table for each step,
which serves all lanes.

``LANES`` is set to 3 or 4 after the first synthesis, to the value whose
partition cell count comes nearest 22,500, and the chip's block count follows.

6.2 Memories
------------

The five macros of each partition are listed below.

===================  ==================  =====  ================================
Use                  Macro               Count  Access
===================  ==================  =====  ================================
Composition table    fakeram7_256x32     2      low and high word, read together
Interval table       fakeram7_256x32     1      one read every four cycles
Reorder store        fakeram7_128x64     2      one bank written, one read
===================  ==================  =====  ================================

Every macro sits behind a wrapper (``lsdm_sram_256x32``, ``lsdm_sram_128x64``)
with the project's own behavioral model. The macro views are typical only, so
they carry a 10% derate.

7 Clocks, resets and modes
==========================

7.1 Clocks and modes
--------------------

The two clocks are asynchronous to each other.

==========  ===========  ===============================================
Clock       Frequency    Domain
==========  ===========  ===============================================
dsp_clk     1.0625 GHz   datapath, partitions, control registers
reg_clk     125 MHz      register port only, in the top
==========  ===========  ===============================================

Mode ``func`` times both clocks at speed. Mode ``shift`` times every clock at
100 MHz with ``scan_en`` high. Timing is closed at SS (0.63 V, 100 C) with hold
also at FF, with 28 ps setup and 8 ps hold uncertainty and 5% OCV.

7.2 Resets
----------

Each clock has an active-low reset (``dsp_rst_n``, ``reg_rst_n``), which is
asynchronous at the pin, synchronized in the top, and applied synchronously.
Each reset must be held low for at least four ``reg_clk`` cycles and 34
``dsp_clk`` cycles, which is 32 ns at the rated clocks. This lets the other
domain see it through a two-stage synchronizer in every case.

A ``dsp_clk`` reset clears the splitter, the partitions' traffic, the
assembler, the control and status registers and the flags. The block number n
restarts at 0. The composition and interval tables and the bit-count copy keep
their contents, so the host must set ``CTRL`` again but need not reload the
tables. From four ``dsp_clk`` cycles after it is asserted until it ends,
``fec_ready`` and ``map_valid`` are low, and ``reg_ack`` is low from four
``reg_clk`` cycles after it is asserted. The delays are those of the reset
synchronizers. When ``dsp_rst_n`` rises, the top's own logic leaves the reset
in the fourth ``dsp_clk`` cycle after the first rising edge that samples it
high, and the partitions in the fifth. The ``COMP_LOW`` staging register
keeps its word.

A ``reg_clk`` reset clears the register port. ``reg_ack`` is low while it
lasts. The datapath is not disturbed.

A register request that the host holds through either reset is carried out
from its start after the reset if it had not been acknowledged, and it may
also have taken effect once before the reset. A request that
had been acknowledged is never carried out again. ``reg_ack`` rises again for
it once the reset is over, with no access, and falls when ``reg_req`` drops
(interface specification, section 2.1).

7.3 Scan
--------

Scan is full, with chains of at most 1,500 flops that stay in one clock
domain. Each partition has 12 chains and the top has four of its own, three
on ``dsp_clk`` and one on ``reg_clk``. Clock gates (``lsdm_clock_gate``) pass
the clock while ``scan_en`` is high. Synchronizers (``lsdm_sync``) are
wrapped, and no chain ends on a first synchronizer stage.

7.4 Clock trees
---------------

Each level has one tree for each clock, built on M5 with a BUFx16f root and
BUFx12, BUFx8 and BUFx4 buffers below it, and at most 25 ps of skew. The
SRAMs' clock pins are held out of the tree while it is built, because the
tree builder gave them a tree of their own that arrived far from the
registers. Each is then driven by a BUFx12 of its own, placed beside the
macro and fed from the net of the nearest leaf buffer.

In the top the clock pins are about 130 um of wire below the first branches
of the trees in the spine, and the channels have no rows. A pin's driver
alone gave a root in the spine an edge of 144 ps. Two groups of eight short
rows (9.5 um wide, each with its own tap) are therefore placed in the middle
channel, one at its foot and one halfway up, and a blockage keeps other
cells out of them until the trees are built. The tree builder puts each root
in the lower group, about 30 um from its pin. The root's net gets a BUFx16f
in the upper group, and both spans up the channel are drawn at twice the
width and spacing of the tree's own rule.

The transition at every pin of both trees (buffers, clock gates, and the
clock pins of flops and SRAMs, the partitions' trees included in the top's)
must be at most 75 ps at every corner and in both modes. The constraints of
both levels set this limit on the clock paths of every clock. It is derived
from the following figures.

========================================  ==============  =====================
Figure                                    Value           Source
========================================  ==============  =====================
Flop clock pin, characterized range       5 to 320 ps     kit Liberty, SS
SRAM clock pin, characterized range       9 to 227 ps     SRAM Liberty
SDFHx1 clock-to-output at SS, 1.44 fF     83 ps at a      kit Liberty, SS
                                          40 ps edge,
                                          94 ps at 80 ps
Clock edge at the registers               25 to 28 ps     sign-off, TT
Worst tree pin before the limit, SS       61 ps           partition, trunk
                                          144 ps          top, clock entry
========================================  ==============  =====================

A clock edge costs a register about a quarter of a picosecond of
clock-to-output for each picosecond of transition, and it adds to the
spread between early and late sinks under OCV. A limit of 8% of the
``dsp_clk`` period (75 ps) bounds that cost at about 10 ps over the
registers' usual edge, keeps every sink inside the range in which its clock
pin is characterized, and leaves 14 ps over the worst trunk pin of the
partition's first tree at SS for ECO buffers and for the chip's own clock
entry. The same figure applies to ``reg_clk`` and to the shift clocks, whose
trees have the same structure. The check ``clock-slew`` reads the transition
at every tree pin on the final layout, at SS, TT and FF in both modes, and
fails where one is over the limit.

8 Floorplan
===========

8.1 Partition
-------------

The partition outline follows from its synthesized area at the starting
utilization of 53%, counted as sign-off counts it (standard cells, taps and
macros over the core). At ``LANES`` = 3 with ten bit-store words a context
the netlist holds 30,341 cells, which with scan flops, taps and the five
macros gives a die of 133.92 x 125.28 um, with a margin of 2.16 um (eight
rows) around the core for the supply ring's vias and the pins. Its figures
after placement are listed below (run ``top_route``).

==========================  ====================  ======================
Figure                      Value                 Note
==========================  ====================  ======================
Die                         133.92 x 125.28 um
Core                        129.60 x 120.96 um
Utilization at start        53.2%                 53.9% placed
Macro area                  1,776 um2             with halos
Routing layers              M1 to M6              supply pins on M6
==========================  ====================  ======================

The macros stand along the north edge, away from the spine. The two
composition banks are mirrored in Y at the north-west corner, so that their
pins on M4 face east toward the lookup logic. The interval table and the two
reorder banks are unrotated at the north-east corner, so that their pins face
west toward the lanes and the output register. Each macro has a halo of
2.16 x 1.08 um for pin access and hold buffers, and the macros are flush with
the core edge, so that no narrow row without taps is left beside them.

Every port is on the south edge on M5, which faces the spine in the north
row. From west to east the pins are grouped as ``blk_``, ``cfg_``, clock,
reset and scan, then ``amp_``, in the order of the spine's data flow, and the
pins of a group are spread evenly over its share of the edge.

8.2 Top
-------

The eight partitions stand in two rows of four. The north row is unrotated
and the south row is mirrored in X, so that every partition's pins face the
horizontal spine between the rows. The main sizes are listed below.

==========================  ====================  ======================
Figure                      Value                 Note
==========================  ====================  ======================
Die                         574.99 x 311.04 um    aspect 1.85
Spine height                51.84 um              24 steps of 2.16 um
Cell-free band              5.4 um                along each long edge
                                                  of the spine
Channel between partitions  11.66 um              12 um at most
Routing layers              M1 to M7              every third M7 track
                                                  kept free
Power layers                M8, M9                supply pins on M9
==========================  ====================  ======================

The spine height follows from its horizontal wiring, because the partitions
close M1 to M6 over their outlines. About 1,200 wires cross the middle of the
spine: the block bus of each row, the eight output paths and the table read
data. With the spine at the plan's 24 um the first global route overflowed by
302,106 tracks on M2, M4 and M6, so the spine was raised to about 50 um (run
``first_route``). The output words and the read data of each partition leave
its pins and run along the spine's edge to the row and read selects, so the
cells are kept out of a band of 5.4 um along both long edges, and the spine
is 51.84 um (run ``top_route``).

The core is 2.16 um inside the die on the west, north and east edges, and
6.48 um on the south edge, where the register port, clock, reset and scan
pins turn toward the channels.

The top's own cells are placed by their connections, with no fence. Most of
the splitter's cells lie between x = 150 and 314 um, just west of the centre,
because its block buses feed all eight partitions. The register port, the
crossings and the reset synchronizers lie at the centre above the channel
between the two middle south partitions, through which the register port,
clocks and resets enter from the south edge. Most of the assembler's cells
lie between x = 447 and 472 um, east of the centre. The figures are the 5th
and 95th percentiles of the cells' x positions in run ``top_route``. Every third M7 track is obstructed
over the whole outline, because the chip top routes host buses on those
tracks. The top's M7 straps and vias use only the other tracks.

The partitions are placed as listed below. Partition p holds scan chains
12p to 12p + 11, and its scan ports stand on the south edge below its
column, level with the partition's own scan pins, so that they reach them on
M7 over the south partition. The top's own chains (96 to 99), ``scan_en`` and
the register port, clock and reset pins stand on the south edge within 24 um
of the middle channel.

=========  =====  ======  ===========  ===============  ======================
Partition  Row    Column  Orientation  Origin (um)      Scan ports, x (um)
=========  =====  ======  ===========  ===============  ======================
0          north  0       R0           2.16, 183.60     78.0 to 102.8
1          north  1       R0           147.74, 183.60   223.6 to 248.4
2          north  2       R0           293.33, 183.60   369.1 to 394.0
3          north  3       R0           438.91, 183.60   514.7 to 539.6
4          south  0       MX           2.16, 6.48       78.0 to 102.8
5          south  1       MX           147.74, 6.48     223.6 to 248.4
6          south  2       MX           293.33, 6.48     369.1 to 394.0
7          south  3       MX           438.91, 6.48     514.7 to 539.6
=========  =====  ======  ===========  ===============  ======================

The ports of partitions p and p + 4 share the range below their column.

9 Power
=======

The partition grid uses M1 and M2 rails with M5 and M6 straps at a pitch of
5.4 um, and the M5 straps drop vias onto the SRAMs' supply pins. The top joins
the partitions' M6 pins through M7 straps on unreserved tracks, one track wide
at a pitch of 5.376 um, from M8 straps of 0.8 um at a pitch of 5.4 um and M9
straps of 1.6 um at a pitch of 21.6 um. The M7 straps are the grid's highest
resistance (12.5 ohm/um), so the M8 pitch keeps each of their spans short.
The static drop limit of 3% per rail is shared as 1% inside a partition and
2% in the top, because the drops of the two levels add. Each SRAM counts
1.5 mW.

10 Constraints
==============

The constraints are written for each level in modes ``func`` and ``shift``.
The budgets of the top ports are the requirements': 380 ps on the ``fec_``
ports, 470 ps on the ``map_`` ports and 3.6 ns on the register port against
``reg_clk``, each counted from the mean clock arrival at the registers.
Inputs are driven by a BUFx2 cell and outputs carry 4 fF, a neighbour's
buffer pin (0.5 fF) and about 20 um of wire at 0.17 fF/um.

Every partition port is registered inside, and each port gets 500 ps of the
941 ps period outside the partition. That covers a top register's
clock-to-output of about 90 ps, about 150 um of buffered spine wire (about
105 ps), 5% OCV and about 180 ps for clock skew against the partition's view
and for detours. Inside, 941 - 500 - 28 = 413 ps remain for the input buffer
and wire to the first register.

The crossings between ``dsp_clk`` and ``reg_clk`` and the two asynchronous
reset pins are bounded by one ``dsp_clk`` period with a maximum delay that
ignores clock latency, and hold does not apply to them. In mode ``shift``
every clock runs at 10 ns with ``scan_en`` held high, and each port gets 4 ns
outside.

11 Release 1.1
==============

11.1 Change
-----------

Release 1.1 adds the register ``PARITY_SOURCE`` at 0x0005 (interface
specification, section 2.4), which records the partition and the table of
every parity error. The tables are broadcast, so every partition holds its
own copy, and ``FLAGS`` alone cannot tell a recurring error in one
partition's SRAM from scattered soft errors.

Release 1.1 was built as a functional ECO on the routed top of release 1.0
(commit a053d76). The register is now part of the RTL, and the top of each
lane count is laid out from it. The ECO's make include, scripts, patch and
sign-off configuration stay in the tree outside the build, and run at commit
2a91855.

11.2 Logic
----------

The register is made of the logic below, in the control unit.

==================================  ==========================================================
Logic                               Function
==================================  ==========================================================
16 flops ``parity_source[15:0]``    on ``dsp_clk``, cleared by the ``dsp_clk`` reset
W1C logic                           set from the eight partitions' ``cfg_parity`` pulses,
                                    cleared by a write to 0x0005, a set winning over a clear
Decode of 0x0005                    from the held request address
Read bits                           ``read_data[15:0]`` at 0x0005
``FLAGS.unmapped``                  not set by a write to 0x0005, which is no longer unmapped
==================================  ==========================================================

The partitions are the same as in release 1.0. Their netlists, DEF,
parasitics, abstract, Liberty and constraints are byte-identical to those of
release 1.0, which ``make part-frozen`` checks against the recorded hashes.

11.3 Testbench
--------------

Every level runs the bench of release 1.1, which is the locked bench of
release 1.0 with its release 1.1 patch. The testbench reaches inside the
design at one point, for this register. It flips one stored bit of one
partition's table copy through the SRAM model, in the RTL and the netlist
runs, because no sequence at the ports can raise a parity error once every
word of both tables has been written. With it the testbench checks, for each
partition and table, that only that partition's bit and the matching
``FLAGS`` bit are set, and it checks a clear in the cycle of a new pulse, the
clearing order, and each reset alone.

12 Derivative 2.0: four lanes
=============================

12.1 Change
-----------

Derivative 2.0 runs four lanes in each partition (``LANES`` = 4). A
partition then holds 16 contexts and the block 128. With ``map_ready`` held
high the block gives 32 amplitudes a cycle at ``map_data``, which is a full
beat in every cycle, and the assembler leaves no idle beat between
partitions or between rounds. A round is one group in every partition, 128
blocks or 1,024 beats.

The lane count is a build parameter of the one RTL. The define
``LSDM_LANES`` sets it, with 3 when none is given, and ``make LANES=4``
builds the derivative's levels ``lsdm_part_l4`` and ``lsdm_top_l4`` in
``build/l4``. Both lane counts contain ``PARITY_SOURCE`` at 0x0005
(section 11).

Inside a partition only the parts that scale with the contexts grow. The
interval table's one read a step serves four lanes instead of three. The
bit stores, the gather registers and the staging queue grow by a third,
from 12 to 16 contexts of ten 64-bit words (10,240 bits of bit store) and
from 12 to 16 staging words. The reorder bank is exactly full at four
lanes, because 16 codewords of eight words fill the 128 words of one
128x64 bank. The memories stay five macros a partition and 40 in the
block, and no 256x64 is instantiated.

``INFO`` reads ``LANES`` in bits [3:0] and W = 20 in bits [12:8]. It reads
0x0000_1404 in the derivative (interface specification, section 2.2).

12.2 Main figures
-----------------

The main figures at three and four lanes are listed below. The three-lane
figures are those of release 1.0 (run ``release``). The four-lane figures
are design values or come from the derivative's first synthesis (run
``first_synthesis_l4``, commit 6a341a1) and the floorplans in ``build/l4``,
as the last column states.

.. list-table::
   :header-rows: 1
   :widths: 32 22 22 24

   * - Figure
     - 3 lanes
     - 4 lanes
     - Source at 4 lanes
   * - Contexts, partition and block
     - 12 and 96
     - 16 and 128
     - design
   * - Amplitudes a cycle, block
     - 24
     - 32
     - design, sign-off goal
   * - Mean block interval at the splitter
     - 10.7 cycles
     - 8 cycles
     - design
   * - Beats a round
     - 768
     - 1,024
     - design
   * - Blocks a stream, blocks in the chip
     - 6 and 24
     - 4 and 16
     - design
   * - Reorder bank words in use
     - 96 of 128
     - 128 of 128
     - design
   * - SRAM macros in the block
     - 40
     - 40
     - design
   * - Partition cells, synthesized
     - 30,341
     - 39,834
     - first_synthesis_l4
   * - Partition flops
     - 11,813
     - 15,407
     - first_synthesis_l4
   * - Partition cell area
     - 5,610.5 um2
     - 7,369.0 um2
     - first_synthesis_l4
   * - Partition SLVT cells, synthesized
     - 3,375 (11.1%)
     - 4,671 (11.7%)
     - first_synthesis_l4
   * - Top's own cells and flops, synthesized
     - 10,909 and 4,534
     - 10,969 and 4,550
     - first_synthesis_l4
   * - Partition die
     - 133.92 x 125.28 um
     - 149.47 x 138.24 um
     - ``build/l4`` floorplan
   * - Block die
     - 574.99 x 311.04 um
     - 637.20 x 336.96 um
     - ``build/l4`` top floorplan
   * - Static drop share, partition and top
     - 1% and 2%
     - 0.8% and 2.2%
     - design
   * - Scan chains, partition and top's own
     - 12 and 4
     - 11 and 12
     - design

The four-lane top was synthesized without the partition's timing view, and
its 16 further flops are those of ``PARITY_SOURCE``. The top's flop count
does not grow with the lane count.

12.3 Unchanged
--------------

The items below are the same at four lanes as in release 1.1.

================================  ==============================================================
Item                              Derivative 2.0
================================  ==============================================================
Clocks, modes and resets          as in section 7
Block ports                       the same names, widths, budgets and edges, with 100 scan ports
Routing layers                    partition M1 to M6, top M1 to M7 with every third M7 track
                                  kept free, M8 and M9 for power
Fixed latencies                   at most 5 and 8 cycles, cycle-identical to the model's
Scan                              at most 1,500 flops a chain, each chain in one clock domain
SLVT share                        at most 35% of cells
Cell ceilings                     45,000 a partition and 26,000 for the top's own logic, on
                                  the synthesized netlist. The sign-off's size check allows
                                  1.5 times the ceiling.
SRAM power                        1.5 mW a macro in the static drop analysis
Testbench                         the locked testbench of release 1.1, run unchanged
================================  ==============================================================

The derivative has test cases of its own in ``tests/cases/l4``, which the
reference model generates at four lanes. Every case holds whole groups of
16 blocks, the workload case sustains at least four output rounds of 1,024
beats, and the contexts of the uneven case are chosen again for 16
contexts. The sign-off of ``lsdm_top_l4`` requires at least 32 amplitudes a
cycle from the bench (goal ``bench_amps_per_cycle``). The cases of random
payloads load a different initial interval R0 in every table row, and the
mode switch falls after one partition's group and not at the end of a round
(``tests/cases/l4/README.rst``, sections 1 and 2). Both partition levels
also run a partition bench in which interval writes meet step reads
(section 2.5 of the interface specification).

12.4 Partition outline
----------------------

The partition outline follows from the synthesized area at the starting
utilization of 53%, counted as in section 8.1, with the core height at 0.94
of its width as at three lanes. With its 15,407 flops swapped for scan
flops and the tie cells added, the netlist of run ``first_synthesis_l4``
takes 8,534.3 um2, and the five macros with their halos take 1,775.7 um2
(``build/l4``, floorplan log). With the taps these need a core of about
19,590 um2 at 53%, or 144.4 um wide at the aspect of 0.94. The width is
rounded to 84 steps of 1.728 um and the height to 62 rows of 2.16 um,
which gives a core of 145.15 x 133.92 um (19,438.8 um2) and a start a
little above 53%. The die adds the margin of 2.16 um on every side, as at
three lanes, and is 149.47 x 138.24 um (20,663 um2). That is 23% more than
the three-lane die of 16,777 um2, while the cells grow by 31%.

The macros, the pin groups on the south edge, the grid and the routing
layers are those of section 8.1. The figures after placement are listed
below (``build/l4``, placement report).

==========================  ====================  ======================
Figure                      Value                 Note
==========================  ====================  ======================
Cells placed                42,864
Utilization                 54.18%                53% at the outline
Setup WNS at SS             -13.0 ps              ideal clocks, 28 ps
                                                  uncertainty, 5% OCV
Overflow                    0                     at placement
==========================  ====================  ======================

12.5 Block outline and spine
----------------------------

The block keeps the floorplan of section 8.2 with the four-lane partitions.
The channel between partitions is 11.664 um, the largest multiple of the
partition step of 0.432 um within 12 um. The core is four partitions and
three channels wide, 4 x 149.47 + 3 x 11.664 = 632.88 um, and the die
637.20 um with 2.16 um at each side. The core is two partitions and the
spine high, 2 x 138.24 + 51.84 = 328.32 um, and the die 336.96 um with
6.48 um at the south edge and 2.16 um at the north. The block is therefore
637.20 x 336.96 um (214,711 um2), an aspect of 1.89, against 574.99 x
311.04 um (178,846 um2) and 1.85 at three lanes. The partition's aspect of
0.94 keeps the block near 2:1. The top's floorplan in ``build/l4`` gives the
same outline, spine and channels.

The spine height follows from the wires that cross it (section 8.2). At
four lanes a partition keeps its 84 block-bus pins, 143 register-port pins
and 66 output pins (``build/l4``, floorplan log), and only its scan pins
fall from 24 to 22. The scan pins reach the south edge over the south row
and not along the spine. The spine therefore carries the same wires as at
three lanes, about 1,200 in all and at most about 850 at one cut (design
review, section 4), and keeps its height of 51.84 um (24 steps of 2.16 um),
at which the fence-free global route of run ``top_route`` left no edge over
capacity. Only the length of the wires grows, with the partition width of
149.47 um instead of 133.92 um.

The top floorplan raises the spine only where the top's own cells would
fill more than 45% of it. A spine of 51.84 um along the core of 632.88 um
holds 14,764 um2 at 45%. The top's own cells take 2,093.2 um2 (``build/l4``,
top floorplan log), and the spine stays at 51.84 um.

12.6 Power
----------

The static drop limit stays 3% per rail. It is shared as 0.8% inside a
partition and 2.2% in the top, against 1% and 2% at three lanes. At three
lanes the partition measured 0.50% of its share and the top 1.73% of its
share (run ``release``, estimates). The top's M7 straps carry the
partitions' current down from the M8 and M9 mesh, and the partitions at
four lanes were expected to draw about a quarter more current. The top
therefore takes 0.2 points of the partition's free share, and its M7 straps
stand a quarter closer together, at 21 reserved periods (4.032 um) instead
of 28 (5.376 um). The partition grid and the M8 and M9 straps are those of
section 9. In run ``first_pass_l4`` the partition drew 32.26 mW at TT in the
workload against 29.7 mW at three lanes, 9% more, since its SRAMs (22.44 mW)
do not grow with the lanes, and its drop was 0.467% of its 0.8%
(estimates).

12.7 Scan
---------

The block keeps its 100 scan ports, and every chain keeps free room for the
scan flops of a later ECO. A partition at four lanes holds 15,407 flops
(run ``first_synthesis_l4``), which 12 chains would hold at about 1,284
each. The top's own 4,550 flops (same run) hold 4,461 on ``dsp_clk`` and 89
on ``reg_clk``, and the 4,461 would then fill its three
``dsp_clk`` chains to about 1,487, which leaves 13 flops for an ECO on the
top. Each partition therefore keeps 11 chains and gives its twelfth to the
top, which gets 11 ``dsp_clk`` chains and one ``reg_clk`` chain.

The chains are listed below, with partition p on chains 11p to
11p + 10 (0 to 87 in all). The free room of every chain at both lane
counts is given in the integration notes, section 6.

===========  ============  ==========  ====================  ===========================
Chains       Level         Clock       Flops                 Source
===========  ============  ==========  ====================  ===========================
11p to       partition p   dsp_clk     1,400 or 1,401        ``build/l4``, scan stitching
11p + 10
88 to 98     top           dsp_clk     405 or 406            ``build/l4``, scan stitching
99           top           reg_clk     90                    ``build/l4``, scan stitching
===========  ============  ==========  ====================  ===========================

12.8 RTL freeze
---------------

The derivative's RTL is frozen at commit 6a341a1. Its outlines are the
values to be locked as die-area goals of the two levels, listed below.

=============  =====================  ============
Level          Die                    Area
=============  =====================  ============
lsdm_part_l4   149.47 x 138.24 um     20,663 um2
lsdm_top_l4    637.20 x 336.96 um     214,711 um2
=============  =====================  ============
