.. ---------------------------------------------------------------------------
.. interface.rst    Ports, registers and handshakes
.. ---------------------------------------------------------------------------

===========================
Lumpsucker-DM interface
===========================

1 Top ports
===========

The ports of ``lsdm_top`` are listed below by edge. Stream transfers take
place on a rising edge of ``dsp_clk`` when valid and ready are both high. A
stream source holds its data and valid while ready is low.

=======  ================  ====  =====  ==============================================
Edge     Port              Dir   Width  Function
=======  ================  ====  =====  ==============================================
west     ``fec_data``      in    64     input bit stream, bit 0 first
west     ``fec_valid``     in    1      ``fec_data`` holds a word
west     ``fec_ready``     out   1      the block takes the word
east     ``map_data``      out   64     32 amplitudes, amplitude i in bits 2i+1:2i
east     ``map_valid``     out   1      ``map_data`` holds a beat
east     ``map_ready``     in    1      the mapper takes the beat
south    ``reg_req``       in    1      register request, four-phase
south    ``reg_write``     in    1      1 for a write
south    ``reg_addr``      in    16     register address
south    ``reg_wdata``     in    32     write data
south    ``reg_ack``       out   1      register acknowledge, four-phase
south    ``reg_rdata``     out   32     read data, valid while ``reg_ack`` is high
south    ``dsp_clk``       in    1      datapath clock, 1.0625 GHz
south    ``reg_clk``       in    1      register clock, 125 MHz
south    ``dsp_rst_n``     in    1      datapath reset, active low, asynchronous
south    ``reg_rst_n``     in    1      register reset, active low, asynchronous
south    ``scan_en``       in    1      scan shift enable
south    ``scan_in``       in    100    scan chain inputs
south    ``scan_out``      out   100    scan chain outputs
=======  ================  ====  =====  ==============================================

Scan chains 0 to 95 belong to the partitions, 12 each, with partition p on
chains 12p to 12p + 11. Chains 96 to 98 are the top's chains on ``dsp_clk``
and chain 99 is its chain on ``reg_clk``. The four-lane derivative 2.0 keeps
the 100 ports with partition p on chains 11p to 11p + 10, the top's
``dsp_clk`` chains on 88 to 98 and its ``reg_clk`` chain on 99.

2 Register port
===============

2.1 Handshake
-------------

The register port runs on ``reg_clk`` with a four-phase handshake. All
inputs are sampled on the rising edge of ``reg_clk``.

1. The host drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds them until ``reg_ack`` rises.
2. The block carries out the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host drops ``reg_req``.
4. The block drops ``reg_ack``. The host may then start the next access.

An access crosses into ``dsp_clk`` and back, so ``reg_ack`` rises a few
``reg_clk`` cycles after ``reg_req``. ``reg_ack`` falls within four
``reg_clk`` cycles of either reset being asserted and stays low until the
reset ends. In those four cycles it can still rise for an access that was
carried out before the reset.

The host may hold ``reg_req`` through a reset of either clock. What the block
does with the held request after the reset is listed below. The host never
hangs, because every held request is acknowledged once the reset is over.

=========================  ==============================================
Held request               After a reset of either clock
=========================  ==============================================
Not yet acknowledged       carried out from its start and acknowledged.
                           It may also have taken effect once before the
                           reset.
Already acknowledged       never carried out again. ``reg_ack`` rises
                           again, with no access, and falls when the host
                           drops ``reg_req``.
=========================  ==============================================

A request counts as acknowledged once ``reg_ack`` has risen at the port. An
acknowledge that the port's own reset holds low does not count, and that
request is carried out from its start after the reset.

An access that the host raises in the first ``reg_clk`` cycle after either
reset ends is carried out as usual.

2.2 Register map
----------------

The registers are 32 bits wide and addressed by word. A read of an unmapped
address returns zero, and a write to one is ignored and sets
``FLAGS.unmapped``. The register map is listed below. ``PARITY_SOURCE``
exists from release 1.1 only. In release 1.0 address 0x0005 is unmapped.
In both releases every other address from 0x0006 on is unmapped.

=============================  =============  ====  ==========================================
Address                        Name           Type  Contents
=============================  =============  ====  ==========================================
0x0000                         CTRL           RW    [0] enable, [2:1] mode
0x0001                         STATUS         RO    [3:0] blocks in flight for modes 0 to 3,
                                                    [4] a partition is busy
0x0002                         FLAGS          W1C   sticky flags, section 2.3
0x0003                         READ_PART      RW    [2:0] partition whose tables are read
0x0004                         INFO           RO    [3:0] ``LANES``, [12:8] interval width W
0x0005                         PARITY_SOURCE  W1C   parity error sources, section 2.4
                                                    (release 1.1 only)
0x1000 + 2 x row               COMP_LOW       RW    low word of composition row 0 to 255
0x1000 + 2 x row + 1           COMP_HIGH      RW    high word; a write commits the row
0x2000 + t                     INTERVAL       RW    interval entry of step t, 0 to 255
=============================  =============  ====  ==========================================

``INFO`` reads 0x0000_1403 in releases 1.0 and 1.1, which have three lanes,
and 0x0000_1404 in the four-lane derivative 2.0. The derivative keeps the
rest of the register map of release 1.1.

The register map changed between releases as listed below.

=======  ========  ==============================================================
Release  Address   Change
=======  ========  ==============================================================
1.0      all       first register map, 0x0005 unmapped
1.1      0x0005    ``PARITY_SOURCE`` added. A write there is a W1C write and no
                   longer sets ``FLAGS.unmapped``. A read returns the register
                   instead of zero.
=======  ========  ==============================================================

The fields of the table words are these.

==============  ========  ===================================================
Word            Bits      Field
==============  ========  ===================================================
COMP_LOW        [8:0]     n0, count of amplitude 0
COMP_LOW        [17:9]    n1
COMP_LOW        [26:18]   n2
COMP_HIGH       [8:0]     k, payload bits of the block
COMP_HIGH       [28:9]    R0, initial interval
INTERVAL        [30:0]    floor(2^30 / (256 - t))
all three       [31]      even parity of the word
==============  ========  ===================================================

In every register and table word, other bits are reserved, written as zero
and read as zero. The block computes
the parity bit on a write and ignores bit 31 of ``reg_wdata``. A read returns
the word stored in the partition that ``READ_PART`` selects, with its parity
bit as stored.

2.3 Writes, refusals and flags
------------------------------

A write to ``COMP_LOW`` is held in a staging register and reaches no table.
The staging register keeps its word through both resets, and has no defined
word before the first ``COMP_LOW`` write after power-up.
A write to ``COMP_HIGH`` commits the row, made of the staged low word and the
written high word, to the composition table of all eight partitions and to
the bit-count copy of the splitter. A write to ``INTERVAL`` writes the entry
in all eight partitions. The tables are single-port SRAMs, and a lookup always
goes first, so a table write waits for a free cycle. The access is
acknowledged when every partition has finished it.

A block counts as in flight for its mode from the cycle after the splitter
samples the mode until its partition has loaded the entry into the pending
slot. The ``STATUS`` bit of a mode is set while a block of that mode is in
flight, and shows that the previous mode has drained when it clears.

A table write is refused, with no table changed, in the cases below. The
access is acknowledged as usual, and the flag is set.

=======================================================  ===================
Case                                                     Flag
=======================================================  ===================
Row of the mode in ``CTRL`` while ``CTRL.enable`` is 1   refused_in_use
Row of a mode with a block in flight                     refused_in_use
Interval entry while ``CTRL.enable`` is 1, a block is    refused_in_use
in flight or a partition is busy
Row with n0 + n1 + n2 > 256 or R0 < 2^19                 refused_invalid
=======================================================  ===================

When both refusal cases meet, both flags are set. A partition is busy while
any of its pending slots, bit stores, lanes, staging queue or reorder banks
holds data of a block.

The ``FLAGS`` bits are set by the events below and cleared by writing a 1.

=====  ====================  ================================================
Bit    Name                  Set by
=====  ====================  ================================================
0      refused_in_use        a refused write to a table in use
1      refused_invalid       a refused row with invalid counts or R0
2      parity_composition    a lookup that read a word with odd parity
3      parity_interval       a step read of a word with odd parity
4      unmapped              a write to an unmapped or read-only address
=====  ====================  ================================================

A parity error does not stop the datapath. The lookup or step uses the word
as read. The parity flags are set by an error in any partition. In release
1.1 ``PARITY_SOURCE`` also records which partition and table it came from
(section 2.4).

2.4 Parity source (release 1.1)
-------------------------------

``PARITY_SOURCE`` holds one sticky bit for each partition and table, set by
that partition's ``cfg_parity`` pulse. It runs on ``dsp_clk`` beside
``FLAGS``. Its fields are listed below.

=======  ============  ==============================================================
Bits     Field         Set by
=======  ============  ==============================================================
[7:0]    composition   bit p: ``cfg_parity[0]`` of partition p, a lookup parity error
[15:8]   interval      bit 8 + p: ``cfg_parity[1]`` of partition p, a step read
                       parity error
[31:16]  reserved      never set, read as zero, written bits ignored
=======  ============  ==============================================================

A bit stays set until a 1 is written to it (W1C). Writing 0 leaves a bit as
it is. When a set and a clear of one bit fall in the same cycle, the bit
stays set. A ``dsp_clk`` reset clears the register, as it clears ``FLAGS``.
A ``reg_clk`` reset alone leaves it as it is.

``FLAGS`` keeps its function. Its parity bits are cleared by writes to
``FLAGS`` alone, and a write to either register leaves the other
unchanged. Firmware that finds a parity
bit set in ``FLAGS`` reads ``PARITY_SOURCE``, selects the partition with
``READ_PART`` and reads back that partition's copy of the table.

The two registers must be cleared in this order:

1. Write 1 to the parity bits of ``FLAGS`` that are to be cleared.
2. Read ``PARITY_SOURCE``.
3. Write back to ``PARITY_SOURCE`` exactly the bits that were read.

In the other order an error can be hidden. For example, partition 3 errs
(``FLAGS`` = 0x04, ``PARITY_SOURCE`` = 0x0008), firmware reads both,
partition 5 errs, and firmware writes 0x0008 to ``PARITY_SOURCE`` and then
0x04 to ``FLAGS``. ``FLAGS`` then reads clear while ``PARITY_SOURCE`` holds
0x0020. With the order above, an error after step 1 sets the ``FLAGS`` bit
again, and one after step 2 sets a bit that step 3 does not write, so it
stays set. A second error on a bit that step 2 has already read, arriving
before step 3, is cleared with the first, but it sets the ``FLAGS`` bit
again.

2.5 Meeting requests
--------------------

The table below gives the outcome wherever two requests meet on one address
or resource.

===============================================  ============================================
Requests that meet                               Outcome
===============================================  ============================================
Lookup and a table write in one partition cycle  the lookup goes first, the write waits
Step read and an interval write                  the step read goes first, the write waits
Row commit and a block of the same mode          refused while the mode is active or the
                                                 block is in flight
Interval write and a running group               refused
``CTRL.mode`` write and a block in progress      the block keeps its sampled mode
``CTRL.enable`` cleared during a block           a block whose mode has been sampled
                                                 completes, and no further block is sampled
Table read and a lookup                          the lookup goes first, the read waits
Two register requests                            impossible, the handshake serializes them
``FLAGS`` clear and a new event of that flag     the flag stays set
``PARITY_SOURCE`` clear and a parity pulse of    the bit stays set (release 1.1)
that bit
``dsp_rst_n`` during a register access           ``reg_ack`` falls within four ``reg_clk``
                                                 cycles and stays low until the reset ends.
                                                 A held request is then treated as in
                                                 section 2.1
``reg_rst_n`` during a register access           ``reg_ack`` is low while the reset lasts. A
                                                 held request is then treated as in
                                                 section 2.1
===============================================  ============================================

3 Partition ports
=================

The ports of ``lsdm_part`` are listed below. Every input and output is
registered inside the partition. Pulses are high for one cycle. The block bus
is shared by all partitions, and each partition has its own ``blk_valid``.

===================  ====  =====  =================================================
Port                 Dir   Width  Function
===================  ====  =====  =================================================
``dsp_clk``          in    1      clock
``dsp_rst_n``        in    1      reset, active low, synchronous
``blk_valid``        in    1      a block word for this partition
``blk_first``        in    1      first word of a block, header fields valid
``blk_last``         in    1      last word of a block
``blk_mode``         in    2      mode of the block
``blk_prefix``       in    6      prefix of the block
``blk_context``      in    4      context of the block
``blk_data``         in    64     payload word
``blk_word_credit``  out   1      pulse, one input-buffer word freed
``blk_slot_credit``  out   1      pulse, a group started and freed all pending slots
``blk_lookup``       out   1      pulse, an entry was loaded into a pending slot
``blk_lookup_mode``  out   2      mode of the last lookup, held until the next pulse
``amp_valid``        out   1      an output word
``amp_data``         out   64     32 amplitudes
``amp_credit``       in    1      pulse, one output word may be sent
``cfg_req``          in    1      pulse, start a table access
``cfg_write``        in    1      1 for a write, held until ``cfg_done``
``cfg_table``        in    1      0 composition, 1 interval, held
``cfg_addr``         in    8      row or step, held
``cfg_wdata``        in    64     composition {high, low} or interval in [31:0]
``cfg_done``         out   1      pulse, the access is complete
``cfg_rdata``        out   64     read data, valid with ``cfg_done``
``cfg_busy``         out   1      a block's data is held anywhere in the partition
``cfg_parity``       out   2      pulses, [0] composition, [1] interval parity error
``scan_en``          in    1      scan shift enable
``scan_in``          in    12     scan chain inputs
``scan_out``         out   12     scan chain outputs
===================  ====  =====  =================================================

At four lanes ``scan_in`` and ``scan_out`` of the partition are 11 bits wide.

After a reset the splitter holds eight word credits and a free pending slot
for each context of every partition, and the assembler holds no output
credit. A partition whose read bank holds a word sends it on ``amp_valid``
five cycles after the ``amp_credit`` pulse that allows it, so the assembler
keeps ten output slots, one for each cycle of the credit round trip. More
credits than that would let the next partition's words overtake.
