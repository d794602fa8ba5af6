.. ---------------------------------------------------------------------------
.. first_synthesis.rst    First synthesis and the lane count
.. ---------------------------------------------------------------------------

===================================
First synthesis and the lane count
===================================

1 Run
=====

The partition RTL of commit 1dc61ac was synthesized by ``make synth-part`` at
the slow corner, once as committed with ``LANES`` = 4 and once with the
package changed to ``LANES`` = 3. Both runs read the same constraints and
kept every register. The figures below are the synthesis reports.

=====================  ============  ============
Figure                 LANES = 4     LANES = 3
=====================  ============  ============
Standard cells         37,896        28,989
Flops                  14,379        11,041
SLVT share             11.8%         11.4%
Cell area (um2)        6,946         5,320
Macro area (um2)       1,720         1,720
=====================  ============  ============

The worst slack that the synthesis timer reports with ideal clocks and
unbuffered nets is -551 ps and -354 ps. Both come from nets of over 100 pins
that drive the bit-store words, which placement buffers, so the figure says
nothing yet about the lanes.

2 Decision
==========

The specification sets ``LANES`` to the value whose partition cell count
comes nearest 22,500. That is 3, at 28,989 cells, and the package now holds
``LANES`` = 3. The block then carries 96 contexts and sustains 24 amplitudes a
cycle, and the chip's block count follows. Both counts are above the planned
22,500. The flops alone are about 11,000 at ``LANES`` = 3, and the only flop
with a scan twin has an inverted output, so about one inverter a flop is
added to keep register polarity. The top's own logic synthesized to 11,905
cells against the estimate of 13,000.
