.. ---------------------------------------------------------------------------
.. part_l4_slew.rst    Slew margins of the four-lane partition
.. ---------------------------------------------------------------------------

========================================
Run part_l4_slew: partition slew margins
========================================

1 Question
==========

The first sign-off of ``lsdm_top_l4`` (run ``first_pass_l4``) failed on one
scan-output net whose slew the layout's own extraction read at 278 ps and the
sign-off at 331 ps, against the limit of 320 ps. The top now has a slew stage
after its hold ECO (``flow/eco_slew.tcl``). This run decides whether
``lsdm_part_l4`` needs the same stage. No layout was run. The figures below
were read from the sign-off report of ``lsdm_part_l4`` in run
``first_pass_l4`` (commit 6a341a1 layout, SIGNOFF PASS), and the clock tree
was measured once more with the sign-off's own SS parasitics.

2 Figures
=========

The sign-off's ``electrical`` check gave these lines at SS, the corner with
the most slew.

::

   pass slew/func/SS:  0 pins over; worst _57890_/A 0.1981 ns (at most 0.32)
   pass slew/shift/SS: 0 pins over; worst _57890_/A 0.1981 ns (at most 0.32)

The clock tree's slew was measured by ``scripts/clock_slew.sh`` on the routed
database, once with the layout's parasitics (the ``clock-slew`` check of
``make LANES=4 signoff``) and once with the file that the sign-off extracted
(``parasitics/SS.spef`` of its report folder).

::

   lsdm_part   func   slow   19552   58.1   75   0  clkbuf_0__15762_/A
   lsdm_part   shift  slow   19552   58.1   75   0  clkbuf_0__15762_/A

The table below gives the worst pin of each kind at SS against its limit.

=====================  ==========  ===========  =======  ======  ========
Net kind               Parasitics  Worst (ps)   Limit    Margin  Share
=====================  ==========  ===========  =======  ======  ========
Data and scan          sign-off    198.1        320      121.9   38%
Clock tree             layout      57.8         75       17.2    23%
Clock tree             sign-off    58.1         75       16.9    23%
=====================  ==========  ===========  =======  ======  ========

3 Decision
==========

The partition's worst data slew would have to grow by 62% to reach its
limit, three times the fifth that separated the two extractions on the top's
long net. The partition's nets are short within its outline of 149 x 138 um, and
its clock tree reads the same slew with either extraction within 0.3 ps. The partition therefore
gets no slew stage, and the 1.x partition is unchanged by construction. The
release sign-off of ``lsdm_part_l4`` checks the same figures again.
