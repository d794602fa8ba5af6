.. ---------------------------------------------------------------------------
.. integration.rst    Notes for chip integration
.. ---------------------------------------------------------------------------

==================================
Lumpsucker-DM integration notes
==================================

1 Views
=======

The hand-off views of both levels are built by ``make views`` into
``build/views/lsdm_part`` and ``build/views/lsdm_top``, and ``make
views-check`` reads each of them back (run ``views``). The files of a level are listed below, with ``LEVEL`` for ``lsdm_part`` or
``lsdm_top``.

==============================  ===================================================
File                            Contents
==============================  ===================================================
``LEVEL.gds``                   layout, merged with the kit's cells and the SRAMs
``LEVEL.lef``                   abstract of the routed block
``LEVEL.slow.lib``              timing at SS, written in a session of its own
``LEVEL.typical.lib``           timing at TT
``LEVEL.fast.lib``              timing at FF
``LEVEL.v``                     netlist of the routed block
``LEVEL.nominal.spef``          parasitics of the routed block
``LEVEL.func.sdc``              functional constraints, stand-alone
``LEVEL.shift.sdc``             scan shift constraints, stand-alone
``LEVEL.MODE.CORNER.sdc``       constraints of one mode that hold at one corner
``LEVEL.notes.txt``             sources of the views and the figures that are estimates
==============================  ===================================================

The partition's abstract closes M1 to M6 over its outline, and its supply
pins are the M6 straps. It is the abstract that the top's layout reads. The
top's abstract closes M1 to M8 over its outline, except every third M7 track,
which is left free for the chip's buses over the whole block. These are
exactly the tracks that the top's floorplan reserves. Its supply pins are the
M9 straps.

The timing views are written from the functional constraints without the
input driving cell, so that the chip's own drivers are not counted twice,
and with the scan enable left free. The top's views are timed with the
partition's view of the same corner. The SRAMs have a typical view only,
derated by 10% in the constraints, and a partition is seen at the top through
its own views, so figures that rest on either are estimates. The head of each
Liberty file and the notes file list the ports concerned: the partition's
``dsp_clk``, whose tree reaches the SRAMs, and the top's ``dsp_clk``,
``scan_in[0:95]`` and ``scan_out[0:95]``, which reach the partitions.

The kit's extraction rules hold one extraction model, so each level has one
parasitics file, and it serves all three timing corners.

The project's constraints place the port budgets against the mean clock
arrival of the block's registers. The stand-alone constraints give the same
budgets as plain delays against the ideal clock edge, with the arrival at
the register nearest the mean added to each input delay and taken from each
output delay. In ``LEVEL.MODE.sdc`` the -max delays take the SS arrivals and
the -min delays the FF arrivals, which are the corners where sign-off judges
setup and hold. A check of setup or hold at another corner must use
``LEVEL.MODE.CORNER.sdc`` of that corner.

2 Placement in the chip
=======================

The block is a rectangle of 574.99 x 311.04 um, the outline frozen with the
RTL (specification, section 8.2). Its pins lie on three edges (interface
specification, section 1): the input stream on the west edge toward the FEC
encoder, the amplitude stream on the east edge toward the mapper, and the
register port, clocks, resets and scan on the south edge. The order of every
pin is given in section 2.1 below, and ``make pin-order`` writes it as
``build/views/lsdm_top/lsdm_top.pins.csv``, with the columns edge, order,
pin, direction, layer, x, y, width and depth (um).

The block routes its signals on M1 to M7. Every third M7 track, counted from
the first track of the block's M7 grid (a pitch of 0.192 um, 2,995 tracks),
is left free over the whole outline for the chip's host buses. The block's
abstract leaves exactly these tracks open, with 0.048 um kept clear on each
side, and closes the rest of M1 to M8.

The supply mesh is on M8 and M9, and its pins are the M9 straps. The values
below are those of the top's power grid (specification, section 9).

===========  ============  ===========  ==============================
Layer        Width (um)    Pitch (um)   Use
===========  ============  ===========  ==============================
M9           1.6           21.6         supply pins, 27 straps a net
M8           0.8           5.4          mesh under the pins
M7           0.032         5.376        straps on unreserved tracks
===========  ============  ===========  ==============================

The chip's grid joins the block on the M9 straps. The static drop of the
block was computed with each rail fed at the M9 straps (sign-off, power
sources), so a chip grid that feeds fewer points adds its own drop.

.. include:: pin_order.rst

3 Clocks
========

``dsp_clk`` and ``reg_clk`` are asynchronous, and every crossing between
them is inside the top. Each clock pin is timed with a BUFx2 driving it, as
every input is. The roots of both trees stand about 30 um from their pins,
at the foot of the middle channel (specification, section 7.4), and every
pin of both trees, the partitions' included, sees a transition of at most
75 ps at every corner (run ``cut_request``, check ``clock-slew``).

The latencies below are the mean clock arrival at the registers, from the
pin, in the functional mode. They are the figures that the port budgets
count from, and they are written into the block's timing views. They rest
on the partition's abstract view and on the SRAMs' typical view, so they are
estimates (section 7).

==========  =========  =========  =========
Clock       SS (ps)    TT (ps)    FF (ps)
==========  =========  =========  =========
dsp_clk     634        450        344
reg_clk     239        172        134
==========  =========  =========  =========

Inside a partition, ``dsp_clk`` reaches the registers 292 ps after the
partition's pin at SS, 206 ps at TT and 157 ps at FF.

4 Resets
========

Both resets are asynchronous at the pins, active low, and synchronized
inside. Each must be held low for at least four ``reg_clk`` cycles and 34
``dsp_clk`` cycles, which is 32 ns at the rated clocks (specification,
section 7.2). The host reloads ``CTRL`` after a ``dsp_clk`` reset, and the
tables and the ``COMP_LOW`` staging word keep their contents. A register
request that the host holds through a reset is answered as the interface
specification, section 2.1, states. No port accepts a transfer while the
logic behind it is in reset.

5 Fixed latencies
=================

Both fixed latencies are cycle-exact to the reference model. The latency
probe and the assertions of the testbench's RTL runs check them.

=============================================  ======  ========
Latency                                        Cycles  Required
=============================================  ======  ========
Prefix at a partition to its context load      4       5 at most
Buffer swap to first amplitude at map_data     6       8 at most
=============================================  ======  ========

6 Scan
======

Scan is full. The block has 100 chains, each in one clock domain, with one
``scan_in`` and one ``scan_out`` bit each. ``scan_en`` high shifts every
chain and opens every clock gate. Shift is timed at 100 MHz on both clocks,
with 4 ns outside each port. The kit's scan flops have an inverted output
only, so a chain inverts its data at every flop, and the test program
follows the chain lists that the layout writes (``reports/scan_chains.txt``
of each level).

The chains are numbered as listed below. At four lanes the block keeps the
100 ports and gives one chain of each partition to the top
(specification, section 12.7).

===========  ===========================  ==============  ==============
Lanes        Partition p                  Top, dsp_clk    Top, reg_clk
===========  ===========================  ==============  ==============
3            12p to 12p + 11 (0 to 95)    96 to 98        99
4            11p to 11p + 10 (0 to 87)    88 to 98        99
===========  ===========================  ==============  ==============

Every chain holds at most 1,500 flops, and the room that is left on a chain
takes the scan flops of a later ECO. The flops and the free room of every
chain are listed below, from the scan stitching of run ``cut_request``.

=====  ============  ========  ===================  ===============
Lanes  Chains        Clock     Flops                Free
=====  ============  ========  ===================  ===============
3      0 to 95       dsp_clk   984 or 985           515 or 516
3      96 to 98      dsp_clk   1,487                13
3      99            reg_clk   90                   1,410
4      0 to 87       dsp_clk   1,400 or 1,401       99 or 100
4      88 to 98      dsp_clk   405 or 406           1,094 or 1,095
4      99            reg_clk   90                   1,410
=====  ============  ========  ===================  ===============

The three ``dsp_clk`` chains of the three-lane top hold 1,487 flops each,
so a further ECO there has room for 13 flops on each.

7 Power and estimates
=====================

The power of the sustained workload run, in which the block gives 24
amplitudes a cycle, is listed below at TT (sign-off, run
``cut_request``).

==========================  ===============  ===============
Figure                      Partition (mW)   Block (mW)
==========================  ===============  ===============
Total                       29.7             241.1
Macros                      22.4 (SRAMs)     238.0 (partitions)
Clock network               1.83             1.37 (top's own)
Leakage                     0.70             0.02 (top's own)
==========================  ===============  ===============

The block's figure is the top's own power with each partition at the power
of its own run. The static drop is 0.50% inside a partition and 1.73% in
the top, 2.23% of the 3% together (check ``ir-split``).

The SRAMs have one typical Liberty view. The constraints derate its delays
by 10% (late 1.10, early 0.90) at every corner, and each SRAM counts 1.5 mW
for the IR analysis. The derate stands for a slower or faster macro at SS
and FF of about a tenth. It does not cover a macro that slows as much as the
kit's cells do from TT to SS (about 40% for a BUFx4), nor the corner spread
of its pin capacitance, output slew, setup and hold windows, or power. Every
setup, hold, latency, power and IR figure that includes an SRAM is therefore
an estimate. The top's own sign-off times each partition by its timing view,
so the top's figures are estimates too. Flat timing, in which both levels'
routed netlists and parasitics are linked, gives the figures on the real
netlists (README, section 1). It still uses the SRAMs' typical view, with
the partition's derate of 10%.

8 Known weaknesses
==================

The weaknesses of the block are listed in the README, section 6.
Those that bear on integration are these.

* The stand-alone constraints hold at SS for setup and FF for hold. A check
  at another corner must use the constraints of that corner.
* The power and static drop of the block rest on the typical SRAM view and
  on 1.5 mW for each SRAM.
* No chip-level router placed the abstract, and sign-off was not run on the
  hand-off views themselves. They were read back as section 1 says.

9 Four lanes
============

9.1 Block
---------

The four-lane block (specification, section 12) keeps the ports, pin
edges, routing layers, clocks, resets, scan ports and register map of three
lanes. ``INFO`` reads 0x0000_1404. It gives 32 amplitudes a cycle, so the
chip's four streams of 128 amplitudes take 16 blocks instead of the 24 of
three lanes. The figures of this section come from run ``cut_request``
unless another run is named.

The outlines are listed below.

=========  ====================  ===========  ====================
Level      Three lanes (um)      Four lanes   Four lanes (um2)
                                 (um)
=========  ====================  ===========  ====================
Partition  133.92 x 125.28       149.47 x     20,663
                                 138.24
Block      574.99 x 311.04       637.20 x     214,711
                                 336.96
=========  ====================  ===========  ====================

9.2 Views
---------

The hand-off views are built by ``make LANES=4 views`` in ``build/l4/views``
with the file names of section 1, and ``make LANES=4 views-check`` reads them
back as at three lanes. Each Liberty view was written in a session of its
own corner. The cell names stay ``lsdm_part`` and ``lsdm_top``, so a chip
holds the views of one lane count only. In run ``cut_request`` the
read-back passed for the LEF, Liberty, SDC and GDS views of both levels.

9.3 Pins
--------

The pins stay on the edges and layers of three lanes (M4 and M6 on the west
and east edges, M3 and M5 on the south edge), but every position moves with
the larger outline, and the order of the pins along an edge is that of the
router's pin placement for each lane count. A neighbor must therefore take
the order of section 10 at four lanes and that of section 2 at three. The
west and east pins of both tops lie where the layouts of run
``cut_request`` placed them, so the orders of releases 1.x and 2.0 do not
hold for them. The span of each edge is listed below.

=====  ====  ========================  ========================
Edge   Pins  Three lanes (um)          Four lanes (um)
=====  ====  ========================  ========================
West   66    y 144.98 to 165.85        y 157.78 to 177.87
East   66    y 150.40 to 163.64        y 162.00 to 176.41
South  288   x 85.98 to 531.55         x 95.88 to 589.08
=====  ====  ========================  ========================

9.4 Clocks, resets, power and scan
----------------------------------

Clocks and resets behave as in sections 3 and 4. The mean clock arrival at
the registers is listed below (sign-off, ``clocks``).

==========================  =========  =========  =========
Clock                       SS (ps)    TT (ps)    FF (ps)
==========================  =========  =========  =========
``dsp_clk``, block          751        535        410
``reg_clk``, block          282        204        159
``dsp_clk``, in partition   362        256        196
==========================  =========  =========  =========

The workload's power at TT is 32.24 mW a partition and 261.26 mW for the
block, of which 257.89 mW is the eight partitions. The static drop is
0.467% in a partition against its share of 0.8%, and 1.414% in the top
against 2.2%, 1.88% of the 3% together (check ``ir-split``). Power, drop and
every latency rest on the typical SRAM view and on the partitions' own
views, as section 7 says, so they are estimates.

The scan chains and their free room are listed in section 6. Every
four-lane chain has room for at least 99 flops.

10 Pin order at four lanes
==========================

.. include:: pin_order_l4.rst
