.. ---------------------------------------------------------------------------
.. signoff_runs.rst    Whole sign-off of both levels, ten-word build
.. ---------------------------------------------------------------------------

==================================
Sign-off of both levels
==================================

1 Runs
======

Both levels were rebuilt from synthesis to GDS with the make file's stages
at four threads, and each ran its whole sign-off with
``signoff run signoff/NAME.toml -j 4 --record``, the partition first. These
runs make up run ``signoff_runs``.

=====  ==========  ========  ===============================================
Run    Level       Commit    Result
=====  ==========  ========  ===============================================
1      lsdm_part   07a266b   SIGNOFF PASS
2      lsdm_top    07a266b   ir failed on both rails, run stopped
3      lsdm_top    1ea85ab   SIGNOFF PASS
4      lsdm_part   352c2c3   4 of 4 checks passed
=====  ==========  ========  ===============================================

The partition's RTL and layout are the same at all three commits. Commit
07a266b changed the top's reset distribution (section 4), commit 352c2c3
added two bench checks and a partition bench (section 5), and commit
1ea85ab changed the top's M8 straps (section 3). Run 4 repeats the
partition's function checks with the benches of commit 352c2c3, with
``--only bench,gatesim,coverage,mutants``. Run 1 ended as follows.

::

   PASS  slack        36 of 36 items passed, 1111 s
   PASS  routing      6 of 6 items passed, 1917 s
   PASS  bench        13 of 13 items passed, 3137 s
   PASS  coverage     3 of 3 items passed, 3353 s
   PASS  drc          3 of 3 items passed, 3813 s
   PASS  ir           2 of 2 items passed, 3823 s
   PASS  gatesim      20 of 20 items passed, 4251 s
   PASS  mutants      2 of 2 items passed, 4468 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lsdm_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Run 3 ended as follows.

::

   PASS  slack        36 of 36 items passed, 312 s
   PASS  lvs          7 of 7 items passed, 556 s
   PASS  routing      6 of 6 items passed, 1118 s
   PASS  clocks       16 of 16 items passed, 1138 s
   PASS  bench        14 of 14 items passed, 2110 s
   PASS  coverage     3 of 3 items passed, 2324 s
   PASS  power        4 of 4 items passed, 2392 s
   PASS  ir           2 of 2 items passed, 2690 s
   PASS  gatesim      20 of 20 items passed, 2826 s
   PASS  mutants      2 of 2 items passed, 4275 s

Its drc check reads the merged GDS of the top and the eight partitions in
372 windows and took most of the run. It ended as follows.

::

   PASS  drc          3 of 3 items passed, 7180 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lsdm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

2 Figures
=========

The main figures are listed below, with those of the first partition
sign-off (run ``part_signoff``, nine-word bit store) for comparison. Setup
slack is the worst over both modes at SS, and hold slack at FF.

The table gives the figures of each run, from the report files of the
runs.

============================  ===============  ===============  ===============
Figure                        part_signoff     Run 1 and 4      Run 3 (top)
============================  ===============  ===============  ===============
Setup slack                   +34.6 ps         +37.9 ps         +69.6 ps
Hold slack                    +7.9 ps          +9.9 ps          +13.2 ps
Clock skew                    17.4 ps          29.7 ps          32.5 ps
Clock slew                    25.2 ps          25.4 ps          28.3 ps
Power (workload, TT)          29.9 mW          30.0 mW          243 mW
Static IR drop, VDD and VSS   0.48%            0.49%, 0.50%     1.75%, 1.67%
Line and branch coverage      100%, 100%       100%, 100%       100%, 100%
Mutants caught, all/control   29/30, 19/20     30/30, 20/20     30/30, 20/20
Router and DRC violations     0, 0             0, 0             0, 0
Synthesized cells             28,708           30,341           \-
Placed cells                  \-               39,054           18,922
============================  ===============  ===============  ===============

The worst setup path of the partition is inside a lane's interval
recurrence (``stage2_sums`` to ``stage3_bound1``), and its worst hold path
at FF is a scan input of a lane's reciprocal register (+9.9 ps). The top's worst setup path runs from ``map_ready`` to the assembler's
``available`` register (+69.6 ps). Its power counts each partition at the
30.04 mW of run 1.

3 Static drop of the top
========================

Run 2 failed ir on both rails against the top's share of 2%.

::

   FAIL  ir           0 of 2 items passed, 2422 s
           fail drop/VDD: 2.8943 % (at most 2), 20.3 mV at g_part[5].u_part (214.704, 69.303)
           fail drop/VSS: 3.1896 % (at most 2), 22.3 mV at g_part[2].u_part (360.288, 245.673)
           note: each lsdm_part counts with the 30.04 mW of its own run

The worst node of each rail lay at a partition's centre, where the current
of the partition's own run (30.04 mW, 43 mA) leaves its M6 straps. The
segment currents of the analysis (``ir/VDD.current.csv``) showed that
current spread over the 552 V6 vias of a partition, at most 0.69 mA each,
and carried on M7 straps one track wide (12.5 ohm/um) to M8 straps that
stood 21.6 um apart. M8 carries no signals, so its straps were made denser.
Each candidate grid was built to GDS and run through the power and ir
checks alone, with each partition counted at 30.04 mW as in the whole run.
The same checks on the grid of run 2 gave its figures again.

=============================  =========  =========  ========  ========
M8 straps                      VDD drop   VSS drop   WNS ps    Hold ps
=============================  =========  =========  ========  ========
1.6 um, pitch 21.6 um (run 2)  2.89%      3.19%      +93.2     +13.9
1.6 um, pitch 10.8 um          1.98%      2.01%      +12.8     +11.8
0.8 um, pitch 5.4 um           1.75%      1.67%      +71.1     +13.3
=============================  =========  =========  ========  ========

The last grid was committed (1ea85ab). Its margin against the share is
small, and the next step, if the partitions' power grows, is to set the M7
straps closer than 28 reserved periods.

4 Reset window
==============

The testbench's reset_window run resets ``dsp_rst_n`` at eight phases of
the clock period while a beat is on offer and the input is idle, and
requires ``fec_ready`` and ``map_valid`` low from four ``dsp_clk`` cycles
after the pin falls (specification, section 7.2). On the RTL of commit
4a4dd30 it failed.

::

   FAIL  test=reset_window,seed=13   BENCH FAIL at 19761.000 ns, dsp cycle 21000:
         fec_ready 1, map_valid 1 at 4.44 dsp_clk cycles after dsp_rst_n fell,
         expected both low from 4 cycles

Both outputs are registers of blocks that took the reset two registers
behind the pin's synchronizer, so they fell in the fifth cycle after a fall
just past a clock edge. The splitter's and the assembler's resets now also
take the synchronizer's output (commit 07a266b), and every run passes. The
blocks still leave reset in the same cycle as before.

Only the top changed. Rebuilt from synthesis, its stages gave the figures
below, read as in the record of the top's route (``top_route``). The
rebuild with the grid of section 3 ended at +71.1 ps, +13.3 ps of hold and
18,922 cells.

=========  =======  ====  =======  ========  ==========  ======  ========
Stage      WNS ps   TNS   Hold ps  Overflow  Router DRC  Cells   Area um2
=========  =======  ====  =======  ========  ==========  ======  ========
5_placed   42.8     0     \-       0         \-          16,058  2,835.9
7_cts      42.7     0     10.0     \-        \-          16,494  2,940.1
8_grt      75.0     0     10.2     0         \-          17,428  3,120.8
9_route    93.1     0     9.8      \-        0           17,428  3,120.8
10_eco     \-       0     13.9     \-        0           18,350  3,194.0
final      93.2     0     13.9     \-        0           18,350  3,194.0
=========  =======  ====  =======  ========  ==========  ======  ========

5 Surviving mutants
===================

Run 1 caught 29 of 30 drawn mutants and 19 of 20 in control logic, which
passes the bars, and left two survivors.

::

   11,all,survived,"rtl/lsdm_step.sv:51: bit 0 of a constant inverted in 'if (reset) begin', in the logic of u_step.tick"
   98,control,survived,"rtl/lsdm_lookup.sv:201: u_lookup.entry_valid stuck at 1 as the condition of 'loaded_mode <= entry_mode;'"

The first moves the partition's four-cycle group schedule one cycle against
the end of its reset. The specification now states that phase (sections 4.1
and 7.2), and the testbench requires the first beat after every
``dsp_clk`` reset on that grid. On a copy of the RTL with the mutant made by
hand, seven of the ten runs failed, for example

::

   BENCH FAIL ... first beat after a dsp_clk reset on rising edge 21027 after
   dsp_rst_n rose, 3 modulo 4, expected 0 modulo 4

The second loads ``blk_lookup_mode`` in every cycle. The top reads that
output only with the ``blk_lookup`` pulse, so no port of the top shows it,
and the bench may not reach inside the design. The interface now states
that the output holds the mode of the last lookup until the next pulse, and
a bench of the partition's own ports (``tb/lsdm_part_lookup_tb.sv``, an
extra bench of the partition's sign-off) cuts a lookup with a reset and
requires the output to hold. It passes on the RTL and failed on the mutant
made by hand. Run 4 then caught all 30 drawn mutants and all 20 in control logic, with 100%
of lines and branches, and the top's run 3 caught all of its draws too.

6 Own checks
============

The checks that the command does not make ran on the databases of commit
1ea85ab with ``make -k`` on the targets that ``make signoff`` runs after the
command. Each refused its bad case first.

The table gives each check's result.

==================  ========================================================
Check               Result
==================  ========================================================
check-floorplan     17 and 22 items pass; 53.16% start utilization, 11.664 um
                    channels, SLVT 13.5% and 2.4% placed
check-256x64        none in 26 netlists and DEF files
slvt-share          10.4% of 331,354 routed cells, eight partitions and top
scan-check-part     12 chains, 11,813 of 11,813 flops shift through
scan-check-top      100 chains, 99,038 of 99,038 flops shift through
reset-x-final       0 of 7 (partition) and 0 of 3 (top) control outputs X
flat-timing         setup +27.9 ps (func, SS), hold +10.1 ps (func, FF)
latency             4 cycles on 192 lookups, 6 cycles on 16 swaps
ir-split            the two levels drop 0.496% and 1.749%, 2.245% of 3%; the bad case is refused
==================  ========================================================

The flat timing links the top's netlist with its own extraction and each
partition's with ``read_spef -path``. The worst paths that cross a
partition's boundary have +87.7 ps of setup and +44.8 ps of hold.

7 Not covered
=============

* ``make signoff`` was not run from a clean checkout. Its steps ran one at
  a time on the builds named above.
* The IR figures of section 3 for the candidate grids come from the power
  and ir checks alone, with each partition counted at 30.04 mW in a scratch
  copy of the top's configuration, which gave the figures of run 2 again on
  run 2's grid.
