.. ---------------------------------------------------------------------------
.. integration.rst    Notes for chip integration
.. ---------------------------------------------------------------------------

==================================
Lumpsucker-DM integration notes
==================================

1 Views
=======

The partition's hand-off views are built by ``make final-part`` into
``build/lsdm_part``. They are listed below. The top's views are not built
yet, because the top does not route (README, open items).

============================  =====================================================
File                          Contents
============================  =====================================================
``final.gds``                 layout, merged with the kit's cells and the SRAMs
``lsdm_part.lef``             abstract, M1 to M6 closed over the outline
``lsdm_part.slow.lib``        timing at SS, written in a session of its own
``lsdm_part.typical.lib``     timing at TT
``lsdm_part.fast.lib``        timing at FF
``final.v``                   netlist of the routed partition
``final.spef``                parasitics of the routed partition
``final.def``                 routed layout
============================  =====================================================

The timing views are written from constraints without the input driving
cell, so that the top's own drivers are not counted twice.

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
