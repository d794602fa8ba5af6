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
views-check`` reads each of them back (run ``views``). The files of a level
are listed below, with ``LEVEL`` for ``lsdm_part`` or ``lsdm_top``.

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

The block's pins lie on three edges (interface specification, section 1):
the input stream on the west edge toward the FEC encoder, the amplitude
stream on the east edge toward the mapper, and the register port, clocks,
resets and scan on the south edge. The block routes on M1 to M7 and leaves
every third M7 track over its whole outline free for the chip's host buses.
M8 and M9 carry its supply mesh, and the chip's power grid joins it there.

.. include:: pin_order.rst

3 Clocks and resets
===================

``dsp_clk`` and ``reg_clk`` are asynchronous, and every crossing between
them is inside the top. Both resets are asynchronous at the pins and must be
held low for at least 32 ns (specification, section 7.2). The host reloads
``CTRL`` after a ``dsp_clk`` reset, and the tables keep their contents.
