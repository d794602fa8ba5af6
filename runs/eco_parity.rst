.. ---------------------------------------------------------------------------
.. eco_parity.rst    Parity source register as an ECO on the routed top
.. ---------------------------------------------------------------------------

============================
Parity source ECO
============================

1 Change
========

Release 1.1 adds ``PARITY_SOURCE`` at 0x0005 (interface specification,
section 2.4) to the routed top of release 1.0. The RTL change is
``eco/rtl.patch``, which make applies to a copy of the sources, and the
patched top is synthesized again as the reference of the proofs. The layout
is not built from that netlist. The 1.0 routed top database
(``build/lsdm_top/final.odb``, rebuilt from the unchanged 1.0 scripts) is
patched by ``flow/eco_parity.tcl`` with hand-placed gates that only add to
it (design review, finding E1).

2 Patch
=======

The patch adds 109 cells and 109 nets, listed below by function. The
registers of the kit's scan flop give only QN, so every term is formed from
the inverted outputs of the 1.0 registers and of the new flops.

====================================  ======================================  =====
Function                              Cells                                   Count
====================================  ======================================  =====
Start of a register access            NOR2 (armed, request), AND3 (no reset     2
                                      seen, no acknowledge, not busy)
Decode of 0x0005                      three AND4, AND2, NOR2, AND5              6
Read select and write select          NAND3, OR2 with ``hold_write``, INV       3
``FLAGS.unmapped`` held at 0x0005     NAND2, AND2 into the old D input          2
Clear of each bit                     NOR2 of the write select and the data    16
Hold of each bit                      NOR2 of the bit and its clear            16
Next state of each bit                OA21: (set or hold) and not reset        16
Flops ``parity_source[15:0]``         SDFHx1                                   16
Read bit                              NOR2 of the read select and the bit      16
Read bit into ``read_data[15:0]``     OR2 into the old D input                 16
====================================  ======================================  =====

Each set input is the net that reaches the 1.0 OR tree into ``FLAGS`` at
the end of its partition's repeaters, so a parity pulse reaches the new flop
on the last wire of its 1.0 path. The script stops if that net is reached
through an odd number of inverters.

The nets that gained or lost a pin are the 109 new nets and 82 of 1.0:
the 16 old D nets of ``read_data`` and the one of ``FLAGS.unmapped``, the
outputs of seven control and reset registers, 16 held address and 16 held
data bits, the 16 set nets, four clock leaves, four scan enable nets, and two
scan connections. Their wires are removed and routed again, 191 nets in all.

3 Stages
========

The ECO runs as two stages of the router on the 1.0 final database, each
saving its database, and reports, a picture and the sign-off follow. Times
are wall times at four threads on the development build.

=============  =================================================================  ======
Stage          Steps                                                              Time
=============  =================================================================  ======
``11_patch``   cells and nets added, 3,563 fill cells taken out within 6 um of    19 s
               the new cells, every 1.0 cell locked, detailed placement of the
               new cells, each new flop on the clock leaf and scan enable net of
               the nearest 1.0 flop whose net has room, the new flops in the
               chain ahead of ``FLAGS.unmapped``, incremental global and
               detailed routing, extraction
``final``      fill (3,523 decap and filler cells, named apart), check of         6 s
               placement and routing, netlist, extraction
=============  =================================================================  ======

The router closed the patch in five passes, from 52 violations in its first
to none in its third, and left no violation. Detailed placement moved one new
flop 3.6 um to find room. The sixteen flops joined leaves 48 to 51 of the
``dsp_clk`` tree, which drove 23 to 27 sinks in 1.0, with at most 30 sinks
each, and four scan enable nets with at most 40 loads each. They sit in
chain 98, which grows from 1,482 to 1,498 flops.

4 Results
=========

Run ``eco_parity`` is the ECO on the development build, whose 1.0
databases match those of run ``release``, with the layout scripts of commit
ca79258 and the bench of commit c5fc18c. Its sign-off ran in parts with
``--only``: the logic, timing and layout checks without DRC, then the bench,
power, IR drop and levels, and then the function checks. DRC, the mutants
and the planted faults of the ECO level ran only in the release run of
1.1, where they passed (run ``release_1_1``). The before-and-after
figures are listed below. Before is run ``release`` (release 1.0).

==========================================  ==============  ==============
Figure                                      1.0 (release)   ECO (eco_parity)
==========================================  ==============  ==============
Cells added, removed, moved, resized        \-              109, 0, 0, 0
Nets rerouted (frozen check)                \-              213
Placed cells, registers                     18,517, 4,534   18,626, 4,550
Cell area                                   3,167.8 um2     3,182.1 um2
Wire length                                 444,944 um      446,447 um
Setup, func, SS and FF                      +25.0, +219.4   +24.0, +219.0
Setup, shift, SS and FF                     +214.8, +575.9  +164.7, +549.8
Hold, func, SS and FF                       +29.3, +12.5    +29.3, +12.5
Hold, shift, SS and FF                      +29.3, +12.5    +29.3, +12.5
Flat setup, func, SS                        +14.9           +14.5
Flat setup, shift, SS                       +203.5          +151.6
Flat hold, FF                               +10.1           +10.1
Power at TT, workload                       240.93 mW       240.96 mW
IR drop, VDD and VSS                        1.73%, 1.65%    1.73%, 1.65%
Worst clock pin, SS (clock-slew)            62.6 ps         62.6 ps
Clock pins of the new flops, SS             \-              53.2 ps
Router violations                           0               0
Longest dsp_clk chain                       1,482           1,498
Scan shift, all 100 chains                  pass            pass, 99,054 flops
==========================================  ==============  ==============

Slacks are in ps. The top's worst setup path is still ``map_ready`` into
``u_assembler.queue_count[1]``, 0.9 ps worse than in 1.0. The cause of that
change was not traced. The shift-mode setup fell by 50 ps, because the
``reg_clk`` to ``dsp_clk`` paths from the held address into ``read_data``
now pass the decode and the OR of the patch, within their 941 ps maximum
delay. The flop paths that the patch feeds read, in the router's own
extraction (``make eco-report``):

::

   slow   parity_source max   16 ends  worst   176.8 ps  g_part[7].u_part/cfg_parity[1] to u_control.parity_source[15]$_DFF_P_/D
   slow   read_data     max   32 ends  worst    86.0 ps  g_part[5].u_part/cfg_done to u_control.read_data[6]$_DFFE_PP_/D
   slow   unmapped      max    1 ends  worst   260.7 ps  u_reg_port.hold_addr[2]$_DFFE_PP_/QN to u_control.flags[4]$_DFF_P_/D
   fast   parity_source min   16 ends  worst    61.4 ps  u_control.parity_source[5]$_DFF_P_/QN to u_control.parity_source[5]$_DFF_P_/D
   fast   read_data     min   32 ends  worst    43.9 ps  u_control.read_data[17]$_DFFE_PP_/QN to u_control.read_data[17]$_DFFE_PP_/D
   slow   clock pins of the new flops: worst 53.2 ps at u_control.parity_source[12]$_DFF_P_/CLK

The worst setup and hold paths of each level and of flat timing, in both
modes, are listed below, from the sign-off's reports at SS, TT and FF and
the flat reports at the slow and fast corners. The top's row comes from the
ECO level's sign-off. The partition's rows are those of run ``release``,
since the partition is unchanged.

.. Generated by scripts/path_table.py from the reports of run eco_parity.

=========  =====  ===========  =====================================================  =======================================================  ==========  ======  =================================================
Level      Mode   Check        Startpoint                                             Endpoint                                                 Slack (ps)  Levels  Largest stages (ps)
=========  =====  ===========  =====================================================  =======================================================  ==========  ======  =================================================
lsdm_part  func   setup, SS    g_lane[1].u_lane.stage1_interval[7]                    g_lane[1].u_lane.stage2_unit[13]/D                       +36.8       24      XNOR2x2 57.7, FAx1 51.4, SDFHx4 clock-to-Q 50.6
lsdm_part  func   hold, FF     g_lane[1].u_lane.stage1_interval[17]                   g_lane[1].u_lane.stage4_interval[0]/SI                   +9.8        0       SDFHx4 clock-to-Q 30.7
lsdm_part  shift  setup, SS    cfg_wdata[43]                                          config_high_data[11]/D                                   +5725.4     3       BUFx4 70.0, BUFx2 58.7, BUFx2 26.8
lsdm_part  shift  hold, FF     g_lane[1].u_lane.stage1_interval[17]                   g_lane[1].u_lane.stage4_interval[0]/SI                   +9.8        0       SDFHx4 clock-to-Q 30.7
lsdm_top   func   setup, SS    map_ready                                              u_assembler.queue_count[1]/D                             +24.0       9       BUFx2 43.9, BUFx4 43.8, AO32x1 41.7
lsdm_top   func   hold, FF     u_reset.u_reg_sync.stage1                              u_reset.u_reg_sync.stage2/SI                             +12.5       0       SDFHx4 clock-to-Q 26.3
lsdm_top   shift  setup, SS    u_reg_port.hold_addr[14]                               u_control.read_data[1]/D                                 +164.7      15      SDFHx1 clock-to-Q 106.3, INVx1 79.0, OA332x1 67.6
lsdm_top   shift  hold, FF     u_reset.u_reg_sync.stage1                              u_reset.u_reg_sync.stage2/SI                             +12.5       0       SDFHx4 clock-to-Q 26.3
flat       func   setup, slow  map_ready                                              u_assembler.queue_count[1]/D                             +14.5       9       BUFx2 43.5, BUFx4 43.4, AO32x1 42.5
flat       func   hold, fast   g_part[0].u_part/g_lane[1].u_lane.stage1_interval[17]  g_part[0].u_part/g_lane[1].u_lane.stage4_interval[0]/SI  +10.1       0       SDFHx4 clock-to-Q 31.0
flat       shift  setup, slow  u_reg_port.hold_addr[14]                               u_control.read_data[1]/D                                 +151.6      15      SDFHx1 clock-to-Q 107.4, INVx1 81.4, OA332x1 68.7
flat       shift  hold, fast   g_part[0].u_part/g_lane[1].u_lane.stage1_interval[17]  g_part[0].u_part/g_lane[1].u_lane.stage4_interval[0]/SI  +10.1       0       SDFHx4 clock-to-Q 31.0
=========  =====  ===========  =====================================================  =======================================================  ==========  ======  =================================================

The top's functional setup is limited by the ``map_ready`` input budget
into the assembler's queue count, as in 1.0. Its shift-mode setup is now the
``reg_clk`` to ``dsp_clk`` path from the held address through the 1.0 read
logic and the patch's OR2 (``eco_parity_data_1``) into ``read_data[1]``,
against the 941 ps maximum delay of the crossing. Hold at both levels is
limited by scan connections between adjacent flops, as in 1.0.

The sign-off's ``frozen`` check found the ports, pins, pin order, outline
and placement unchanged, and the clock tree unchanged but for the 16 listed
sinks. Its ``equiv`` check proved all 4,550 registers, 99 outputs and 1,360
partition inputs of the ECO'd netlist equal to the resynthesized patched
netlist, and its ``rtl`` check proved the same points against the patched
RTL, with ``scan_en`` held at 0. The own checks passed on the ECO'd top:
``part-frozen`` (25 of 25 partition files as in 1.0, after refusing a
netlist with one byte changed), ``scan-check-eco``, ``reset-x-eco``,
``flat-timing-eco``, ``clock-slew-eco``, ``latency-eco``,
``slvt-share-eco`` (8.2%), ``check-256x64-eco``, ``views-check-eco`` and
``pin-order-eco`` (the ECO's 420 signal pins in the order of 1.0).

5 Picture
=========

The picture shows the spine around the control registers, with the wires of
the nets that the ECO routed and every cell (``make picture-eco``).

.. image:: images/lsdm_top_eco_spine.png
   :width: 600
   :alt: spine around the control registers with the ECO's rerouted nets

6 What failed on the way
========================

The first patch ran out of room. The 1.0 hold repair had filled the gaps
with decap cells before fill, so taking out the filler cells alone left no
free run of sites wide enough for the new gates (DPL-0036, utilization
99.6%). Decap and filler cells that the fill step placed are now both taken
out near the new cells, and the gaps are filled again at the end.

The sign-off's netlist reader refused a net and a cell of the same name
(``eco_parity_clear_0``). The new nets now carry a ``_net`` suffix.

The sign-off's frozen check could not read the router's database (a newer
schema), so its start is the 1.0 final DEF.

7 Not checked
=============

* The patch was written by hand. No tool computed it, and it rests on the
  ``equiv`` and ``rtl`` proofs above, which compare in functional mode only.
  Scan mode rests on the shift through every chain.
* On the development build, DRC, the mutants and the planted faults of the
  ECO level were not run. They ran and passed in the release run of 1.1
  (run ``release_1_1``).
* The sign-off now simulates the 256x32 SRAM by the testbench's model,
  which carries the bit flip, at every level. Its storage and read logic
  were compared with the kit model of ``rtl/macros`` by reading them, and
  no test runs both models side by side.
* The picture shows the development build's layout.
