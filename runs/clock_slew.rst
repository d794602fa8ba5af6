.. ---------------------------------------------------------------------------
.. clock_slew.rst    Clock tree slew of both final layouts
.. ---------------------------------------------------------------------------

====================
Clock tree slew
====================

1 Check
=======

The constraints of both modes at both levels limit the transition on every
clock path to 75 ps (``set_max_transition -clock_path``). ``make clock-slew``
reads the slew, the larger of rise and fall, at every pin of the clock
network of leaf cells: buffer and inverter inputs and outputs, clock gate
pins, muxes, and the clock pins of flops and SRAMs. Each session holds one
level, one mode and one corner (SS, TT or FF with the SRAM views), with the
extracted parasitics of the final layout and propagated clocks.

The partition is read alone from its final database with its own
constraints. The top is linked flat from its final netlist and the
partition's, with each of the eight partitions' parasitics read at its
instance, so that every pin of the top's tree and of all eight partitions'
trees is read. The limit of each clock is taken from the constraints as the
session holds them, and a pin reached by more than one clock is held to the
lowest limit. A pin over its limit gives exit 1 and a FAIL line; a session
that cannot run, a missing file, a clock without a clock path limit, a clock
driver without parasitics or no clock pin at all gives exit 2.

2 Run
=====

Run ``clock_slew`` is ``make clock-slew`` on commit 8f48ef4, made on the
build of the previous layout, before the clock entry change. The content
stamps of that build match the sources of commits 978aa14 to 0ec57f5, so it
is the layout of run ``make_signoff``. The build was made before the clock
path limit entered the constraints, and make would rebuild both levels from
synthesis for the changed constraints. The six final files of both levels
were therefore named to make with ``-o``. The run took 4 minutes at four
threads, and the summary is in ``build/clock_slew/summary.txt``. The same
run on commit 550d9fd, which read limits from every transition line of the
loaded constraints, gave the same figures.

3 Bad cases
===========

The check refused its three bad cases before it judged the layout. The
first is a copy of the partition's functional constraints with the limit set
to 40 ps. The second is a copy of the partition's final database in which
the clock buffer of BUFx12 with the largest fanout is swapped for a BUFx2,
with the real constraints. The third has the limit taken out. Each ran at SS
in the functional mode. Make printed these lines.

::

   Clock buffer swap: clkbuf_leaf_0__12180_ from BUFx12_ASAP7_75t_R to BUFx2_ASAP7_75t_R, 32 pins on its net
   clock-slew: the bad case limit_40ps was refused (exit 1): clock slew: FAIL clkbuf_3_7__f_dsp_clk/A 61.3 ps, limit 40 ps, corner slow, mode func
   clock-slew: the bad case weak_buffer was refused (exit 1): clock slew: FAIL u_lookup.g_slot[11].interval[11]$_DFF_P_/CLK 151.8 ps, limit 75 ps, corner slow, mode func
   clock-slew: the bad case no_limit was refused (exit 2): Error: clock_slew.tcl, 97 Clock slew: clock dsp_clk has no clock path transition limit in build/clock_slew/bad/func_no_limit.sdc

The 40 ps limit put 213 pins over, and the weak buffer put 32 over, its
output and all 31 of its sinks.

4 Results
=========

The worst pin of each level, mode and corner is listed below. The rows of
the partitions give the worst pin inside the eight partitions of the flat
top. The partition alone reads 14,786 clock pins, and the flat top 124,538
(6,250 of the top and 14,786 in each partition).

===========  =====  =======  ==========  =======  =========================================
Level        Mode   Corner   Slew (ps)   Over     Worst pin
===========  =====  =======  ==========  =======  =========================================
lsdm_part    func   SS       61.3        0        clkbuf_3_7__f_dsp_clk/A
lsdm_part    func   TT       48.8        0        clkbuf_3_7__f_dsp_clk/A
lsdm_part    func   FF       43.5        0        clkbuf_3_7__f_dsp_clk/A
lsdm_part    shift  SS       61.3        0        clkbuf_3_7__f_dsp_clk/A
lsdm_part    shift  TT       48.8        0        clkbuf_3_7__f_dsp_clk/A
lsdm_part    shift  FF       43.5        0        clkbuf_3_7__f_dsp_clk/A
lsdm_top     func   SS       143.6       2        clkbuf_0_dsp_clk/A
lsdm_top     func   TT       98.6        2        clkbuf_0_dsp_clk/A
lsdm_top     func   FF       76.9        2        clkbuf_0_dsp_clk/A
lsdm_top     shift  SS       143.6       2        clkbuf_0_dsp_clk/A
lsdm_top     shift  TT       98.6        2        clkbuf_0_dsp_clk/A
lsdm_top     shift  FF       76.9        2        clkbuf_0_dsp_clk/A
partitions   both   SS       61.3        0        g_part[4].u_part/clkbuf_3_7__f_dsp_clk/A
partitions   both   TT       48.8        0        g_part[4].u_part/clkbuf_3_7__f_dsp_clk/A
partitions   both   FF       43.5        0        g_part[4].u_part/clkbuf_3_7__f_dsp_clk/A
===========  =====  =======  ==========  =======  =========================================

The partition passes at every corner and mode, with 13.7 ps to spare at SS.
The top fails in every corner and mode on the same two pins.

::

   clock slew: FAIL clkbuf_0_dsp_clk/A 143.6 ps, limit 75 ps, corner slow, mode func
   clock slew: FAIL clkbuf_0_reg_clk/A 142.3 ps, limit 75 ps, corner slow, mode func
   clock slew: FAIL clkbuf_0_dsp_clk/A 76.9 ps, limit 75 ps, corner fast, mode func
   clock slew: FAIL clkbuf_0_reg_clk/A 76.3 ps, limit 75 ps, corner fast, mode func

5 Cause
=======

Each failing pin is the input of a clock's root buffer (BUFx16f), at the
end of the net from the clock port. Both clock pins are on the south edge,
and the tree builder placed both root buffers about 133 um above them, near
the middle of the top. Each net therefore carries 14.4 fF of wire, and the
constraints drive every input port through a BUFx2. At SS the slew is
136.3 ps at the dsp_clk port and 143.6 ps at the root buffer. Everything
after the root buffers, the partitions included, is within the limit. The
fix is a buffer at each clock pin, so that the long wire is driven by a
clock buffer and not by the port's driver. The layout and the constraints
were left unchanged here, and the check must be run again on the new layout.

6 Not checked
=============

The slew at the ports themselves and at the partitions' hierarchical pins
is not read, because a port's slew is that of its driver and the load pin
on the same net comes later. A clock given separate rise and fall limits is
held to the lower one on both edges. The flat top reads each partition from
its final netlist and the partition alone from its final database. The whole
``make signoff`` was not run with the new check.

7 Run on the new clock entry
============================

The top was then laid out with its tree roots at the foot of the middle
channel and a buffer on each root net halfway up it (run ``clock_tree``).
``make clock-slew`` on the build of commit 3f2f9d4, the layout that run
``release`` rebuilt, gave the figures below. Func and shift gave the same
figures, and no pin is over the limit. The partition alone reads 14,644
clock pins and the flat top 123,424.

===========  =======  ==========  ==================================================
Level        Corner   Slew (ps)   Worst pin
===========  =======  ==========  ==================================================
lsdm_part    SS       61.7        clkbuf_macro_4/A
lsdm_part    TT       45.5        clkbuf_leaf_31_dsp_clk/A
lsdm_part    FF       39.0        clkbuf_leaf_31_dsp_clk/A
lsdm_top     SS       62.6        clkbuf_leaf_28_dsp_clk/A
lsdm_top     TT       50.4        clkbuf_leaf_28_dsp_clk/A
lsdm_top     FF       45.4        clkbuf_leaf_28_dsp_clk/A
partitions   SS       61.7        g_part[0].u_part/clkbuf_macro_4/A
partitions   TT       45.5        g_part[0].u_part/clkbuf_leaf_31_dsp_clk/A
partitions   FF       39.0        g_part[1].u_part/clkbuf_leaf_31_dsp_clk/A
===========  =======  ==========  ==================================================

::

   clock slew: PASS
